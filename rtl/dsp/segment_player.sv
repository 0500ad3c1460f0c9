// Segment player of one tone. At each step it decides what the tone does in
// the next sample: load the next segment from the cache, keep playing, or
// hold zero. Segments play back to back from the gate's first sample, and a
// tone only takes segment j while j is below its count and the gate goes on,
// which is the prefetcher's rule too. A cache found empty when a segment is
// due is an underrun, and the tone then holds zero to the end of the frame.
//
// The load is prepared in cycle 1 from the sequencer's plan and taken in
// cycle 2 if the cache shows a segment. seg_pop is asserted in cycle 2, and
// the cache must show the next segment by cycle 2 of the following sample.
module segment_player
  import amber_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          prepare,
  input  logic                          step,

  input  logic                          plan_begin,
  input  logic                          plan_continue,
  input  logic                          plan_frame,
  input  logic [SEGMENT_COUNT_BITS-1:0] plan_count,
  input  logic                          gate_closing,

  input  logic                          seg_valid,
  input  logic [SEGMENT_BITS-1:0]       seg_data,
  output logic                          seg_pop,

  output logic                          seg_load,
  output logic [SEGMENT_BITS-1:0]       seg_words,
  output logic                          amp_zero,

  output logic                          underrun,
  output logic                          cut,
  output logic                          segment_error
);

  logic active;
  logic zero_code;
  logic [10:0] seg_left;
  logic seg_last;
  logic [SEGMENT_COUNT_BITS-1:0] remaining;
  logic starved;

  // segment word 0
  logic [3:0] flags;
  logic [10:0] duration;
  logic [10:0] duration_played;
  logic bad_code;

  assign flags = seg_data[35:32];
  assign duration = seg_data[31:21];
  assign bad_code = flags > 4'd2;
  assign duration_played = (duration < 11'(SEGMENT_DURATION_MIN)) ? 11'(SEGMENT_DURATION_MIN) : duration;

  // load decision
  logic want;
  logic take;

  always_ff @(posedge clk) begin
    if (rst) want <= 1'b0;
    else if (prepare) begin
      if (plan_begin) want <= (plan_frame || !starved) && plan_count != '0;
      else if (plan_continue) want <= active && seg_last && remaining != '0;
      else want <= 1'b0;
    end
  end

  assign take = step && want && seg_valid;
  assign seg_pop = take;
  assign underrun = step && want && !seg_valid;
  assign cut = step && gate_closing && active && !seg_last;
  assign segment_error = take && (bad_code || duration < 11'(SEGMENT_DURATION_MIN)
                                  || duration > 11'(SEGMENT_DURATION_MAX));

  always_ff @(posedge clk) begin
    if (take) seg_words <= seg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      zero_code <= 1'b0;
      seg_left <= '0;
      seg_last <= 1'b0;
      remaining <= '0;
      starved <= 1'b0;
      seg_load <= 1'b0;
      amp_zero <= 1'b1;
    end else if (step) begin
      seg_load <= take;

      if (take) begin
        active <= 1'b1;
        zero_code <= bad_code;
        seg_left <= duration_played - 1'b1;
        seg_last <= 1'b0;
        remaining <= (plan_begin ? plan_count : remaining) - 1'b1;
        amp_zero <= bad_code;
      end else if (plan_continue && active && !seg_last) begin
        seg_left <= seg_left - 1'b1;
        seg_last <= seg_left == 11'd1;
        amp_zero <= zero_code;
      end else begin
        active <= 1'b0;
        amp_zero <= 1'b1;
      end

      if (underrun) starved <= 1'b1;
      else if (plan_frame) starved <= 1'b0;
    end
  end

endmodule
