`timescale 1ns / 1ps
// Every cell check against its synthesized netlist, under the same random stimulus
module cells_tb;

  int cycles = 40000;

  // The two clocks and the input updates never share an instant, and the
  // outputs are sampled away from all of them.
  logic clock_a = 1'b0;
  logic clock_b = 1'b0;
  logic sample = 1'b0;
  logic [63:0] in_a = '0;
  logic [63:0] in_b = '0;
  event report;

  always #5 clock_a = !clock_a;

  initial begin
    #1.25;
    forever #3.5 clock_b = !clock_b;
  end

  initial begin
    #0.6;
    forever begin
      sample = 1'b1;
      #0.5 sample = 1'b0;
      #0.5;
    end
  end

  // stimulus
  // Half of the time the address bits 15..3 of both ports stay on one value
  // for 256 cycles, so that reads meet recent writes and the ports collide.
  logic        narrow = 1'b0;
  logic [12:0] window = '0;

  function automatic logic [63:0] stimulus();
    logic [63:0] value;
    case ($urandom_range(3))
      0: value = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      1: value = {$urandom, $urandom} | {$urandom, $urandom} | {$urandom, $urandom};
      default: value = {$urandom, $urandom};
    endcase
    value[63] = $urandom_range(15) == 0;
    if (narrow) value[15:3] = window;
    return value;
  endfunction

  always @(posedge clock_a) begin
    #2 in_a = stimulus();
  end

  always @(posedge clock_b) begin
    #1.5 in_b = stimulus();
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock_a);
      if (cycle % 256 == 0) begin
        narrow = $urandom_range(1);
        window = 13'($urandom);
      end
    end
    ->report;
    #1;
    $display("CELLS DONE %0d", cycles);
    $finish;
  end

  // one comparison block for every check
  `define CELLS_CHECK(name) \
    if (1) begin : check_``name \
      logic [71:0] rtl_out; \
      logic [71:0] netlist_out; \
      logic [71:0] last_out = '0; \
      int mismatches = 0; \
      int changes = 0; \
      name rtl (.clock_a, .clock_b, .in_a, .in_b, .out(rtl_out)); \
      name``_netlist netlist (.clock_a, .clock_b, .in_a, .in_b, .out(netlist_out)); \
      always @(posedge sample) begin \
        if (netlist_out !== rtl_out) begin \
          mismatches++; \
          if (mismatches <= 5) \
            $display("MISMATCH %s at %0t ns: rtl %h netlist %h", `"name`", $time, rtl_out, netlist_out); \
        end \
        if (rtl_out != last_out) changes++; \
        last_out = rtl_out; \
      end \
      always @(report) \
        $display("CHECK %s %s mismatches %0d changes %0d", `"name`", \
                 mismatches == 0 ? "PASS" : "FAIL", mismatches, changes); \
    end

  `include "cells_checks.svh"

endmodule
