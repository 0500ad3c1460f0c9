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
  logic [2:0] at_cycle;

  (* keep *)
  always_ff @(posedge clk)
    at_cycle <= {cycle == 2'd1, cycle == 2'd0, cycle == 2'd2};

  logic signed [35:0] red_i;
  logic signed [35:0] red_q;
  logic signed [35:0] blue_i;
  logic signed [35:0] blue_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] high_i;
  logic signed [20:0] high_q;

  assign sum_i = 37'(red_i) + 37'(blue_i);
  assign sum_q = 37'(red_q) + 37'(blue_q);

  // (sum + 2^16) >>> 17, taken as (sum[36:16] + 1) >>> 1
  assign round_i = high_i + 21'sd1;
  assign round_q = high_q + 21'sd1;

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd131071)
      return 18'sd131071;
    if (value < -20'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (at_cycle[0]) begin
      red_i <= red_amplitude * red_cosine;
      red_q <= red_amplitude * red_sine;
      blue_i <= blue_amplitude * blue_cosine;
      blue_q <= blue_amplitude * blue_sine;
    end
    if (at_cycle[1]) begin
      high_i <= sum_i[36:16];
      high_q <= sum_q[36:16];
    end
    if (at_cycle[2]) begin
      mix_i <= saturate(round_i[20:1]);
      mix_q <= saturate(round_q[20:1]);
    end
  end

endmodule
