`timescale 1ns / 1ps
// The customer's 10 MHz reference. An ideal edge grid runs at 10 MHz with
// the drift set by +ref_ppm and keeps running through every fault, so the
// testbench can count samples by it. The output follows the grid while the
// reference is good, stays low when stopped, toggles at random intervals of
// 1 to 40 ns when chattering, or runs at a wrong frequency.
module reference_source (
  output reg ref_clk
);

  localparam int GOOD = 0;
  localparam int STOPPED = 1;
  localparam int CHATTER = 2;
  localparam int WRONG = 3;

  realtime period;
  realtime ideal_time;
  longint  ideal_edges;
  realtime last_good_edge;
  int      mode;
  realtime wrong_half_period;
  int unsigned random_state;
  event    ideal_edge;

  initial begin
    real ppm;
    if (!$value$plusargs("ref_ppm=%f", ppm))
      ppm = 0.0;
    period = 100.0 / (1.0 + ppm * 1.0e-6);
    ideal_time = 0.0;
    ideal_edges = 0;
    last_good_edge = -1.0;
    mode = GOOD;
    wrong_half_period = 50.0;
    random_state = ecp5_sim_hooks::instance_seed("reference_source");
    ref_clk = 1'b0;
  end

  // ideal grid and the good output
  initial begin
    #(period);
    forever begin
      ideal_time = $realtime;
      ideal_edges = ideal_edges + 1;
      -> ideal_edge;
      if (mode == GOOD) begin
        ref_clk = 1'b1;
        last_good_edge = ideal_time;
      end
      #(period / 2.0);
      if (mode == GOOD)
        ref_clk = 1'b0;
      #(ideal_time + period - $realtime);
    end
  end

  // chatter and wrong frequency
  initial forever begin
    wait (mode == CHATTER || mode == WRONG);
    if (mode == CHATTER) begin
      random_state = ecp5_sim_hooks::hash(random_state + 32'h6D2B79F5);
      #(1.0 + (random_state % 3900) / 100.0);
    end else
      #(wrong_half_period);
    if (mode == CHATTER || mode == WRONG)
      ref_clk = ~ref_clk;
  end

  // start of abs sample n, three samples per ideal period
  function automatic realtime sample_time(input longint n);
    return ideal_time + ((n - 3 * ideal_edges) * period) / 3.0;
  endfunction

  function automatic longint sample_now();
    return 3 * ideal_edges + longint'($floor(($realtime - ideal_time) * 3.0 / period));
  endfunction

  task automatic stop();
    mode = STOPPED;
    ref_clk = 1'b0;
  endtask

  task automatic chatter();
    mode = CHATTER;
  endtask

  task automatic restore();
    mode = GOOD;
    ref_clk = 1'b0;
  endtask

  // Frequencies within 0.1 % of 10 MHz are drift: the ideal grid follows
  // them and the reference stays good.
  task automatic frequency(input int khz);
    if (khz >= 9990 && khz <= 10010) begin
      period = 1.0e6 / khz;
      mode = GOOD;
    end else begin
      wrong_half_period = 0.5e6 / khz;
      mode = WRONG;
    end
  endtask

endmodule
