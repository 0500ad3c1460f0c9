// 1K x 18 true dual port on two clocks, both ports read before write
module tdp_read_old (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [17:0] memory [1024];
  logic [17:0] read_a, read_b;

  always @(posedge clock_a) begin
    if (in_a[48]) memory[in_a[9:0]] <= in_a[33:16];
    read_a <= memory[in_a[9:0]];
  end

  always @(posedge clock_b) begin
    if (in_b[48]) memory[in_b[9:0]] <= in_b[33:16];
    read_b <= memory[in_b[9:0]];
  end

  assign out = {36'b0, read_b, read_a};

endmodule
