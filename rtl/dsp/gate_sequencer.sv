// Gate sequencer. It accepts the start trigger, takes one descriptor per gate
// from the descriptor FIFO, counts each gate down and holds the frame in a
// wait entry until its trigger. It also owns the envelope ramp and the
// frame-lost flag.
//
// The sequence moves at the step (cycle 2), and what the next sample will be
// is planned in cycle 0 of the same sample, so the segment players have
// cycle 1 to prepare their loads. A trigger edge seen in sample m is
// registered at the end of sample m and planned for in sample m + 1, so the
// frame or the waiting gate starts at sample m + 2 (L_start = L_wait = 2).
// A start is accepted only while start_ready shows the pass armed on sram,
// its first descriptor at the FIFO reader and a segment at the cache reader
// of every tone that the first gate plays.
module gate_sequencer
  import amber_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    phase_valid,
  input  logic                    plan_tick,
  input  logic                    step,

  input  logic [3:0]              trigger_rise,
  input  logic                    armed_dsp,
  input  logic [TONES-1:0]        seg_valid,
  input  logic                    sram_ready_dsp,
  input  logic                    reference_loss,
  input  logic                    rearm,
  input  logic                    abort,
  input  logic                    tone_underrun,

  input  logic                    desc_valid,
  input  descriptor_t             desc_data,
  output logic                    desc_pop,

  output logic                    plan_begin,
  output logic                    plan_continue,
  output logic                    plan_frame,
  output logic [TONES-1:0][SEGMENT_COUNT_BITS-1:0] plan_count,
  output logic                    gate_closing,

  output logic                    frame_start,
  output logic                    gate_active,
  output logic                    sample_lost,
  output logic [17:0]             envelope,

  output logic                    playing,
  output logic                    waiting,
  output logic                    frame_lost,
  output logic                    ramp_active,
  output logic                    start_ready,

  output logic                    frame_started,
  output logic                    trigger_refused,
  output logic                    descriptor_underrun,
  output logic                    ramp_ended
);

  typedef enum logic [1:0] {
    IDLE,
    GATE,
    WAIT
  } state_t;

  state_t state;
  logic [GATE_DURATION_BITS-1:0] gate_left;
  logic gate_last;
  logic gate_is_last_entry;
  logic [1:0] wait_select;
  logic [TONES-1:0][SEGMENT_COUNT_BITS-1:0] gate_count;

  assign playing = state != IDLE;
  assign waiting = state == WAIT;

  // edges seen in the current sample
  logic [3:0] edge_held;
  logic [3:0] edge_seen;

  assign edge_seen = edge_held | trigger_rise;

  always_ff @(posedge clk) begin
    if (rst || !phase_valid || step) edge_held <= '0;
    else edge_held <= edge_seen;
  end

  // An edge on trigger 0 during a wait for trigger 0 belongs to the wait and
  // is not counted as a refused start.
  logic start_edge;
  logic wait_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_edge <= 1'b0;
      wait_edge <= 1'b0;
    end else if (step) begin
      start_edge <= edge_seen[0] && !(state == WAIT && wait_select == 2'd0);
      wait_edge <= state == WAIT && edge_seen[wait_select];
    end
  end

  // start readiness
  logic [TONES-1:0] tone_waiting;

  for (genvar t = 0; t < TONES; t++) begin : g_start
    assign tone_waiting[t] = desc_data.count[t] != '0 && desc_data.duration != '0 && !seg_valid[t];
  end

  always_ff @(posedge clk) begin
    if (rst) start_ready <= 1'b0;
    else start_ready <= armed_dsp && desc_valid && tone_waiting == '0;
  end

  // frame lost
  // The frame is lost from configuration and from every dsp reset until the
  // host re-arms. led[1] and the STATUS synchronizer read frame_lost before
  // the first dsp edge, so it starts set, and sample_lost with it.
  logic sram_lost;

  assign sram_lost = playing && !sram_ready_dsp;

  initial begin
    frame_lost = 1'b1;
    sample_lost = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) frame_lost <= 1'b1;
    else if (reference_loss || sram_lost) frame_lost <= 1'b1;
    else if (rearm) frame_lost <= 1'b0;
  end

  // lost flag of the sample
  // The datapath's status delay shifts on while dsp searches for its sample
  // phase, so a sample without a phase counts as lost. A loss first seen in
  // the step cycle starts the ramp at this step, so the lost flag must come
  // with it and not a sample later.
  always_ff @(posedge clk) begin
    if (rst || !phase_valid) sample_lost <= 1'b1;
    else if (step) sample_lost <= frame_lost || reference_loss || sram_lost;
  end

  // ramp causes seen in the current sample
  logic cause_held;
  logic cause;
  logic underrun_seen;

  always_ff @(posedge clk) begin
    if (rst || step) cause_held <= 1'b0;
    else if (abort || reference_loss || sram_lost) cause_held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) underrun_seen <= 1'b0;
    else if (step) underrun_seen <= tone_underrun || descriptor_underrun;
  end

  assign cause = cause_held || abort || reference_loss || sram_lost || underrun_seen;

  // plan of the next sample
  logic ramp_stop;
  logic [4:0] ramp_step;
  logic begin_next;
  logic continue_next;
  logic accept_next;
  logic pop_next;
  logic underrun_next;
  logic [TONES-1:0][SEGMENT_COUNT_BITS-1:0] count_next;

  assign ramp_stop = ramp_active && ramp_step == 5'd15 && state != IDLE;

  always_comb begin
    begin_next = 1'b0;
    continue_next = 1'b0;
    accept_next = 1'b0;
    pop_next = 1'b0;
    underrun_next = 1'b0;
    count_next = state == WAIT ? gate_count : desc_data.count;

    if (!ramp_stop) begin
      case (state)
        IDLE: begin
          accept_next = start_edge && start_ready && !frame_lost && sram_ready_dsp && desc_valid;
          begin_next = accept_next;
          pop_next = accept_next;
        end
        GATE: begin
          if (!gate_last) begin
            continue_next = 1'b1;
          end else if (!gate_is_last_entry) begin
            underrun_next = !desc_valid;
            pop_next = desc_valid;
            begin_next = desc_valid && !desc_data.wait_trigger;
          end
        end
        default: begin
          begin_next = wait_edge;
        end
      endcase
    end
  end

  logic accept_planned;
  logic pop_planned;
  logic underrun_planned;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_begin <= 1'b0;
      plan_continue <= 1'b0;
      plan_frame <= 1'b0;
      plan_count <= '0;
      gate_closing <= 1'b0;
      accept_planned <= 1'b0;
      pop_planned <= 1'b0;
      underrun_planned <= 1'b0;
    end else if (plan_tick) begin
      plan_begin <= begin_next;
      plan_continue <= continue_next;
      plan_frame <= accept_next;
      plan_count <= count_next;
      gate_closing <= state == GATE && gate_last;
      accept_planned <= accept_next;
      pop_planned <= pop_next;
      underrun_planned <= underrun_next;
    end
  end

  logic accept;

  assign accept = step && accept_planned;
  assign desc_pop = step && pop_planned;
  assign descriptor_underrun = step && underrun_planned;
  assign frame_started = accept;
  assign trigger_refused = step && start_edge && !accept_planned;

  // A sequence ended by the ramp leaves later gates in the caches and the
  // descriptor FIFO, so they are flushed and the next frame needs an arm.
  assign ramp_ended = step && ramp_stop;

  // sequence state
  logic [GATE_DURATION_BITS-1:0] begin_duration;

  assign begin_duration = desc_pop ? desc_data.duration : gate_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      gate_left <= '0;
      gate_last <= 1'b0;
      gate_is_last_entry <= 1'b0;
      wait_select <= '0;
      gate_count <= '0;
      frame_start <= 1'b0;
      gate_active <= 1'b0;
    end else if (step) begin
      // a descriptor taken at a wait keeps its duration in gate_left
      if (desc_pop) begin
        gate_is_last_entry <= desc_data.last;
        wait_select <= desc_data.trigger_select;
        gate_count <= desc_data.count;
      end

      frame_start <= plan_frame;

      if (plan_begin) begin
        state <= GATE;
        gate_left <= begin_duration - 1'b1;
        gate_last <= (begin_duration <= 1);
      end else if (plan_continue) begin
        gate_left <= gate_left - 1'b1;
        gate_last <= gate_left == 1;
      end else if (desc_pop) begin
        state <= WAIT;
        gate_left <= desc_data.duration;
      end else if (state != WAIT || ramp_stop) begin
        state <= IDLE;
      end

      gate_active <= plan_begin || plan_continue;
    end
  end

  // envelope ramp
  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_active <= 1'b0;
      ramp_step <= '0;
      envelope <= ENVELOPE_UNITY;
    end else if (step) begin
      if (cause && (!ramp_active || accept)) begin
        ramp_active <= 1'b1;
        ramp_step <= '0;
        envelope <= ENVELOPE_UNITY;
      end else if (accept) begin
        ramp_active <= 1'b0;
        ramp_step <= '0;
        envelope <= ENVELOPE_UNITY;
      end else if (ramp_active && ramp_step != 5'd16) begin
        ramp_step <= ramp_step + 1'b1;
        envelope <= {5'd15 - ramp_step, 13'd0};
      end
    end
  end

endmodule
