`timescale 1ns / 1ps
// One tone engine against a sample-by-sample reference of its phase
// accumulator, phase step, sin/cos and spline amplitude.
module tone_engine_tb;
  import amber_pkg::*;

  localparam string SINE_FILE = "rtl/tables/sin_quarter.mem";
  localparam string SLOPE_FILE = "rtl/tables/sin_slope.mem";
  localparam real PI = 3.14159265358979323846;
  localparam int SINE_SCALE = 131071;
  localparam int MISMATCHES_SHOWN = 8;
  // The phase step registers only change while nothing plays, so the bench
  // holds the tone this many samples on either side of a change.
  localparam int STEP_HOLD = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [1:0] cycle = 2'd0;
  int sample = 0;

  always #5 clk = ~clk;

  logic frame_start = 1'b0;
  logic seg_load = 1'b0;
  logic [SEGMENT_BITS-1:0] seg_words = '0;
  logic amp_zero = 1'b1;
  logic [17:0] envelope = ENVELOPE_UNITY;
  logic [31:0] start_phase = '0;
  logic [1:0] drift_sign = 2'd0;
  logic [PHASE_BITS-1:0] ftw_shadow = '0;
  logic ftw_commit = 1'b0;
  logic [PHASE_BITS-1:0] drift_step = '0;
  logic [31:0] phase_step_a = '0;
  logic [31:0] phase_step_b = '0;
  logic signed [17:0] amplitude;
  logic signed [17:0] sine;
  logic signed [17:0] cosine;

  tone_engine dut (
    .clk,
    .rst,
    .cycle,
    .frame_start,
    .seg_load,
    .seg_words,
    .amp_zero,
    .envelope,
    .start_phase,
    .drift_sign,
    .ftw_shadow,
    .ftw_commit,
    .drift_step,
    .phase_step_a,
    .phase_step_b,
    .amplitude,
    .sine,
    .cosine
  );

  // inputs of one sample, tree inputs included
  typedef struct {
    logic                    frame_start;
    logic [31:0]             start_phase;
    logic [1:0]              drift_sign;
    logic                    seg_load;
    logic [SEGMENT_BITS-1:0] seg_words;
    logic                    amp_zero;
    logic [17:0]             envelope;
    logic                    ftw_commit;
    logic [PHASE_BITS-1:0]   ftw_shadow;
    logic [PHASE_BITS-1:0]   drift_step;
    logic [31:0]             step_a;
    logic [31:0]             step_b;
  } stimulus_t;

  typedef struct {
    int                 sample;
    stimulus_t          in;
    logic               phase_known;
    logic               amplitude_known;
    logic [PHASE_BITS-1:0] phase;
    logic [31:0]        offset;
    logic [3:0]         code;
    logic               offset_wraps;
    logic [19:0]        theta;
    logic signed [17:0] level;
    logic signed [17:0] sine;
    logic signed [17:0] cosine;
    logic signed [17:0] amplitude;
  } expected_t;

  expected_t ring [16];

  initial
    for (int i = 0; i < 16; i++) ring[i].sample = -1000;

  // tables
  logic [19:0] quarter [1024];
  logic [19:0] slope [1024];

  function automatic void sin_cos(input logic [19:0] theta, output logic signed [17:0] sin_out,
                                  output logic signed [17:0] cos_out);
    int a = int'(theta[17:8]);
    longint f = longint'(theta[7:0]) - 128;
    longint corr_s = (f * longint'(slope[1023 - a]) + 65536) >>> 17;
    longint corr_c = (f * longint'(slope[a]) + 65536) >>> 17;
    longint su = longint'(quarter[a]) + corr_s;
    longint cu = longint'(quarter[1023 - a]) - corr_c;
    case (theta[19:18])
      2'd0: begin sin_out = 18'(su);  cos_out = 18'(cu);  end
      2'd1: begin sin_out = 18'(cu);  cos_out = 18'(-su); end
      2'd2: begin sin_out = 18'(-su); cos_out = 18'(-cu); end
      default: begin sin_out = 18'(-cu); cos_out = 18'(su); end
    endcase
  endfunction

  // reference state
  logic [PHASE_BITS-1:0] phase = '0;
  logic [PHASE_BITS-1:0] ftw = '0;
  logic phase_known = 1'b0;
  logic ftw_known = 1'b0;
  logic signed [47:0] spline_y = '0;
  logic signed [47:0] spline_d1 = '0;
  logic signed [47:0] spline_d2 = '0;
  logic signed [47:0] spline_d3 = '0;
  logic spline_live = 1'b0;
  logic [3:0] code = '0;

  task automatic reference(input int n, input stimulus_t in);
    expected_t e;
    e.sample = n;
    e.in = in;

    // frame start and commit
    if (in.frame_start) begin
      phase = {in.start_phase, 16'b0};
      phase_known = 1'b1;
    end
    if (in.ftw_commit) begin
      ftw = in.ftw_shadow;
      ftw_known = 1'b1;
    end

    // phase step of the segment, none while holding
    if (in.seg_load) code = in.seg_words[35:32];
    e.code = code;
    e.offset = in.amp_zero ? '0 : code == 4'd1 ? in.step_a : code == 4'd2 ? in.step_b : '0;

    // sin and cos
    begin
      logic [PHASE_BITS:0] angle;
      angle = {1'b0, phase} + {1'b0, e.offset, 16'b0};
      e.offset_wraps = angle[PHASE_BITS];
      e.theta = angle[47:28];
    end
    e.phase_known = phase_known;
    e.phase = phase;
    sin_cos(e.theta, e.sine, e.cosine);

    // amplitude
    if (in.seg_load) begin
      spline_y = 48'(longint'($signed(in.seg_words[20:0])) <<< 27);
      spline_d1 = 48'(longint'($signed(in.seg_words[71:36])) <<< 12);
      spline_d2 = 48'(longint'($signed(in.seg_words[107:72])) <<< 9);
      spline_d3 = 48'(longint'($signed(in.seg_words[143:108])) <<< 5);
    end
    if (in.amp_zero) spline_live = 1'b0;
    else if (in.seg_load) spline_live = 1'b1;
    else if (!spline_live) $fatal(1, "sample %0d: stimulus leaves a hold without a segment load", n);
    e.amplitude_known = 1'b1;
    e.level = 18'(spline_y >>> 30);
    e.amplitude = in.amp_zero ? 18'sd0 : 18'((longint'(e.level) * longint'(in.envelope)) >>> 17);

    // advance
    phase = phase + ftw;
    if (in.drift_sign == 2'd1) phase = phase + in.drift_step;
    if (in.drift_sign == 2'd3) phase = phase - in.drift_step;
    phase_known = phase_known && ftw_known;
    spline_y = spline_y + spline_d1;
    spline_d1 = spline_d1 + spline_d2;
    spline_d2 = spline_d2 + spline_d3;

    ring[n % 16] = e;
  endtask

  // sample grid, tree inputs and output checks
  int errors = 0;
  int sincos_errors = 0;
  int amplitude_errors = 0;
  int sincos_checks = 0;
  int quadrant_checks [4] = '{default: 0};
  int residual_low = 0;
  int residual_high = 0;
  int boundary_at [4] = '{default: 0};
  int boundary_below [4] = '{default: 0};
  bit address_seen [4096];
  int drift_plus = 0;
  int drift_minus = 0;
  int commits = 0;
  int frame_starts = 0;
  int amplitude_checks = 0;
  int envelope_zero = 0;
  int envelope_unity = 0;
  int envelope_mid = 0;
  int amp_zero_checks = 0;
  int loads = 0;
  int loads_sloped = 0;
  int loads_constant = 0;
  int step_samples [3] = '{default: 0};
  int step_wraps = 0;
  int step_half_turn = 0;
  int step_negative = 0;
  int step_loads = 0;
  int frame_phase_holds = 0;
  logic [31:0] previous_offset = '0;

  task automatic check_outputs(input int n, input logic [1:0] at_cycle);
    expected_t e;
    logic bad_phase;
    logic bad_amplitude;
    if (n < 0) return;
    e = ring[n % 16];
    if (e.sample != n) return;

    bad_phase = e.phase_known && (sine !== e.sine || cosine !== e.cosine);
    bad_amplitude = e.amplitude_known && amplitude !== e.amplitude;
    if (bad_phase) sincos_errors++;
    if (bad_amplitude) amplitude_errors++;
    if (bad_phase || bad_amplitude) begin
      errors++;
      if (errors <= MISMATCHES_SHOWN) begin
        $display("sample %0d, cycle %0d: theta %05h (q %0d, a %0d, f %0d), frame_start %0b, start_phase %08h, commit %0b, drift_sign %0d",
                 n, at_cycle, e.theta, e.theta[19:18], e.theta[17:8], e.theta[7:0], e.in.frame_start,
                 e.in.start_phase, e.in.ftw_commit, e.in.drift_sign);
        $display("  seg_load %0b, amp_zero %0b, envelope %05h, level %0d", e.in.seg_load, e.in.amp_zero,
                 e.in.envelope, e.level);
        $display("  phase %012h, code %0d, A %08h, B %08h, offset %08h", e.phase, e.code, e.in.step_a,
                 e.in.step_b, e.offset);
        $display("  expected sin %0d cos %0d amp %0d, got sin %0d cos %0d amp %0d",
                 e.phase_known ? e.sine : 18'sd0, e.phase_known ? e.cosine : 18'sd0, e.amplitude, sine, cosine,
                 amplitude);
      end
    end

    // coverage, once per sample
    if (at_cycle != 2'd2) return;
    if (e.phase_known) begin
      sincos_checks++;
      quadrant_checks[e.theta[19:18]]++;
      if (e.theta[7:0] == 8'd0) residual_low++;
      if (e.theta[7:0] == 8'd255) residual_high++;
      if (e.theta[17:0] == 18'd0) boundary_at[e.theta[19:18]]++;
      if (e.theta[17:0] == 18'h3ffff) boundary_below[2'(e.theta[19:18] + 2'd1)]++;
      address_seen[e.theta[19:8]] = 1'b1;
      if (e.in.drift_sign == 2'd1 && e.in.drift_step != '0) drift_plus++;
      if (e.in.drift_sign == 2'd3 && e.in.drift_step != '0) drift_minus++;
      if (e.in.ftw_commit) commits++;
      if (e.in.frame_start) frame_starts++;

      // phase step
      if (!e.in.amp_zero && e.code <= 4'd2 && e.level != 0) step_samples[e.code]++;
      if (e.offset_wraps) step_wraps++;
      if (e.offset == 32'h8000_0000) step_half_turn++;
      else if (e.offset[31]) step_negative++;
      if (e.in.amp_zero && (e.code == 4'd1 && e.in.step_a != '0 || e.code == 4'd2 && e.in.step_b != '0))
        frame_phase_holds++;
      if (e.in.seg_load && !e.in.amp_zero && e.offset != previous_offset && e.level != 0) step_loads++;
      previous_offset = e.offset;
    end
    if (e.amplitude_known) begin
      amplitude_checks++;
      if (e.in.amp_zero) amp_zero_checks++;
      else if (e.level != 0 && e.in.envelope == 18'd0) envelope_zero++;
      else if (e.level != 0 && e.in.envelope == ENVELOPE_UNITY) envelope_unity++;
      else if (e.level != 0 && e.in.envelope < ENVELOPE_UNITY) envelope_mid++;
      if (e.in.seg_load) begin
        loads++;
        if (e.in.seg_words[143:36] == '0) loads_constant++;
        if (e.in.seg_words[71:36] != '0 && e.in.seg_words[107:72] != '0 && e.in.seg_words[143:108] != '0)
          loads_sloped++;
      end
    end
  endtask

  // The tree inputs of sample n are valid only in cycle 2 of sample n + 1, so
  // they carry random values, commit and phase steps included, in cycles 0
  // and 1.
  always @(posedge clk) begin
    expected_t tree;
    cycle <= cycle == 2'd2 ? 2'd0 : cycle + 2'd1;
    if (cycle == 2'd2) sample <= sample + 1;

    tree = ring[(sample + 15) % 16];
    if (cycle == 2'd1 && tree.sample == sample - 1) begin
      ftw_shadow <= tree.in.ftw_shadow;
      start_phase <= tree.in.start_phase;
      drift_sign <= tree.in.drift_sign;
      ftw_commit <= tree.in.ftw_commit;
      drift_step <= tree.in.drift_step;
      phase_step_a <= tree.in.step_a;
      phase_step_b <= tree.in.step_b;
    end else begin
      ftw_shadow <= 48'({$urandom, $urandom});
      start_phase <= $urandom;
      drift_sign <= 2'($urandom);
      ftw_commit <= 1'($urandom);
      drift_step <= 48'({$urandom, $urandom});
      phase_step_a <= $urandom;
      phase_step_b <= $urandom;
    end

    // outputs of sample n are registered in cycle 1 of sample n + 3
    check_outputs(cycle == 2'd2 ? sample - 3 : sample - 4, cycle);
  end

  // amplitude stimulus
  int segment_left = 0;
  logic holding = 1'b1;
  int forced_hold = 0;

  function automatic logic [35:0] random_word();
    longint value = longint'({$urandom, $urandom});
    return 36'(value >>> $urandom_range(63, 28));
  endfunction

  function automatic logic [SEGMENT_BITS-1:0] new_segment(input logic [10:0] duration, input logic silent);
    logic [3:0] flags = silent ? 4'($urandom_range(15, 3)) : 4'($urandom_range(2));
    logic [35:0] d1 = '0;
    logic [35:0] d2 = '0;
    logic [35:0] d3 = '0;
    int kind = $urandom_range(99);
    if (kind >= 25) d1 = random_word();
    if (kind >= 40) begin
      d2 = random_word();
      d3 = random_word();
    end
    return {d3, d2, d1, flags, duration, 21'($urandom)};
  endfunction

  function automatic logic [17:0] envelope_at(input int n);
    int step = n % 24;
    case ((n / 700) % 6)
      0: return ENVELOPE_UNITY;
      1: return 18'($urandom_range(32'h20000));
      2: return 18'd0;
      3: return 18'h10000;
      4: return step <= 16 ? 18'(((16 - step) << 17) >>> 4) : 18'd0;
      default:
        case ($urandom_range(4))
          0: return 18'd0;
          1: return ENVELOPE_UNITY;
          2: return ENVELOPE_UNITY - 18'd1;
          3: return 18'd1;
          default: return 18'($urandom_range(32'h20000));
        endcase
    endcase
  endfunction

  task automatic amplitude_inputs(input int n, inout stimulus_t in);
    in.envelope = envelope_at(n);
    if (forced_hold > 0) begin
      forced_hold--;
      holding = 1'b1;
      segment_left = 0;
      in.amp_zero = 1'b1;
      in.seg_words = SEGMENT_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom});
      return;
    end
    if (segment_left == 0) begin
      int choice = $urandom_range(99);
      int length = $urandom_range(99);
      segment_left = length < 70 ? $urandom_range(160, 32) : length < 90 ? $urandom_range(4, 1) :
                     $urandom_range(31, 5);
      if (!holding && choice < 10) begin
        holding = 1'b1;
        segment_left = $urandom_range(40, 1);
      end else begin
        holding = choice < 18;
        in.seg_load = 1'b1;
        in.seg_words = new_segment(11'(segment_left), holding);
      end
    end
    if (!in.seg_load) in.seg_words = SEGMENT_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom});
    in.amp_zero = holding;
    segment_left--;
  endtask

  // phase stimulus
  typedef enum {STEADY, DRIFTING} phase_mode_t;

  function automatic logic [PHASE_BITS-1:0] drift_value();
    longint value = longint'({$urandom, $urandom});
    case ($urandom_range(2))
      0: return 48'($urandom_range(2000)) - 48'd1000;
      1: return 48'(value >>> $urandom_range(62, 16));
      default: return 48'(value);
    endcase
  endfunction

  // phase step registers, changed in the middle of a forced hold
  logic [31:0] step_a_now = '0;
  logic [31:0] step_b_now = '0;
  logic [31:0] step_a_next = '0;
  logic [31:0] step_b_next = '0;
  int step_change_in = 0;

  // The first sample of a run can load a start phase and commit a tuning
  // word. Drifting runs add random frame starts and commits.
  task automatic run(input int samples, input phase_mode_t mode, input logic load = 1'b0,
                     input logic [31:0] start = '0, input logic [PHASE_BITS-1:0] word = '0);
    for (int i = 0; i < samples; i++) begin
      stimulus_t in;
      do @(posedge clk); while (cycle != 2'd2);

      in = '{default: '0};
      in.frame_start = (load && i == 0) || (mode == DRIFTING && $urandom_range(199) == 0);
      in.start_phase = load && i == 0 ? start : $urandom;
      in.ftw_commit = (load && i == 0) || (mode == DRIFTING && $urandom_range(29) == 0);
      in.ftw_shadow = load && i == 0 ? word : 48'({$urandom, $urandom});
      if (mode == DRIFTING) begin
        in.drift_sign = 2'($urandom);
        in.drift_step = drift_value();
      end else begin
        in.drift_sign = $urandom_range(1) == 1 ? 2'd2 : 2'd0;
        in.drift_step = 48'({$urandom, $urandom});
      end
      if (step_change_in > 0) begin
        step_change_in--;
        if (step_change_in == 0) begin
          step_a_now = step_a_next;
          step_b_now = step_b_next;
        end
      end
      in.step_a = step_a_now;
      in.step_b = step_b_now;
      amplitude_inputs(sample + 1, in);
      reference(sample + 1, in);

      // The inputs of sample n leave their registers at the end of cycle 2 of
      // sample n - 1 and hold through sample n. They change at the falling
      // edge here to keep clear of the engine's own registers.
      @(negedge clk);
      frame_start = in.frame_start;
      seg_load = in.seg_load;
      seg_words = in.seg_words;
      amp_zero = in.amp_zero;
      envelope = in.envelope;
    end
  endtask

  task automatic set_steps(input logic [31:0] a, input logic [31:0] b);
    step_a_next = a;
    step_b_next = b;
    step_change_in = STEP_HOLD;
    forced_hold = 2 * STEP_HOLD;
    run(2 * STEP_HOLD, STEADY);
  endtask

  int table_errors = 0;

  initial begin
    $readmemh(SINE_FILE, quarter);
    $readmemh(SLOPE_FILE, slope);
    for (int a = 0; a < 1024; a++) begin
      real scaled;
      scaled = SINE_SCALE * $sin((a + 0.5) * (PI / 2) / 1024);
      if (quarter[a] !== 20'($rtoi(scaled + 0.5)) || slope[a] !== 20'($rtoi(scaled * 2 * PI / 8 + 0.5))) begin
        if (table_errors < MISMATCHES_SHOWN)
          $display("table entry %0d: S %05h, D %05h, expected %05h and %05h", a, quarter[a], slope[a],
                   20'($rtoi(scaled + 0.5)), 20'($rtoi(scaled * 2 * PI / 8 + 0.5)));
        table_errors++;
      end
    end

    repeat (4) do @(posedge clk); while (cycle != 2'd2);
    @(negedge clk);
    rst = 1'b0;

    // every address at f = 0, then at f = 255
    run(4100, STEADY, 1'b1, {20'h00000, 12'($urandom)}, 48'h1 << 36);
    run(4100, STEADY, 1'b1, {20'h000ff, 12'($urandom)}, 48'h1 << 36);

    // quadrant boundaries, up and down a table step, and by a carry from below
    for (int q = 0; q < 4; q++) begin
      logic [19:0] edge_theta;
      edge_theta = 20'(q << 18);
      run(8, STEADY, 1'b1, {edge_theta - 20'd3, 12'h000}, 48'h1 << 28);
      run(8, STEADY, 1'b1, {edge_theta + 20'd3, 12'h000}, -(48'h1 << 28));
      run(3, STEADY, 1'b1, {edge_theta - 20'd1, 12'hfff}, 48'h1 << 16);
      run(3, STEADY, 1'b1, {edge_theta, 12'h000}, -(48'h1 << 16));
    end

    // fast sweeps, Nyquist and a negative frequency
    run(3000, STEADY, 1'b1, $urandom, 48'h04d3_1b7f_5a31);
    run(500, STEADY, 1'b1, $urandom, 48'h7fff_ffff_ffff);
    run(500, STEADY, 1'b1, $urandom, 48'h8000_0000_0001);
    run(1000, STEADY, 1'b1, $urandom, 48'hfffe_c3a1_0f07);
    run(1000, STEADY, 1'b1, $urandom, 48'h0000_1000_0101);

    // random tuning words
    repeat (5) run(1000, STEADY, 1'b1, $urandom, 48'({$urandom, $urandom}));

    // phase steps of half a turn and a negative quarter turn
    set_steps(32'h8000_0000, 32'hc000_0000);
    run(1500, STEADY, 1'b1, $urandom, 48'({$urandom, $urandom}));

    // A steps over the wrap of 2^48, then B wraps below zero
    set_steps(32'h0000_1000, 32'hffff_ffff);
    run(600, STEADY, 1'b1, 32'hffff_f000, 48'h0000_0010_0000);
    run(600, STEADY, 1'b1, 32'h0000_0000, 48'h0000_0010_0000);
    set_steps(32'hffff_ffff, 32'h0000_8000);
    run(600, STEADY, 1'b1, 32'hffff_7fff, 48'h0000_0001_0000);

    // random steps
    repeat (3) begin
      set_steps($urandom, $urandom);
      run(800, STEADY, 1'b1, $urandom, 48'({$urandom, $urandom}));
    end

    // drift both ways, random commits and frame starts
    set_steps($urandom, $urandom);
    run(6000, DRIFTING, 1'b1, $urandom, 48'({$urandom, $urandom}));

    // let the last samples reach the outputs
    run(6, STEADY);

    begin
      int addresses;
      int short_counts;
      addresses = 0;
      short_counts = 0;
      foreach (address_seen[i]) addresses += int'(address_seen[i]);

      if (table_errors != 0) begin
        $display("%0d table entries differ from the definition", table_errors);
        short_counts++;
      end
      if (sincos_checks < 20000 || addresses != 4096 || residual_low < 1000 || residual_high < 1000) begin
        $display("too little sin/cos coverage: %0d samples, %0d of 4096 addresses, f = 0 %0d times, f = 255 %0d times",
                 sincos_checks, addresses, residual_low, residual_high);
        short_counts++;
      end
      for (int q = 0; q < 4; q++)
        if (quadrant_checks[q] < 1000 || boundary_at[q] == 0 || boundary_below[q] == 0) begin
          $display("quadrant %0d: %0d samples, %0d at its start, %0d just below it", q, quadrant_checks[q],
                   boundary_at[q], boundary_below[q]);
          short_counts++;
        end
      if (drift_plus < 500 || drift_minus < 500 || commits < 50 || frame_starts < 20) begin
        $display("too little phase control: drift added %0d, subtracted %0d, %0d commits, %0d frame starts",
                 drift_plus, drift_minus, commits, frame_starts);
        short_counts++;
      end
      if (step_samples[0] < 1000 || step_samples[1] < 1000 || step_samples[2] < 1000 || step_wraps < 100 ||
          step_half_turn < 200 || step_negative < 200 || step_loads < 50 || frame_phase_holds < 100) begin
        $display("too little phase step coverage: codes 0 %0d, 1 %0d, 2 %0d, %0d wraps, half turn %0d, negative %0d, %0d steps at a load, %0d holds after a step",
                 step_samples[0], step_samples[1], step_samples[2], step_wraps, step_half_turn, step_negative,
                 step_loads, frame_phase_holds);
        short_counts++;
      end
      if (amplitude_checks < 20000 || envelope_zero < 200 || envelope_unity < 1000 || envelope_mid < 1000 ||
          amp_zero_checks < 500 || loads < 200 || loads_sloped < 50 || loads_constant < 20) begin
        $display("too little amplitude coverage: %0d samples, envelope zero %0d, unity %0d, between %0d, amp_zero %0d, %0d loads (%0d with D1, D2, D3, %0d constant)",
                 amplitude_checks, envelope_zero, envelope_unity, envelope_mid, amp_zero_checks, loads,
                 loads_sloped, loads_constant);
        short_counts++;
      end

      $display("%0d sin/cos samples (quadrants %0d %0d %0d %0d, f = 0 %0d, f = 255 %0d, %0d addresses)",
               sincos_checks, quadrant_checks[0], quadrant_checks[1], quadrant_checks[2], quadrant_checks[3],
               residual_low, residual_high, addresses);
      $display("%0d amplitude samples (%0d loads), drift added %0d and subtracted %0d, %0d commits, %0d frame starts",
               amplitude_checks, loads, drift_plus, drift_minus, commits, frame_starts);
      $display("phase step: codes 0 %0d, 1 %0d, 2 %0d samples, %0d wraps, half turn %0d, negative %0d, %0d steps at a load, %0d holds after a step",
               step_samples[0], step_samples[1], step_samples[2], step_wraps, step_half_turn, step_negative,
               step_loads, frame_phase_holds);
      if (errors == 0 && short_counts == 0) $display("UNIT PASS tone_engine_tb");
      else $display("UNIT FAIL tone_engine_tb, %0d cycles mismatch (%0d in sin/cos, %0d in amplitude), %0d coverage shortfalls",
                    errors, sincos_errors, amplitude_errors, short_counts);
    end
    $finish;
  end

endmodule
