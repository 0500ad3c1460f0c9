// Gate descriptors from the prefetcher to the gate sequencer
module descriptor_fifo
  import amber_pkg::*;
(
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic        flush,
  input  logic        push,
  input  descriptor_t push_data,
  output logic        ready,
  output logic [DESCRIPTOR_BITS:0] fill,
  output logic        run,
  output logic        reader_flush,

  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        desc_flush,
  output logic        desc_flushing,
  output logic        desc_valid,
  output descriptor_t desc_data,
  input  logic        desc_pop
);


  // The reset and the flush land here on the same edge as at the caches. The
  // push is not delayed, because it follows a restart by at least ten cycles.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic reset_landed = 1'b1;
  /* verilator lint_on PROCASSINIT */
  (* keep *) logic flush_landed;

  (* keep *)
  always_ff @(posedge sram_clk) begin
    reset_landed <= sram_rst;
    flush_landed <= flush;
  end

  async_fifo #(
    .WIDTH($bits(descriptor_t)),
    .DEPTH_BITS(DESCRIPTOR_BITS),
    .WORDS(1),
    .BLOCK_RAM(1'b1)
  ) u_fifo (
    .wr_clk(sram_clk),
    .wr_rst(reset_landed),
    .wr_flush(flush_landed),
    .wr_valid(push),
    .wr_data(push_data),
    .wr_ready(ready),
    .wr_run(run),
    .wr_count(fill),
    .wr_reader_flush(reader_flush),
    .rd_clk(dsp_clk),
    .rd_rst(dsp_rst),
    .rd_flush(desc_flush),
    .rd_flushing(desc_flushing),
    .rd_valid(desc_valid),
    .rd_data(desc_data),
    .rd_pop(desc_pop)
  );

endmodule
