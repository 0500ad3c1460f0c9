// signed by unsigned 18-bit products, one shaped like the tone envelope
module mul_mixed_18 (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic signed [17:0] level;
  logic [16:0] envelope;
  logic signed [35:0] enveloped;
  logic signed [35:0] product;

  assign level = in_a[17:0];
  assign envelope = in_b[16:0];

  always_ff @(posedge clock_a) begin
    enveloped <= level * $signed({1'b0, envelope});
    product <= $signed({1'b0, in_a[49:32]}) * $signed(in_b[49:32]);
  end

  assign out = {enveloped, product};

endmodule
