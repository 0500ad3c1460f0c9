// Mixer and combiner of one ion, latency 1 sample
module mixer (
  input  logic               clk,
  input  logic [1:0]         cycle,

  input  logic signed [17:0] red_amplitude,
  input  logic signed [17:0] red_sine,
  input  logic signed [17:0] red_cosine,
  input  logic signed [17:0] blue_amplitude,
  input  logic signed [17:0] blue_sine,
  input  logic signed [17:0] blue_cosine,

  output logic signed [17:0] mix_i,
  output logic signed [17:0] mix_q
);

  // cycle flags
  // The unit keeps its own registered decode of the cycle, one cycle ahead,
  // so that no single net enables the registers of the whole datapath.
  logic in_cycle0;
  logic in_cycle1;
  logic in_cycle2;

  (* keep *)
  always_ff @(posedge clk) begin
    in_cycle0 <= cycle == 2'd2;
    in_cycle1 <= cycle == 2'd0;
    in_cycle2 <= cycle == 2'd1;
  end

  logic signed [35:0] red_i;
  logic signed [35:0] red_q;
  logic signed [35:0] blue_i;
  logic signed [35:0] blue_q;
  logic signed [35:0] red_i_late;
  logic signed [35:0] red_q_late;
  logic signed [35:0] blue_i_late;
  logic signed [35:0] blue_q_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = 37'(red_i_late) + 37'(blue_i_late);
  assign sum_q = 37'(red_q_late) + 37'(blue_q_late);

  // (sum + 2^16) >>> 17, taken as (sum[36:16] + 1) >>> 1
  assign round_i = sum_i[36:16] + 21'sd1;
  assign round_q = sum_q[36:16] + 21'sd1;

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd131071)
      return 18'sd131071;
    if (value < -20'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  // The tone outputs are taken in cycle 2, a cycle after they settle, into
  // registers that are placed next to the multipliers. Each amplitude is
  // copied once per multiplier, because the two multipliers of a tone can
  // land far apart.
  logic signed [17:0] red_amplitude_i;
  logic signed [17:0] red_amplitude_q;
  logic signed [17:0] blue_amplitude_i;
  logic signed [17:0] blue_amplitude_q;
  logic signed [17:0] red_sine_local;
  logic signed [17:0] red_cosine_local;
  logic signed [17:0] blue_sine_local;
  logic signed [17:0] blue_cosine_local;

  (* keep *)
  always_ff @(posedge clk) begin
    if (in_cycle2) begin
      red_amplitude_i <= red_amplitude;
      blue_amplitude_i <= blue_amplitude;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (in_cycle2) begin
      red_amplitude_q <= red_amplitude;
      blue_amplitude_q <= blue_amplitude;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle2) begin
      red_sine_local <= red_sine;
      red_cosine_local <= red_cosine;
      blue_sine_local <= blue_sine;
      blue_cosine_local <= blue_cosine;
    end
    if (in_cycle0) begin
      red_i <= red_amplitude_i * red_cosine_local;
      red_q <= red_amplitude_q * red_sine_local;
      blue_i <= blue_amplitude_i * blue_cosine_local;
      blue_q <= blue_amplitude_q * blue_sine_local;
    end
    // the products get a register next to each multiplier
    if (in_cycle1) begin
      red_i_late <= red_i;
      red_q_late <= red_q;
      blue_i_late <= blue_i;
      blue_q_late <= blue_q;
    end
    if (in_cycle2) begin
      mix_i <= saturate(round_i[20:1]);
      mix_q <= saturate(round_q[20:1]);
    end
  end

endmodule
