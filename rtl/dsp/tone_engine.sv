// One tone: cubic spline amplitude with the envelope applied, and sin/cos of
// a 48-bit phase accumulator. The spline advances in the sample its inputs
// describe, with one adder doing Y, D1 and D2 in cycles 0, 1 and 2. The phase
// runs one sample behind, because the frame unit's commit strobe and drift
// broadcast for sample n arrive during sample n + 1; the table read and the
// first-order correction take two more samples. The table is addressed with
// the accumulator plus the phase step of the segment in play (A for flag code
// 1, B for code 2), which never enters the accumulator itself.
//
// Inputs of sample n are registered in cycle 2 of sample n - 1, the tree
// inputs (ftw_shadow, ftw_commit, drift_step) and the tone's start_phase,
// drift_sign, phase_step_a and phase_step_b are valid in cycle 2 of sample
// n + 1, and the outputs of sample n are registered in cycle 1 of sample
// n + 3, a latency of 4 samples. The outputs come a cycle before the sample
// ends so that the mixer can register them next to its multipliers.
module tone_engine
  import amber_pkg::*;
#(
  parameter SINE_FILE = "rtl/tables/sin_quarter.mem",
  parameter SLOPE_FILE = "rtl/tables/sin_slope.mem"
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0]               cycle,

  input  logic                     frame_start,
  input  logic                     seg_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SEGMENT_BITS-1:0]  seg_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     amp_zero,
  input  logic [17:0]              envelope,

  input  logic [31:0]              start_phase,
  input  logic [1:0]               drift_sign,
  input  logic [31:0]              phase_step_a,
  input  logic [31:0]              phase_step_b,

  input  logic [PHASE_BITS-1:0]    ftw_shadow,
  input  logic                     ftw_commit,
  input  logic [PHASE_BITS-1:0]    drift_step,

  output logic signed [17:0]       amplitude,
  output logic signed [17:0]       sine,
  output logic signed [17:0]       cosine
);

  // cycle flags
  // The unit keeps its own registered decode of the cycle, one cycle ahead,
  // so that no single net enables the registers of the whole datapath.
  // The spline and the phase path each get their own copy, because the
  // spline sits by its block of segment logic and the phase path by its
  // table and multipliers.
  logic in_cycle0;
  logic in_cycle1;
  logic in_cycle2;
  logic phase_cycle0;
  logic phase_cycle1;
  logic phase_cycle2;

  (* keep *)
  always_ff @(posedge clk) begin
    in_cycle0 <= cycle == 2'd2;
    in_cycle1 <= cycle == 2'd0;
    in_cycle2 <= cycle == 2'd1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    phase_cycle0 <= cycle == 2'd2;
    phase_cycle1 <= cycle == 2'd0;
    phase_cycle2 <= cycle == 2'd1;
  end

  // segment fields
  logic signed [47:0] load_y;
  logic signed [47:0] load_d1;
  logic signed [47:0] load_d2;
  logic signed [47:0] load_d3;

  assign load_y = {seg_words[20:0], 27'b0};
  assign load_d1 = {seg_words[71:36], 12'b0};
  assign load_d2 = {{3{seg_words[107]}}, seg_words[107:72], 9'b0};
  assign load_d3 = {{7{seg_words[143]}}, seg_words[143:108], 5'b0};

  // spline evaluator
  // The operands of the next cycle's sum are registered a cycle ahead, so
  // only a segment load, known in cycle 0 itself, is selected in front of
  // the adder.
  logic signed [47:0] acc_y;
  logic signed [47:0] acc_d1;
  logic signed [47:0] acc_d2;
  logic signed [47:0] acc_d3;
  logic signed [47:0] operand_a;
  logic signed [47:0] operand_b;
  logic signed [47:0] term_a;
  logic signed [47:0] term_b;
  logic signed [47:0] spline_sum;
  logic               loading;
  logic signed [17:0] level;

  assign loading = in_cycle0 && seg_load;
  assign term_a = loading ? load_y : operand_a;
  assign term_b = loading ? load_d1 : operand_b;
  assign spline_sum = term_a + term_b;

  always_ff @(posedge clk) begin
    if (in_cycle0) begin
      acc_y <= spline_sum;
      if (seg_load) begin
        acc_d1 <= load_d1;
        acc_d2 <= load_d2;
        acc_d3 <= load_d3;
      end
      level <= amp_zero ? '0 : term_a[47:30];
    end
    if (in_cycle1)
      acc_d1 <= spline_sum;
    if (in_cycle2)
      acc_d2 <= spline_sum;
  end

  // Y + D1 in cycle 0, D1 + D2 in cycle 1, D2 + D3 in cycle 2
  always_ff @(posedge clk) begin
    if (in_cycle2) begin
      operand_a <= acc_y;
      operand_b <= acc_d1;
    end
    if (in_cycle0) begin
      operand_a <= seg_load ? load_d1 : acc_d1;
      operand_b <= seg_load ? load_d2 : acc_d2;
    end
    if (in_cycle1) begin
      operand_a <= acc_d2;
      operand_b <= acc_d3;
    end
  end

  // envelope
  // E is at most unity (2^17), which as an 18-bit signed operand would read
  // as -2^17, so unity bypasses the multiplier and the rest use E[16:0].
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] enveloped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               envelope_unity;
  logic signed [17:0] amp_scaled;
  logic signed [17:0] amp_delay [3];

  // A local copy of E sits next to the multiplier instead of one register
  // fanning out to all sixteen.
  logic [17:0] envelope_local;

  (* keep *)
  always_ff @(posedge clk)
    if (in_cycle0)
      envelope_local <= envelope;

  always_ff @(posedge clk) begin
    if (in_cycle1) begin
      enveloped <= level * $signed({1'b0, envelope_local[16:0]});
      envelope_unity <= envelope_local[17];
    end
    if (in_cycle2) begin
      amp_scaled <= envelope_unity ? level : enveloped[34:17];
      amp_delay[0] <= amp_scaled;
      amp_delay[1] <= amp_delay[0];
    end

    // same value as in cycle 2, a cycle earlier
    if (in_cycle1)
      amp_delay[2] <= amp_delay[1];
  end

  assign amplitude = amp_delay[2];

  // phase step of the segment in play
  // The flag code is kept from the segment's load, and the choice for sample
  // n is registered in cycle 2 of sample n, so it reaches the phase path
  // together with that sample. A holding tone and the zero-amplitude codes
  // take no step.
  logic segment_step_a;
  logic segment_step_b;
  logic take_step_a;
  logic take_step_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_step_a <= 1'b0;
      segment_step_b <= 1'b0;
    end else if (in_cycle0 && seg_load) begin
      segment_step_a <= seg_words[35:32] == 4'd1;
      segment_step_b <= seg_words[35:32] == 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_step_a <= 1'b0;
      take_step_b <= 1'b0;
    end else if (phase_cycle2) begin
      take_step_a <= segment_step_a && !amp_zero;
      take_step_b <= segment_step_b && !amp_zero;
    end
  end

  // phase accumulator, sample n during sample n + 1
  logic                  frame_start_late;
  logic [PHASE_BITS-1:0] ftw_active;
  logic [PHASE_BITS-1:0] ftw_now;
  logic [PHASE_BITS-1:0] drift_term;
  logic                  drift_negate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_BITS:0]   step_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PHASE_BITS-1:0] phase_advance;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_entering;
  logic [PHASE_BITS-1:0] phase_now;

  assign ftw_now = ftw_commit ? ftw_shadow : ftw_active;

  // s = 3 subtracts through the inverted step and a carry in at bit 0
  always_comb begin
    drift_negate = drift_sign == 2'd3;
    case (drift_sign)
      2'd1: drift_term = drift_step;
      2'd3: drift_term = ~drift_step;
      default: drift_term = '0;
    endcase
  end

  assign step_sum = {ftw_now, 1'b1} + {drift_term, drift_negate};

  // kept so that each tone has its own copy instead of one register driving
  // all sixteen phase multiplexers
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      frame_start_late <= 1'b0;
    else if (phase_cycle2)
      frame_start_late <= frame_start;
  end

  assign phase_entering = frame_start_late ? {start_phase, 16'b0} : phase;

  // table angle
  // The step lands on bits 47:16 and only bits 47:28 address the table, so
  // the lower twelve bits of the sum are needed for their carry alone.
  logic [31:0] step_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] angle_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] angle;

  assign step_offset = ({32{take_step_a}} & phase_step_a) | ({32{take_step_b}} & phase_step_b);
  assign angle_sum = phase_entering[47:16] + step_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      ftw_active <= '0;
      phase_advance <= '0;
      phase_now <= '0;
      phase <= '0;
      angle <= '0;
    end else begin
      if (phase_cycle2) begin
        ftw_active <= ftw_now;
        phase_advance <= step_sum[PHASE_BITS:1];
        phase_now <= phase_entering;
        angle <= angle_sum[31:12];
      end
      if (phase_cycle0)
        phase <= phase_now + phase_advance;
    end
  end

  // table lookup
  logic [16:0] table_sine;
  logic [16:0] table_sine_mirror;
  logic [16:0] table_slope;
  logic [16:0] table_slope_mirror;

  sincos_table #(
    .SINE_FILE(SINE_FILE),
    .SLOPE_FILE(SLOPE_FILE)
  ) u_table (
    .clk(clk),
    .read(phase_cycle0),
    .addr(angle[17:8]),
    .sine(table_sine),
    .sine_mirror(table_sine_mirror),
    .slope(table_slope),
    .slope_mirror(table_slope_mirror)
  );

  // first-order correction and quadrant
  // The multipliers take their operands straight from registers and feed a
  // register of their own, so that both can be placed next to the
  // multiplier block wherever it lands. The quadrant's sign is applied to
  // the table value and to the correction separately, in the cycle after
  // the products, and the two terms are added in the cycle after that. This
  // gives the same result modulo 2^18 as adding first and then negating.
  logic [1:0]         quadrant;
  logic [16:0]        sine_base;
  logic [16:0]        sine_mirror_base;
  logic signed [17:0] slope_base;
  logic signed [17:0] slope_mirror_base;
  logic signed [7:0]  residual;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] product_sine;
  logic signed [25:0] product_cosine;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (phase_cycle0) begin
      // f - 128 is f with its top bit inverted, read as signed
      residual <= {~angle[7], angle[6:0]};
      quadrant <= angle[19:18];
    end
    if (phase_cycle1) begin
      sine_base <= table_sine;
      sine_mirror_base <= table_sine_mirror;
      slope_base <= {1'b0, table_slope};
      slope_mirror_base <= {1'b0, table_slope_mirror};
    end
    if (phase_cycle2) begin
      product_sine <= 26'(residual * slope_mirror_base);
      product_cosine <= 26'(residual * slope_base);
    end
  end

  // signed terms
  // The correction is (product + 2^16) >>> 17, which is product[25:17] plus
  // the rounding bit product[16]. Negating it is the ones' complement plus
  // the inverted rounding bit.
  logic               sine_negate;
  logic               cosine_negate;
  logic [16:0]        sine_table_term;
  logic [16:0]        cosine_table_term;
  logic signed [9:0]  sine_correction;
  logic signed [9:0]  cosine_correction;
  logic signed [17:0] sine_table_signed;
  logic signed [17:0] cosine_table_signed;
  logic signed [17:0] sine_correction_signed;
  logic signed [17:0] cosine_correction_signed;

  // q0 swaps sine and cosine, the cosine's correction is subtracted, and
  // q1 (sine) or q0 ^ q1 (cosine) negates the result
  assign sine_negate = quadrant[1];
  assign cosine_negate = quadrant[0] ^ quadrant[1];
  assign sine_table_term = quadrant[0] ? sine_mirror_base : sine_base;
  assign cosine_table_term = quadrant[0] ? sine_base : sine_mirror_base;
  assign sine_correction = quadrant[0] ? product_cosine[25:16] : product_sine[25:16];
  assign cosine_correction = quadrant[0] ? product_sine[25:16] : product_cosine[25:16];

  // {product[25:17], product[16]} to +/-(product[25:17] + product[16])
  function automatic logic signed [17:0] rounded(input logic signed [9:0] bits, input logic negate);
    logic signed [17:0] upper;
    upper = 18'($signed(bits[9:1]));
    return negate ? ~upper + 18'(!bits[0]) : upper + 18'(bits[0]);
  endfunction

  always_ff @(posedge clk) begin
    if (phase_cycle0) begin
      sine_table_signed <= sine_negate ? -$signed({1'b0, sine_table_term})
                                       : $signed({1'b0, sine_table_term});
      cosine_table_signed <= cosine_negate ? -$signed({1'b0, cosine_table_term})
                                           : $signed({1'b0, cosine_table_term});
      sine_correction_signed <= rounded(sine_correction, sine_negate ^ quadrant[0]);
      cosine_correction_signed <= rounded(cosine_correction, !quadrant[1]);
    end
    if (phase_cycle1) begin
      sine <= sine_table_signed + sine_correction_signed;
      cosine <= cosine_table_signed + cosine_correction_signed;
    end
  end

endmodule
