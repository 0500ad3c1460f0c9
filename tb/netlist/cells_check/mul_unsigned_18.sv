// 18 x 18 and 12 x 7 unsigned products
module mul_unsigned_18 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [35:0] product;
  logic [18:0] small_product;

  always_ff @(posedge clock_a) begin
    product <= in_a[17:0] * in_b[17:0];
    small_product <= in_a[43:32] * in_b[38:32];
  end

  assign out = {17'b0, small_product, product};

endmodule
