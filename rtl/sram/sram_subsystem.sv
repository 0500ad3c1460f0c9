// SRAM subsystem: command FIFO from ctl, sram core, caches and descriptor
// FIFO to dsp, and the SRAM pins
module sram_subsystem
  import amber_pkg::*;
(
  input  logic                                ctl_clk,
  input  logic                                ctl_rst,
  input  logic                                post_valid,
  input  logic [15:0]                         post_addr,
  input  logic [31:0]                         post_data,
  output logic                                post_room,
  output logic                                post_refused,
  output logic                                post_empty,

  input  logic                                sram_clk,
  input  logic                                sram_rd_clk,
  input  logic                                sram_rst_req,
  output logic                                sram_in_reset,

  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic [15:0]                         reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic                                reg_ack,
  output logic [31:0]                         reg_rdata,
  output logic                                reg_error,

  input  logic                                dsp_clk,
  input  logic                                dsp_rst,
  output logic [TONES-1:0]                    seg_valid,
  output logic [TONES-1:0][SEGMENT_BITS-1:0]  seg_data,
  input  logic [TONES-1:0]                    seg_pop,
  output logic                                desc_valid,
  output descriptor_t                         desc_data,
  input  logic                                desc_pop,
  input  logic                                desc_flush,
  output logic                                armed_dsp,
  output logic                                sram_ready_dsp,
  input  logic                                playing_dsp,

  output logic                                sram_clk_out,
  output logic [19:0]                         sram_a,
  output logic                                sram_ce_n,
  output logic                                sram_we_n,
  output logic                                sram_adv_ld_n,
  output logic                                sram_oe_n,
  output logic [3:0]                          sram_bw_n,
  output logic                                sram_cke_n,
  output logic                                sram_zz,
  inout  wire  [35:0]                         sram_dq
);

  logic rst;
  logic command_valid;
  logic [15:0] command_addr;
  logic [31:0] command_data;
  logic command_pop;
  logic playing;
  logic armed;
  logic cache_reset;
  logic cache_flush;
  logic desc_ready;
  logic [DESCRIPTOR_BITS:0] desc_fill;
  /* verilator lint_off UNUSEDSIGNAL */
  logic desc_run;
  /* verilator lint_on UNUSEDSIGNAL */
  logic desc_reader_flush;
  logic desc_push;
  descriptor_t desc_push_data;
  logic [TONES-1:0] cache_run;
  logic [TONES-1:0][4:0] cache_count;
  logic [TONES-1:0] cache_reader_flush;
  logic [TONES-1:0] cache_write;
  logic [35:0] cache_word;
  logic sram_command_valid;
  logic sram_command_write;
  logic [19:0] sram_command_addr;
  logic sram_write_enable;
  logic [35:0] sram_write_data;
  logic [35:0] sram_read_data;

  assign sram_in_reset = rst;

  command_fifo u_command_fifo (
    .ctl_clk(ctl_clk),
    .ctl_rst(ctl_rst),
    .post_valid(post_valid),
    .post_addr(post_addr),
    .post_data(post_data),
    .post_room(post_room),
    .post_refused(post_refused),
    .post_empty(post_empty),
    .sram_clk(sram_clk),
    .sram_rst(rst),
    .command_valid(command_valid),
    .command_addr(command_addr),
    .command_data(command_data),
    .command_pop(command_pop)
  );

  // level crossings
  // The sram side sees the frame playing until a flush asked for by dsp has
  // been taken, so an arm between the two is refused and never lost.
  logic desc_flushing;
  logic playing_held;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) playing_held <= 1'b0;
    else playing_held <= playing_dsp || desc_flushing;
  end

  sync_bit u_playing (.clk(sram_clk), .rst(rst), .d(playing_held), .q(playing));
  sync_bit u_armed (.clk(dsp_clk), .rst(dsp_rst), .d(armed), .q(armed_dsp));
  // The ready flag is a flop of sram, so the synchronizer follows no logic.
  // It takes the reset through a send and a landing stage of its own, so it
  // falls on the edge at which the caches raise their flush requests.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic ready_reset_send = 1'b1;
  (* keep *) logic ready_reset_landed = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic ready;

  (* keep *)
  always_ff @(posedge sram_clk) begin
    ready_reset_send <= rst;
    ready_reset_landed <= ready_reset_send;
  end

  always_ff @(posedge sram_clk) ready <= !ready_reset_landed;

  sync_bit u_ready (.clk(dsp_clk), .rst(dsp_rst), .d(ready), .q(sram_ready_dsp));

  sram_core u_core (
    .clk(sram_clk),
    .rst_req(sram_rst_req),
    .in_reset(rst),
    .command_valid(command_valid),
    .command_addr(command_addr),
    .command_data(command_data),
    .command_pop(command_pop),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .playing(playing),
    .armed(armed),
    .desc_ready(desc_ready),
    .desc_fill(desc_fill),
    .desc_push(desc_push),
    .desc_data(desc_push_data),
    .cache_run(cache_run),
    .cache_count(cache_count),
    .cache_reader_flush(cache_reader_flush),
    .desc_reader_flush(desc_reader_flush),
    .cache_reset(cache_reset),
    .cache_flush(cache_flush),
    .cache_write(cache_write),
    .cache_word(cache_word),
    .sram_command_valid(sram_command_valid),
    .sram_command_write(sram_command_write),
    .sram_command_addr(sram_command_addr),
    .sram_write_enable(sram_write_enable),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_cache
    segment_cache u_cache (
      .sram_clk(sram_clk),
      .sram_rst(cache_reset),
      .flush(cache_flush),
      .word_valid(cache_write[t]),
      .word_data(cache_word),
      .run(cache_run[t]),
      .count(cache_count[t]),
      .reader_flush(cache_reader_flush[t]),
      .dsp_clk(dsp_clk),
      .dsp_rst(dsp_rst),
      .seg_valid(seg_valid[t]),
      .seg_data(seg_data[t]),
      .seg_pop(seg_pop[t])
    );
  end

  descriptor_fifo u_descriptors (
    .sram_clk(sram_clk),
    .sram_rst(cache_reset),
    .flush(cache_flush),
    .push(desc_push),
    .push_data(desc_push_data),
    .ready(desc_ready),
    .fill(desc_fill),
    .run(desc_run),
    .reader_flush(desc_reader_flush),
    .dsp_clk(dsp_clk),
    .dsp_rst(dsp_rst),
    .desc_flush(desc_flush),
    .desc_flushing(desc_flushing),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop)
  );

  sram_io u_io (
    .clk(sram_clk),
    .rd_clk(sram_rd_clk),
    .rst(rst),
    .command_valid(sram_command_valid),
    .command_write(sram_command_write),
    .command_addr(sram_command_addr),
    .write_enable(sram_write_enable),
    .write_data(sram_write_data),
    .read_data(sram_read_data),
    .sram_clk_out(sram_clk_out),
    .sram_a(sram_a),
    .sram_ce_n(sram_ce_n),
    .sram_we_n(sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n),
    .sram_cke_n(sram_cke_n),
    .sram_zz(sram_zz),
    .sram_dq(sram_dq)
  );

endmodule
