// 25 x 18 signed product over two multipliers
module mul_signed_25x18 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic signed [42:0] product;

  always_ff @(posedge clock_a) begin
    product <= $signed(in_a[24:0]) * $signed(in_b[17:0]);
  end

  assign out = {29'b0, product};

endmodule
