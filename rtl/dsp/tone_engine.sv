// One tone: cubic spline amplitude with the envelope applied, and sin/cos of
// a 48-bit phase accumulator. The spline advances in the sample its inputs
// describe, with one adder doing Y, D1 and D2 in cycles 0, 1 and 2. The phase
// runs one sample behind, because the frame unit's commit strobe and drift
// broadcast for sample n arrive during sample n + 1; the table read and the
// first-order correction take two more samples.
//
// Inputs of sample n are registered in cycle 2 of sample n - 1, the tree
// inputs (ftw_shadow, ftw_commit, drift_step) are valid in cycle 2 of sample
// n + 1, and the outputs of sample n are registered in cycle 2 of sample
// n + 3, a latency of 4 samples.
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
  logic in_cycle0;
  logic in_cycle1;
  logic in_cycle2;

  (* keep *)
  always_ff @(posedge clk) begin
    in_cycle0 <= cycle == 2'd2;
    in_cycle1 <= cycle == 2'd0;
    in_cycle2 <= cycle == 2'd1;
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
  logic signed [47:0] acc_y;
  logic signed [47:0] acc_d1;
  logic signed [47:0] acc_d2;
  logic signed [47:0] acc_d3;
  logic signed [47:0] term_a;
  logic signed [47:0] term_b;
  logic signed [47:0] spline_sum;
  logic signed [17:0] level;

  always_comb begin
    if (in_cycle0) begin
      term_a = seg_load ? load_y : acc_y;
      term_b = seg_load ? load_d1 : acc_d1;
    end else if (in_cycle1) begin
      term_a = acc_d1;
      term_b = acc_d2;
    end else begin
      term_a = acc_d2;
      term_b = acc_d3;
    end
  end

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
      amp_delay[2] <= amp_delay[1];
    end
  end

  assign amplitude = amp_delay[2];

  // phase accumulator, sample n during sample n + 1
  logic                  frame_start_late;
  logic [PHASE_BITS-1:0] ftw_active;
  logic [PHASE_BITS-1:0] ftw_now;
  logic [PHASE_BITS-1:0] drift_term;
  logic                  drift_negate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_BITS:0]   step_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PHASE_BITS-1:0] phase_step;
  logic [PHASE_BITS-1:0] phase;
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
    else if (in_cycle2)
      frame_start_late <= frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ftw_active <= '0;
      phase_step <= '0;
      phase_now <= '0;
      phase <= '0;
    end else begin
      if (in_cycle2) begin
        ftw_active <= ftw_now;
        phase_step <= step_sum[PHASE_BITS:1];
        phase_now <= frame_start_late ? {start_phase, 16'b0} : phase;
      end
      if (in_cycle0)
        phase <= phase_now + phase_step;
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
    .read(in_cycle0),
    .addr(phase_now[45:36]),
    .sine(table_sine),
    .sine_mirror(table_sine_mirror),
    .slope(table_slope),
    .slope_mirror(table_slope_mirror)
  );

  // first-order correction
  // The multipliers take their operands straight from registers and feed a
  // register of their own, so that both can be placed next to the
  // multiplier block wherever it lands.
  logic [1:0]         quadrant;
  logic [1:0]         quadrant_late;
  logic [16:0]        sine_base;
  logic [16:0]        sine_mirror_base;
  logic signed [17:0] slope_base;
  logic signed [17:0] slope_mirror_base;
  logic signed [7:0]  residual;
  logic signed [25:0] product_sine;
  logic signed [25:0] product_cosine;
  logic signed [25:0] product_sine_late;
  logic signed [25:0] product_cosine_late;
  logic signed [8:0]  correction_sine;
  logic signed [8:0]  correction_cosine;
  logic signed [17:0] sine_first;
  logic signed [17:0] cosine_first;

  assign correction_sine = 9'((product_sine_late + 26'sd65536) >>> 17);
  assign correction_cosine = 9'((product_cosine_late + 26'sd65536) >>> 17);

  always_ff @(posedge clk) begin
    if (in_cycle0) begin
      // f - 128 is f with its top bit inverted, read as signed
      residual <= {~phase_now[35], phase_now[34:28]};
      quadrant <= phase_now[47:46];
      product_sine_late <= product_sine;
      product_cosine_late <= product_cosine;
      quadrant_late <= quadrant;
    end
    if (in_cycle1) begin
      sine_base <= table_sine;
      sine_mirror_base <= table_sine_mirror;
      slope_base <= {1'b0, table_slope};
      slope_mirror_base <= {1'b0, table_slope_mirror};
      sine_first <= $signed({1'b0, sine_base}) + 18'(correction_sine);
      cosine_first <= $signed({1'b0, sine_mirror_base}) - 18'(correction_cosine);
    end
    if (in_cycle2) begin
      product_sine <= 26'(residual * slope_mirror_base);
      product_cosine <= 26'(residual * slope_base);
    end
  end

  // quadrant
  logic signed [17:0] sine_magnitude;
  logic signed [17:0] cosine_magnitude;

  assign sine_magnitude = quadrant_late[0] ? cosine_first : sine_first;
  assign cosine_magnitude = quadrant_late[0] ? sine_first : cosine_first;

  always_ff @(posedge clk) begin
    if (in_cycle2) begin
      sine <= quadrant_late[1] ? -sine_magnitude : sine_magnitude;
      cosine <= (quadrant_late[0] ^ quadrant_late[1]) ? -cosine_magnitude : cosine_magnitude;
    end
  end

endmodule
