`timescale 1ns / 1ps
// Behavioural ECP5 PLL. It measures CLKI, locks after a settle time of steady
// periods, aligns the rising edges of the feedback output to CLKI and then
// follows the reference edge by edge. After a period that steps by more than
// 0.5 % or a missing edge the VCO runs on by itself and drifts, and LOCK drops
// once the unlock detection time has passed since the last good edge. The
// outputs keep running through all of this and jump to the new grid at the
// next lock. An output is at zero phase with CPHASE = DIV - 1, and each CPHASE
// step delays it by one VCO cycle and each FPHASE step by an eighth. The
// epoch-slip hook makes the PLL with CLKOS3 feedback skip one CLKOP cycle.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  localparam real STEP_LIMIT = 0.005;
  localparam real DRIFT_LIMIT = 0.1;
  localparam real VCO_MIN_MHZ = 400.0;
  localparam real VCO_MAX_MHZ = 800.0;

  integer divide [4];
  real    phase_steps [4];
  bit     enabled [4];

  reg [3:0] level;
  bit       locked;
  bit       tracking;
  bit       running;
  realtime  anchor;
  realtime  anchor_previous;
  realtime  vco_period;
  realtime  offset [4];
  realtime  clki_last;
  realtime  clki_period;
  realtime  settle_ns;
  realtime  unlock_ns;
  realtime  drift_per_ns;
  realtime  last_good_edge;
  realtime  free_period;
  real      drift_sign;
  integer   good_periods;
  integer   edges;
  integer   lock_edge;
  integer   feedback_edges;
  integer   slips_seen;
  integer   fb_index;
  integer   anchor_edges;
  bit       trace;
  bit       drop_cycle [4];
  bit       external_feedback;
  bit       standby_used;
  integer   lock_count;
  int unsigned random_state;

  initial begin
    level = 4'b0;
    locked = 1'b0;
    tracking = 1'b0;
    running = 1'b0;
    anchor = 0.0;
    last_good_edge = 0.0;
    free_period = 1.0;
    drift_sign = 1.0;
    vco_period = 1.0;
    clki_last = -1.0;
    clki_period = 0.0;
    good_periods = 0;
    edges = 0;
    lock_edge = 0;
    feedback_edges = 0;
    slips_seen = 0;
    lock_count = 0;
  end

  assign CLKOP = level[0];
  assign CLKOS = level[1];
  assign CLKOS2 = level[2];
  assign CLKOS3 = level[3];
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = level[fb_index];

  wire held_in_reset = RST || (standby_used && STDBY);

  // String parameters are copied to variables before they are compared,
  // because Icarus cannot fold a comparison of strings of different lengths.
  initial begin
    string feedback, standby;
    string enable [4];
    feedback = FEEDBK_PATH;
    standby = STDBY_ENABLE;
    enable[0] = CLKOP_ENABLE;
    enable[1] = CLKOS_ENABLE;
    enable[2] = CLKOS2_ENABLE;
    enable[3] = CLKOS3_ENABLE;

    // feedback output, 0 CLKOP to 3 CLKOS3
    fb_index = (feedback == "CLKOS" || feedback == "INT_OS") ? 1 :
               (feedback == "CLKOS2" || feedback == "INT_OS2") ? 2 :
               (feedback == "CLKOS3" || feedback == "INT_OS3") ? 3 : 0;
    external_feedback = feedback == "CLKOP" || feedback == "CLKOS" ||
                        feedback == "CLKOS2" || feedback == "CLKOS3";
    standby_used = standby == "ENABLED";
    for (int k = 0; k < 4; k++)
      enabled[k] = enable[k] == "ENABLED";

    divide[0] = CLKOP_DIV;
    divide[1] = CLKOS_DIV;
    divide[2] = CLKOS2_DIV;
    divide[3] = CLKOS3_DIV;
    phase_steps[0] = CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
    phase_steps[1] = CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
    phase_steps[2] = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
    phase_steps[3] = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;

    // The output grids repeat together after anchor_edges input edges, so
    // the grid is moved to the input only on those edges.
    anchor_edges = CLKFB_DIV * divide[fb_index];
    for (int k = 0; k < 4; k++)
      if (enabled[k])
        anchor_edges = anchor_edges / greatest_divisor(anchor_edges, divide[k]) * divide[k];
    anchor_edges = anchor_edges / (CLKFB_DIV * divide[fb_index]) * CLKI_DIV;
    if (anchor_edges < 1 || divide[fb_index] < 1) begin
      $error("%m: output dividers must be at least 1");
      anchor_edges = 1;
    end
    for (int k = 0; k < 4; k++) begin
      offset[k] = 0.0;
      drop_cycle[k] = 1'b0;
    end
    random_state = ecp5_sim_hooks::instance_seed($sformatf("%m"));
    trace = $test$plusargs("pll_trace");
    if (!$value$plusargs("pll_lock_ns=%f", settle_ns))
      settle_ns = 2000.0;
    if (!$value$plusargs("pll_unlock_ns=%f", unlock_ns))
      unlock_ns = 1600.0;
    if (!$value$plusargs("pll_drift_per_us=%f", drift_per_ns))
      drift_per_ns = 0.01;
    drift_per_ns = drift_per_ns / 1000.0;
    if (!enabled[fb_index])
      $error("%m: feedback output %0d is disabled, the PLL cannot lock", fb_index);
    if (CLKI_DIV < 1 || CLKFB_DIV < 1)
      $error("%m: CLKI_DIV and CLKFB_DIV must be at least 1");
  end

  function automatic integer greatest_divisor(input integer a, input integer b);
    integer x, y, r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int unsigned next_random();
    random_state = ecp5_sim_hooks::hash(random_state + 32'h6D2B79F5);
    return random_state;
  endfunction

  // place every output on the grid of a new lock
  task automatic align_outputs(input realtime edge_time);
    realtime feedback_period, shift, period;
    anchor = edge_time;
    vco_period = clki_period * CLKI_DIV / (CLKFB_DIV * divide[fb_index]);
    feedback_period = divide[fb_index] * vco_period;

    // The dividers restart together at a random feedback edge and, with
    // CLKI_DIV above 1, at a random input edge, which only moves outputs whose
    // period does not divide the feedback period.
    shift = (next_random() % 4096) * feedback_period + (next_random() % CLKI_DIV) * clki_period;
    for (int k = 0; k < 4; k++) begin
      period = divide[k] * vco_period;
      offset[k] = (phase_steps[k] - phase_steps[fb_index]) * vco_period;
      if (k != fb_index)
        offset[k] = offset[k] + shift;
      offset[k] = offset[k] - $floor(offset[k] / period) * period;
    end
  endtask

  function automatic bit vco_in_range(input realtime reference_period);
    real vco_mhz;
    vco_mhz = 1000.0 * CLKFB_DIV * divide[fb_index] / (reference_period * CLKI_DIV);
    return vco_mhz >= VCO_MIN_MHZ && vco_mhz <= VCO_MAX_MHZ;
  endfunction

  // The loop has lost the input. The VCO runs on from its last period and
  // drifts, slower when the input stopped or slowed and faster when it sped up.
  task automatic lose_input(input realtime now, input real direction, input string why);
    if (trace)
      $display("%t %m: %s, running free, LOCK drops at %.1f ns", now, why, last_good_edge + unlock_ns);
    tracking = 1'b0;
    good_periods = 0;
    free_period = vco_period;
    drift_sign = direction;
  endtask

  // reference measurement and lock
  always @(posedge CLKI or posedge held_in_reset) begin
    realtime now, period;
    now = $realtime;
    if (held_in_reset) begin
      locked = 1'b0;
      tracking = 1'b0;
      running = 1'b0;
      good_periods = 0;
      clki_last = -1.0;
    end else begin
      edges = edges + 1;
      if (clki_last >= 0.0) begin
        period = now - clki_last;
        if (tracking && magnitude(period - clki_period) > STEP_LIMIT * clki_period) begin
          lose_input(now, period > clki_period ? 1.0 : -1.0,
                     $sformatf("reference period %.3f ns after %.3f ns", period, clki_period));
        end else if (tracking) begin
          last_good_edge = now;
        end else if (!locked) begin
          if (magnitude(period - clki_period) <= STEP_LIMIT * clki_period)
            good_periods = good_periods + 1;
          else
            good_periods = 0;
        end
        clki_period = period;
      end
      clki_last = now;

      // forced CLKOP slip for the epoch-mismatch test
      if (fb_index == 3 && running && ecp5_sim_hooks::epoch_slip != slips_seen) begin
        drop_cycle[0] = 1'b1;
        slips_seen = ecp5_sim_hooks::epoch_slip;
      end

      if (tracking && (edges - lock_edge) % anchor_edges == 0) begin
        anchor = now;
        vco_period = (now - anchor_previous) / anchor_edges * CLKI_DIV / (CLKFB_DIV * divide[fb_index]);
        anchor_previous = now;
      end

      if (!locked && good_periods >= 4 && good_periods * clki_period >= settle_ns &&
          vco_in_range(clki_period)) begin
        align_outputs(now);
        anchor_previous = now;
        lock_edge = edges;
        lock_count = lock_count + 1;
        slips_seen = ecp5_sim_hooks::epoch_slip;
        running = 1'b1;
        locked = 1'b1;
        tracking = 1'b1;
        last_good_edge = now;
        if (trace)
          $display("%t %m: locked to a period of %.3f ns", now, clki_period);
      end
    end
  end

  // missing reference edge, VCO drift and the unlock detection
  always begin
    realtime lost_for;
    #20;
    if (tracking && $realtime - clki_last > 1.5 * clki_period)
      lose_input($realtime, 1.0, "reference edge missing");
    if (running && !tracking) begin
      lost_for = $realtime - last_good_edge;
      vco_period = free_period * (1.0 + drift_sign * (drift_per_ns * lost_for < DRIFT_LIMIT ?
                                                      drift_per_ns * lost_for : DRIFT_LIMIT));
      if (locked && lost_for >= unlock_ns) begin
        if (trace)
          $display("%t %m: lock lost", $realtime);
        locked = 1'b0;
        good_periods = 0;
      end
    end
  end

  // feedback connection check over 16 input periods
  always @(posedge CLKFB)
    feedback_edges = feedback_edges + 1;

  always @(posedge CLKI) begin
    integer expected;
    if (external_feedback && tracking && edges - lock_edge >= 32 && (edges - lock_edge) % 16 == 0) begin
      expected = 16 * CLKFB_DIV / CLKI_DIV;
      if (feedback_edges < expected - 1 || feedback_edges > expected + 1)
        $error("%m: CLKFB saw %0d edges in 16 input periods, expected %0d from %s",
               feedback_edges, expected, FEEDBK_PATH);
    end
    if ((edges - lock_edge) % 16 == 0)
      feedback_edges = 0;
  end

  always @(posedge PHASESTEP or posedge PHASELOADREG)
    if ($realtime > 0.0)
      $error("%m: dynamic phase shift is not modelled");

  // one edge generator per output
  task automatic run_output(input integer k);
    realtime period, base, earliest, next_edge, last_edge;
    real steps;
    bit dropped;
    last_edge = -1.0e9;
    forever begin
      if (!running || !enabled[k]) begin
        level[k] = 1'b0;
        wait (running && enabled[k]);
      end
      period = divide[k] * vco_period;
      earliest = $realtime;
      if (last_edge + 0.25 * period > earliest)
        earliest = last_edge + 0.25 * period;
      dropped = drop_cycle[k] && !level[k];
      if (dropped) begin
        earliest = earliest + period;
        drop_cycle[k] = 1'b0;
      end

      // on the grid of the input while tracking, edge after edge when free
      if (tracking) begin
        base = anchor + offset[k] + (level[k] ? 0.5 * period : 0.0);
        steps = $floor((earliest - base) / period);
        next_edge = base + steps * period;
        if (next_edge < earliest)
          next_edge = next_edge + period;
      end else begin
        next_edge = last_edge + (dropped ? 1.5 : 0.5) * period;
      end
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      if (running) begin
        level[k] = ~level[k];
        last_edge = next_edge;
      end
    end
  endtask

  initial run_output(0);
  initial run_output(1);
  initial run_output(2);
  initial run_output(3);

endmodule
