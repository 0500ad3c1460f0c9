// 1K x 18 single port with two 9-bit byte enables
module sp_byte_lanes (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [17:0] memory [1024];
  logic [17:0] read_data;

  always_ff @(posedge clock_a) begin
    if (in_a[48]) memory[in_a[9:0]][8:0] <= in_a[24:16];
    if (in_a[49]) memory[in_a[9:0]][17:9] <= in_a[33:25];
    read_data <= memory[in_a[9:0]];
  end

  assign out = {54'b0, read_data};

endmodule
