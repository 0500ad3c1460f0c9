`timescale 1ns / 1ps
// State shared between the testbench and the link receivers
package tb_pkg;

  localparam int MAX_SAMPLES = 1 << 16;
  localparam int LANES = 16;

  // received lane words, indexed by frame sample from the first frame start
  bit          collect;
  realtime     sample_ns = 100.0 / 3.0;
  bit   [19:0] lane_word [LANES][MAX_SAMPLES];
  bit          lane_valid [LANES][MAX_SAMPLES];
  realtime     word_time [4][MAX_SAMPLES];
  realtime     start_time [4];
  bit          start_seen [4];
  int          received [4];
  int          parity_errors [4];
  int          clock_errors [4];
  int          status_mismatches [4];
  int          overflows [4];

  // words with data or the gate-active flag before the first frame start
  int          early_words [4];

  // every word with the lost flag clear on some lane, from power-up on
  realtime     lost_clear_time [4][$];
  bit   [19:0] lost_clear_word [4][$];

endpackage
