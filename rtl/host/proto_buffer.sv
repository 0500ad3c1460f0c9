// Request or reply buffer, one block RAM of 512 x 32 with its own read clock
module proto_buffer (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] mem [512];

  always_ff @(posedge write_clk) begin
    if (write_enable) mem[write_addr] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= mem[read_addr];
  end

endmodule
