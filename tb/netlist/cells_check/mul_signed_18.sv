// 18 x 18 and 9 x 12 signed products
module mul_signed_18 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic signed [35:0] product;
  logic signed [20:0] small_product;

  always_ff @(posedge clock_a) begin
    product <= $signed(in_a[17:0]) * $signed(in_b[17:0]);
    small_product <= $signed(in_a[40:32]) * $signed(in_b[43:32]);
  end

  assign out = {15'b0, small_product, product};

endmodule
