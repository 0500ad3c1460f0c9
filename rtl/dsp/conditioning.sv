// Gain, skew and offset correction of one ion, latency 1 sample and one cycle
module conditioning (
  input  logic               clk,
  input  logic [1:0]         cycle,

  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,
  input  logic signed [17:0] skew,
  input  logic signed [15:0] offset_i,
  input  logic signed [15:0] offset_q,

  input  logic signed [17:0] mix_i,
  input  logic signed [17:0] mix_q,

  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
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

  logic signed [35:0] scaled_i;
  logic signed [35:0] scaled_q;
  logic signed [35:0] skewed;
  logic signed [35:0] scaled_q_late;
  logic signed [35:0] skewed_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] scaled_i_late;
  logic signed [36:0] sum_q;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_q = 37'(scaled_q_late) + 37'(skewed_late);

  // ((sum + 2^17) >>> 18) + o is (sum[36:17] + 2o + 1) >>> 1
  assign round_i = 21'($signed(scaled_i_late[35:17])) + {{4{offset_i[15]}}, offset_i, 1'b1};
  assign round_q = 21'($signed(sum_q[36:17])) + {{4{offset_q[15]}}, offset_q, 1'b1};

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'sd32767;
    if (value < -20'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // The mixer's outputs are copied next to the multipliers in cycle 0, so
  // every step runs a cycle later than in the mixer and the outputs are
  // registered in cycle 0 of the next sample. Their readers take them in
  // cycle 2 of that sample. mix_i feeds two multipliers and gets a copy for
  // each.
  logic signed [17:0] mix_i_gain;
  logic signed [17:0] mix_i_skew;
  logic signed [17:0] mix_q_local;

  (* keep *)
  always_ff @(posedge clk)
    if (in_cycle0)
      mix_i_gain <= mix_i;

  (* keep *)
  always_ff @(posedge clk)
    if (in_cycle0)
      mix_i_skew <= mix_i;

  always_ff @(posedge clk) begin
    if (in_cycle0)
      mix_q_local <= mix_q;
    if (in_cycle1) begin
      scaled_i <= gain_i * mix_i_gain;
      scaled_q <= gain_q * mix_q_local;
      skewed <= skew * mix_i_skew;
    end

    // the products get a register next to each multiplier
    if (in_cycle2) begin
      scaled_i_late <= scaled_i;
      scaled_q_late <= scaled_q;
      skewed_late <= skewed;
    end
    if (in_cycle0) begin
      out_i <= saturate(round_i[20:1]);
      out_q <= saturate(round_q[20:1]);
    end
  end

endmodule
