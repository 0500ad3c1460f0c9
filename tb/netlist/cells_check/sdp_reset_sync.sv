// 2K x 9 simple dual port with a synchronous output reset over the read enable
module sdp_reset_sync (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [8:0] memory [2048];
  logic [8:0] read_data;

  always_ff @(posedge clock_a) begin
    if (in_a[48]) memory[in_a[10:0]] <= in_a[24:16];
  end

  always_ff @(posedge clock_b) begin
    if (in_b[63]) read_data <= '0;
    else if (in_b[49]) read_data <= memory[in_b[10:0]];
  end

  assign out = {63'b0, read_data};

endmodule
