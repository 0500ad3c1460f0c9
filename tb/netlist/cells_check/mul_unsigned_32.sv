// 32 x 32 unsigned product over several multipliers
module mul_unsigned_32 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [63:0] product;

  always_ff @(posedge clock_a) begin
    product <= in_a[31:0] * in_b[31:0];
  end

  assign out = {8'b0, product};

endmodule
