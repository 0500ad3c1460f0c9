`timescale 1ns / 1ps
// Edge clock synchronizer: STOP is sampled while ECLKI is low, so the output
// never has a short pulse. +eclk_delay_ns delays the output, as a test hook
// for a delay of the edge and link clock paths against the other outputs of
// the PLL.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg      stopped;
  reg      delayed;
  realtime delay_ns;
  realtime change_time [$];
  bit      change_value [$];

  always @(negedge ECLKI)
    stopped <= STOP;

  initial begin
    stopped = 1'b1;
    delayed = 1'b0;
    if (!$value$plusargs("eclk_delay_ns=%f", delay_ns))
      delay_ns = 0.0;
  end

  // Delayed copy
  // Each change is queued with its time, because Verilator takes the value of
  // an intra-assignment delay at the end of the delay, not at its start.
  always @(ECLKI or stopped)
    if (delay_ns > 0.0) begin
      change_time.push_back($realtime + delay_ns);
      change_value.push_back(ECLKI & ~stopped);
    end

  /* verilator lint_off ZERODLY */
  always begin
    wait (change_time.size() > 0);
    if (change_time[0] > $realtime)
      #(change_time[0] - $realtime);
    delayed = change_value.pop_front();
    change_time.delete(0);
  end
  /* verilator lint_on ZERODLY */

  assign ECLKO = delay_ns > 0.0 ? delayed : ECLKI & ~stopped;

endmodule
