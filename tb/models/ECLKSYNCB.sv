`timescale 1ns / 1ps
// Edge clock synchronizer: STOP is sampled while ECLKI is low, so the output
// never has a short pulse.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg stopped;

  always @(negedge ECLKI)
    stopped <= STOP;

  initial begin
    stopped = 1'b1;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
