// dsp domain core. The gate sequencer and sixteen segment players turn the
// descriptors and cached segments into per-sample controls for the datapath,
// whose conditioned outputs go to the link rings and the capture buffers.
//
// Everything is stepped once per sample in cycle 2. A trigger edge seen in
// sample m starts the frame, or a waiting gate, at sample m + 2: frame_start
// and the first seg_load reach dsp_datapath registered at the end of sample
// m + 1. The rings take the datapath outputs in cycle 2 of every sample once
// the sample phase is valid.
module dsp_core
  import amber_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_early,
  input  logic [1:0]                            cycle,
  input  logic [1:0]                            slot,
  input  logic [7:0]                            tag,
  input  logic                                  phase_valid,

  input  logic [3:0]                            trigger_pin,

  input  logic [TONES-1:0]                      seg_valid,
  input  logic [TONES-1:0][SEGMENT_BITS-1:0]    seg_data,
  output logic [TONES-1:0]                      seg_pop,
  input  logic                                  desc_valid,
  input  descriptor_t                           desc_data,
  output logic                                  desc_pop,
  output logic                                  desc_flush,
  input  logic                                  armed_dsp,
  input  logic                                  sram_ready_dsp,
  output logic                                  playing_dsp,

  input  logic                                  reference_loss,
  input  logic                                  rearm,
  output logic                                  frame_lost,
  output logic                                  armed,
  output logic                                  playing,
  output logic                                  waiting,
  output logic                                  error_summary,

  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_error,

  input  logic                                  cap_clk,
  input  logic                                  cap_rst,
  input  logic                                  cap_req,
  input  logic [13:0]                           cap_addr,
  output logic                                  cap_ack,
  output logic [31:0]                           cap_rdata,

  output logic                                  ring_we,
  output logic [1:0]                            ring_slot,
  output logic [7:0]                            ring_tag,
  output sample_status_t                        ring_status,
  output logic [IONS-1:0][SAMPLE_BITS-1:0]      ring_i,
  output logic [IONS-1:0][SAMPLE_BITS-1:0]      ring_q
);

  // local reset copies
  // As one net reaching most flops of the domain, the dsp reset stalled the
  // router. Each unit and each tone therefore resets from its own register
  // of rst_early, which equals the dsp reset in every cycle from
  // configuration on. The blocks are marked keep so that synthesis does not
  // merge the copies back into one net.
  logic core_rst;
  logic sequencer_rst;
  logic capture_rst;
  logic regs_rst;

  initial begin
    core_rst = 1'b1;
    sequencer_rst = 1'b1;
    capture_rst = 1'b1;
    regs_rst = 1'b1;
  end

  (* keep *) always_ff @(posedge clk) core_rst <= rst_early;
  (* keep *) always_ff @(posedge clk) sequencer_rst <= rst_early;
  (* keep *) always_ff @(posedge clk) capture_rst <= rst_early;
  (* keep *) always_ff @(posedge clk) regs_rst <= rst_early;

  // sample phases: plan in cycle 0, prepare loads in cycle 1, step in cycle 2
  // The flags are decoded a cycle ahead into registers of their own, because
  // a decode of the finder's counter fanned out across the core set the dsp
  // critical path on some placements.
  (* keep *) logic plan_tick;
  (* keep *) logic prepare_tick;
  (* keep *) logic step;

  always_ff @(posedge clk) begin
    plan_tick <= phase_valid && cycle == 2'd2;
    prepare_tick <= phase_valid && cycle == 2'd0;
    step <= phase_valid && cycle == 2'd1 && !core_rst;
  end

  // triggers
  logic [3:0] trigger_rise;

  trigger_input #(.WIDTH(4)) u_trigger (
    .clk(clk),
    .pin(trigger_pin),
    .rise(trigger_rise)
  );

  // sequencer
  logic abort;
  logic plan_begin;
  logic plan_continue;
  logic plan_frame;
  logic [TONES-1:0][SEGMENT_COUNT_BITS-1:0] plan_count;
  logic gate_closing;
  logic frame_start;
  logic gate_active;
  logic sample_lost;
  logic [17:0] envelope;
  logic ramp_active;
  logic frame_started;
  logic trigger_refused;
  logic descriptor_underrun;
  logic [TONES-1:0] underrun;
  logic [TONES-1:0] cut;
  logic [TONES-1:0] segment_error;

  logic start_ready;

  assign armed = start_ready;

  gate_sequencer u_sequencer (
    .clk(clk),
    .rst(sequencer_rst),
    .phase_valid(phase_valid),
    .plan_tick(plan_tick),
    .step(step),
    .trigger_rise(trigger_rise),
    .armed_dsp(armed_dsp),
    .seg_valid(seg_valid),
    .sram_ready_dsp(sram_ready_dsp),
    .reference_loss(reference_loss),
    .rearm(rearm),
    .abort(abort),
    .tone_underrun(|underrun),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .plan_begin(plan_begin),
    .plan_continue(plan_continue),
    .plan_frame(plan_frame),
    .plan_count(plan_count),
    .gate_closing(gate_closing),
    .frame_start(frame_start),
    .gate_active(gate_active),
    .sample_lost(sample_lost),
    .envelope(envelope),
    .playing(playing),
    .waiting(waiting),
    .frame_lost(frame_lost),
    .ramp_active(ramp_active),
    .start_ready(start_ready),
    .frame_started(frame_started),
    .trigger_refused(trigger_refused),
    .descriptor_underrun(descriptor_underrun),
    .ramp_ended(desc_flush)
  );

  // registered, because sram and ctl synchronize it
  always_ff @(posedge clk) begin
    if (core_rst) playing_dsp <= 1'b0;
    else playing_dsp <= playing;
  end

  // segment players
  logic [TONES-1:0] seg_load;
  logic [TONES-1:0][SEGMENT_BITS-1:0] seg_words;
  logic [TONES-1:0] amp_zero;
  logic [TONES-1:0] tone_underrun;

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic player_rst;

    initial player_rst = 1'b1;

    (* keep *) always_ff @(posedge clk) player_rst <= rst_early;

    segment_player u_player (
      .clk(clk),
      .rst(player_rst),
      .prepare(prepare_tick),
      .step(step),
      .plan_begin(plan_begin),
      .plan_continue(plan_continue),
      .plan_frame(plan_frame),
      .plan_count(plan_count[t]),
      .gate_closing(gate_closing),
      .seg_valid(seg_valid[t]),
      .seg_data(seg_data[t]),
      .seg_pop(seg_pop[t]),
      .seg_load(seg_load[t]),
      .seg_words(seg_words[t]),
      .amp_zero(amp_zero[t]),
      .underrun(tone_underrun[t]),
      .cut(cut[t]),
      .segment_error(segment_error[t])
    );
  end

  // A missing descriptor leaves every tone without its next gate, so it is
  // reported as an underrun of all sixteen.
  assign underrun = tone_underrun | {TONES{descriptor_underrun}};

  // datapath
  sample_status_t status_in;
  sample_status_t status_out;
  logic [IONS-1:0][SAMPLE_BITS-1:0] out_i;
  logic [IONS-1:0][SAMPLE_BITS-1:0] out_q;
  logic datapath_req;
  logic datapath_ack;
  logic [31:0] datapath_rdata;
  logic datapath_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] frame_time;
  logic updates_discarded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign status_in.lost = sample_lost;
  assign status_in.gate_active = gate_active;
  assign status_in.frame_start = frame_start;

  dsp_datapath u_datapath (
    .clk(clk),
    .rst_early(rst_early),
    .cycle(cycle),
    .frame_start(frame_start),
    .seg_load(seg_load),
    .seg_words(seg_words),
    .amp_zero(amp_zero),
    .envelope(envelope),
    .status_in(status_in),
    .armed(start_ready),
    .playing(playing),
    .reg_req(datapath_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(datapath_ack),
    .reg_rdata(datapath_rdata),
    .reg_error(datapath_error),
    .out_i(out_i),
    .out_q(out_q),
    .status_out(status_out),
    .frame_time(frame_time),
    .updates_discarded(updates_discarded)
  );

  // rings
  assign ring_we = step;
  assign ring_slot = slot;
  assign ring_tag = tag;
  assign ring_status = status_out;
  assign ring_i = out_i;
  assign ring_q = out_q;

  // capture
  logic capture_now;
  logic capture_at_frame;
  logic capture_busy;
  logic capture_done;

  capture_buffer u_capture (
    .clk(clk),
    .rst(capture_rst),
    .step(step),
    .start_now(capture_now),
    .start_at_frame(capture_at_frame),
    .frame_start(status_out.frame_start),
    .sample_i(out_i),
    .sample_q(out_q),
    .busy(capture_busy),
    .done(capture_done),
    .cap_clk(cap_clk),
    .cap_rst(cap_rst),
    .cap_req(cap_req),
    .cap_addr(cap_addr),
    .cap_ack(cap_ack),
    .cap_rdata(cap_rdata)
  );

  // registers
  dsp_regs u_regs (
    .clk(clk),
    .rst(regs_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .datapath_req(datapath_req),
    .datapath_ack(datapath_ack),
    .datapath_rdata(datapath_rdata),
    .datapath_error(datapath_error),
    .armed(start_ready),
    .playing(playing),
    .waiting(waiting),
    .frame_lost(frame_lost),
    .ramp_active(ramp_active),
    .cut(cut),
    .segment_error(segment_error),
    .underrun(underrun),
    .frame_started(frame_started),
    .trigger_refused(trigger_refused),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .abort(abort),
    .capture_now(capture_now),
    .capture_at_frame(capture_at_frame),
    .error_summary(error_summary)
  );

endmodule
