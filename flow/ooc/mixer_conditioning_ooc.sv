// One ion's mixer and conditioning, for out-of-context timing
module mixer_conditioning_ooc (
  input  logic               clk,
  input  logic [1:0]         cycle,
  input  logic signed [17:0] red_amplitude,
  input  logic signed [17:0] red_sine,
  input  logic signed [17:0] red_cosine,
  input  logic signed [17:0] blue_amplitude,
  input  logic signed [17:0] blue_sine,
  input  logic signed [17:0] blue_cosine,
  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,
  input  logic signed [17:0] skew,
  input  logic signed [15:0] offset_i,
  input  logic signed [15:0] offset_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;

  mixer u_mixer (
    .clk(clk),
    .cycle(cycle),
    .red_amplitude(red_amplitude),
    .red_sine(red_sine),
    .red_cosine(red_cosine),
    .blue_amplitude(blue_amplitude),
    .blue_sine(blue_sine),
    .blue_cosine(blue_cosine),
    .mix_i(mix_i),
    .mix_q(mix_q)
  );

  conditioning u_conditioning (
    .clk(clk),
    .cycle(cycle),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .skew(skew),
    .offset_i(offset_i),
    .offset_q(offset_q),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
