// 36 x 36 signed product over several multipliers
module mul_signed_36 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic signed [71:0] product;

  always_ff @(posedge clock_a) begin
    product <= $signed(in_a[35:0]) * $signed(in_b[35:0]);
  end

  assign out = product;

endmodule
