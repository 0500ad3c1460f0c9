// Segment cache of one tone: 16 segments of four words in one block RAM,
// with its own landing and return registers on sram
module segment_cache
  import amber_pkg::*;
(
  input  logic                    sram_clk,
  input  logic                    sram_rst,
  input  logic                    flush,
  input  logic                    word_valid,
  input  logic [35:0]             word_data,
  output logic                    run,
  output logic [4:0]              count,
  output logic                    reader_flush,

  input  logic                    dsp_clk,
  input  logic                    dsp_rst,
  output logic                    seg_valid,
  output logic [SEGMENT_BITS-1:0] seg_data,
  input  logic                    seg_pop
);

  // landing stage
  // Every cache lands the same sent nets, so the registers are kept, or
  // synthesis would merge the sixteen copies into one far from most caches.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic reset_landed = 1'b1;
  /* verilator lint_on PROCASSINIT */
  (* keep *) logic flush_landed;
  (* keep *) logic word_valid_landed;
  (* keep *) logic [35:0] word_data_landed;

  (* keep *)
  always_ff @(posedge sram_clk) begin
    reset_landed <= sram_rst;
    flush_landed <= flush;
    word_valid_landed <= word_valid;
    word_data_landed <= word_data;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic ready;
  logic flushing;
  /* verilator lint_on UNUSEDSIGNAL */
  logic fifo_run;
  logic [4:0] fifo_count;
  logic fifo_reader_flush;

  async_fifo #(
    .WIDTH(36),
    .DEPTH_BITS($clog2(CACHE_SEGMENTS)),
    .WORDS(4),
    .BLOCK_RAM(1'b1)
  ) u_fifo (
    .wr_clk(sram_clk),
    .wr_rst(reset_landed),
    .wr_flush(flush_landed),
    .wr_valid(word_valid_landed),
    .wr_data(word_data_landed),
    .wr_ready(ready),
    .wr_run(fifo_run),
    .wr_count(fifo_count),
    .wr_reader_flush(fifo_reader_flush),
    .rd_clk(dsp_clk),
    .rd_rst(dsp_rst),
    .rd_flush(1'b0),
    .rd_flushing(flushing),
    .rd_valid(seg_valid),
    .rd_data(seg_data),
    .rd_pop(seg_pop)
  );

  // return stage
  always_ff @(posedge sram_clk) begin
    run <= fifo_run;
    count <= fifo_count;
    reader_flush <= fifo_reader_flush;
  end

endmodule
