`timescale 1ns / 1ps
// Test hooks and random source shared by the ECP5 primitive models
package ecp5_sim_hooks;

  // forced CLKDIVF start phase (0 or 1), -1 for random
  int divider_phase = -1;

  // each increment makes the PLL with CLKOS3 feedback drop one CLKOP cycle
  int epoch_slip = 0;

  function automatic int unsigned hash(input int unsigned value);
    int unsigned x;
    x = value ^ 32'h9E3779B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned hash_string(input string text);
    int unsigned x;
    x = 32'h811C9DC5;
    for (int k = 0; k < text.len(); k++)
      x = (x ^ int'(text[k])) * 32'h01000193;
    return x;
  endfunction

  // per-instance seed from +seed and the instance path
  function automatic int unsigned instance_seed(input string path);
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return hash(seed ^ hash_string(path));
  endfunction

endpackage
