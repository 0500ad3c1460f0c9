// Reference monitor and holdover control on eth.
//
// Every reference period is timed in eth cycles and must lie within 11 to 14
// cycles (100 +/- 16 ns to the nearest cycle), and a frequency count over a
// gate of GATE_CYCLES must be within 0.1 percent of its nominal value. After
// reset, or on a loss, PLL A, B and C run from the holdover clock. Once the
// reference has been good for GOOD_CYCLES we select it again and wait for
// the locks and sample phases to stay good for SETTLE_CYCLES before re-arming
// is allowed. Until then a lock loss or phase drop only restarts that wait.
//
// Port                    Dir  Domain  Meaning
// clk, rst                in   eth
// ref_clk                 in   async   customer reference, sampled as data
// lock_a, lock_b, lock_c  in   async   PLL locks
// phase_valid[2:0]        in   source  sample phase found, a flop in 0 dsp, 1 link_l, 2 link_r
// holdover_select         out  eth     to the holdover switch in clock_plls
// loss                    out  eth     not locked to a good reference, to dsp
// ref_good                out  eth     period and frequency within limits
// ref_selected            out  eth     customer reference feeds the PLLs
// rearm_allowed           out  eth     reference good, selected and relocked
// relock_timeout          out  eth     relock took longer than RELOCK_CYCLES
// ref_period[15:0]        out  eth     last period in eth cycles
// ref_count[15:0]         out  eth     edges in the last gate
// ctl_clk, ctl_rst        in   ctl
// ref_period_ctl[31:0]    out  ctl     ref_period, crossed by a hold handshake
// ref_count_ctl[31:0]     out  ctl     ref_count, likewise
module ref_monitor #(
  parameter int GOOD_CYCLES = 1_250_000,
  parameter int GATE_CYCLES = 125_000,
  parameter int RELOCK_CYCLES = 1_250_000,
  parameter int SETTLE_CYCLES = 125_000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_clk,
  input  logic        lock_a,
  input  logic        lock_b,
  input  logic        lock_c,
  input  logic [2:0]  phase_valid,

  output logic        holdover_select,
  output logic        loss,
  output logic        ref_good,
  output logic        ref_selected,
  output logic        rearm_allowed,
  output logic        relock_timeout,
  output logic [15:0] ref_period,
  output logic [15:0] ref_count,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  output logic [31:0] ref_period_ctl,
  output logic [31:0] ref_count_ctl
);

  localparam logic [15:0] PERIOD_MIN = 16'd11;
  localparam logic [15:0] PERIOD_MAX = 16'd14;
  localparam int COUNT_NOMINAL = GATE_CYCLES * 2 / 25;
  localparam int COUNT_TOLERANCE = COUNT_NOMINAL / 1000 > 2 ? COUNT_NOMINAL / 1000 : 2;
  localparam logic [15:0] COUNT_MIN = 16'(COUNT_NOMINAL - COUNT_TOLERANCE);
  localparam logic [15:0] COUNT_MAX = 16'(COUNT_NOMINAL + COUNT_TOLERANCE);

  typedef enum logic [1:0] {
    HOLDOVER,
    RELOCK,
    LOCKED
  } state_t;

  state_t state;
  logic ref_q;
  logic ref_prev;
  logic ref_rise;
  logic [15:0] period_count;
  logic period_error;
  logic count_short;
  logic count_at_limit;
  logic count_long;
  logic period_ok;
  logic [$clog2(GATE_CYCLES)-1:0] gate_count;
  logic [15:0] edge_count;
  logic freq_ok;
  logic [2:0] lock_sync;
  logic [2:0] phase_sync;
  logic all_locked;
  logic [$clog2(GOOD_CYCLES + 1)-1:0] good_count;
  logic [$clog2(RELOCK_CYCLES + 1)-1:0] relock_count;
  logic [$clog2(SETTLE_CYCLES + 1)-1:0] settle_count;

  // Reference edges
  sync_bit u_ref_sync (.clk(clk), .rst(rst), .d(ref_clk), .q(ref_q));

  // Locks and sample phases
  // The phase flags leave flops of dsp, link_l and link_r, so their crossing
  // is bounded in the routed delays. A PLL lock is not launched by a clock
  // edge and has no bound, so the two take synchronizers of their own.
  sync_bit #(.WIDTH(3)) u_lock_sync (.clk(clk), .rst(rst), .d({lock_c, lock_b, lock_a}), .q(lock_sync));
  sync_bit #(.WIDTH(3)) u_phase_sync (.clk(clk), .rst(rst), .d(phase_valid), .q(phase_sync));

  always_ff @(posedge clk) begin
    if (rst) ref_prev <= 1'b0;
    else ref_prev <= ref_q;
  end

  assign ref_rise = ref_q && !ref_prev;
  assign all_locked = &lock_sync && &phase_sync;

  // Period check
  // A count at the limit without an edge already means a long period, so a
  // stopped or stuck reference is caught without waiting for an edge that
  // may never come. The compares are kept one cycle ahead of the count to
  // keep them off the path into the state machine.
  assign period_error = ref_rise ? count_short || count_long : count_at_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      period_count <= '0;
      count_short <= 1'b1;
      count_at_limit <= 1'b0;
      count_long <= 1'b0;
      period_ok <= 1'b0;
      ref_period <= '0;
    end else begin
      if (ref_rise) begin
        period_count <= 16'd1;
        count_short <= 1'b1;
        count_at_limit <= 1'b0;
        count_long <= 1'b0;
      end else begin
        if (period_count != 16'hFFFF) period_count <= period_count + 16'd1;
        count_short <= period_count < PERIOD_MIN - 16'd1;
        count_at_limit <= period_count >= PERIOD_MAX - 16'd1;
        count_long <= period_count >= PERIOD_MAX;
      end
      if (ref_rise || count_long) ref_period <= period_count;
      if (period_error) period_ok <= 1'b0;
      else if (ref_rise) period_ok <= 1'b1;
    end
  end

  // Frequency count
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_count <= '0;
      edge_count <= '0;
      ref_count <= '0;
      freq_ok <= 1'b0;
    end else if (gate_count == ($clog2(GATE_CYCLES))'(GATE_CYCLES - 1)) begin
      gate_count <= '0;
      edge_count <= 16'(ref_rise);
      ref_count <= edge_count;
      freq_ok <= edge_count >= COUNT_MIN && edge_count <= COUNT_MAX;
    end else begin
      gate_count <= gate_count + 1'b1;
      if (ref_rise && edge_count != 16'hFFFF) edge_count <= edge_count + 16'd1;
    end
  end

  logic reference_ok;
  logic reference_bad;
  logic period_ok_next;
  logic freq_ok_next;

  assign reference_ok = period_ok && freq_ok;

  // The state machine takes the period error a cycle late, because the
  // path from the synchronized reference into its enables was eth's longest.
  // It sees one flop, reference_bad, equal to !reference_ok ||
  // period_error_seen (period_error_seen being period_error a cycle late),
  // worked out a cycle ahead from the next values of period_ok and freq_ok,
  // so that its enables are a few LUT levels from flops.
  assign period_ok_next = period_error ? 1'b0 : ref_rise ? 1'b1 : period_ok;
  assign freq_ok_next = gate_count == ($clog2(GATE_CYCLES))'(GATE_CYCLES - 1)
                        ? edge_count >= COUNT_MIN && edge_count <= COUNT_MAX : freq_ok;

  always_ff @(posedge clk) begin
    if (rst) reference_bad <= 1'b1;
    else reference_bad <= !(period_ok_next && freq_ok_next) || period_error;
  end

  // Holdover, relock and re-arm
  // The PLLs start on the holdover clock, also before eth leaves reset.
  initial begin
    state = HOLDOVER;
    holdover_select = 1'b1;
  end

  // good_full, relock_full and settle_full are flags of good_count,
  // relock_count and settle_count at their limits, kept with the counts so
  // that no wide compare sits in front of the state machine's enables. They
  // assume limits above zero.
  logic good_full;
  logic relock_full;
  logic settle_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HOLDOVER;
      holdover_select <= 1'b1;
      relock_timeout <= 1'b0;
      good_count <= '0;
      relock_count <= '0;
      settle_count <= '0;
      good_full <= 1'b0;
      relock_full <= 1'b0;
      settle_full <= 1'b0;
    end else begin
      case (state)
        HOLDOVER: begin
          holdover_select <= 1'b1;
          if (reference_bad) begin
            good_count <= '0;
            good_full <= 1'b0;
          end else if (good_full) begin
            state <= RELOCK;
            holdover_select <= 1'b0;
            relock_timeout <= 1'b0;
            relock_count <= '0;
            relock_full <= 1'b0;
            settle_count <= '0;
            settle_full <= 1'b0;
          end else begin
            good_count <= good_count + 1'b1;
            good_full <= good_count == ($bits(good_count))'(GOOD_CYCLES - 1);
          end
        end
        RELOCK: begin
          good_count <= '0;
          good_full <= 1'b0;
          if (relock_full) relock_timeout <= 1'b1;
          else begin
            relock_count <= relock_count + 1'b1;
            relock_full <= relock_count == ($bits(relock_count))'(RELOCK_CYCLES - 1);
          end
          if (!all_locked) begin
            settle_count <= '0;
            settle_full <= 1'b0;
          end else if (!settle_full) begin
            settle_count <= settle_count + 1'b1;
            settle_full <= settle_count == ($bits(settle_count))'(SETTLE_CYCLES - 1);
          end
          if (reference_bad) begin
            state <= HOLDOVER;
            holdover_select <= 1'b1;
          end else if (settle_full) begin
            state <= LOCKED;
          end
        end
        default: begin
          if (reference_bad || !all_locked) begin
            state <= HOLDOVER;
            holdover_select <= 1'b1;
          end
        end
      endcase
    end
  end

  // The status outputs come from flops of their own, because each is
  // synchronized into another domain and a synchronizer must not follow logic.
  initial begin
    loss = 1'b1;
    ref_good = 1'b0;
    ref_selected = 1'b0;
    rearm_allowed = 1'b0;
  end

  always_ff @(posedge clk) begin
    loss <= state != LOCKED;
    ref_good <= reference_ok;
    ref_selected <= !holdover_select;
    rearm_allowed <= state == LOCKED;
  end

  // Figures to ctl
  handshake_sync u_figures (
    .src_clk(clk),
    .src_rst(rst),
    .src_data({ref_count, ref_period}),
    .dst_clk(ctl_clk),
    .dst_rst(ctl_rst),
    .dst_data({ref_count_ctl[15:0], ref_period_ctl[15:0]})
  );

  assign ref_count_ctl[31:16] = '0;
  assign ref_period_ctl[31:16] = '0;

endmodule
