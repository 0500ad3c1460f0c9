// signed 30 by unsigned 24 product over several multipliers
module mul_mixed_30x24 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic signed [54:0] product;

  always_ff @(posedge clock_a) begin
    product <= $signed(in_a[29:0]) * $signed({1'b0, in_b[23:0]});
  end

  assign out = {17'b0, product};

endmodule
