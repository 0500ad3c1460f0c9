`timescale 1ns / 1ps
// Tag-order rule of one framer: after an unexpected tag the lanes carry zero
// words with the lost flag until two consecutive tags are in order, and data
// resume with the second of them. When dsp writes again after its stale slots
// the first new tag is no error, wherever it falls in the stale cycle.
module link_framer_tb;
  import amber_pkg::*;

  logic link_clk = 1'b0;
  logic eclk = 1'b0;
  logic rst = 1'b1;
  logic [2:0] cycle = 3'd0;
  logic phase_valid = 1'b0;
  logic read_valid = 1'b0;
  logic [7:0] read_tag = '0;
  sample_status_t read_status = '0;
  logic [1:0][15:0] read_i = '0;
  logic [1:0][15:0] read_q = '0;
  logic [4:0] lane_q;
  logic tag_misaligned, tag_error;

  always #3.333 link_clk = ~link_clk;
  always #1.667 eclk = ~eclk;

  link_framer dut (
    .link_clk,
    .rst,
    .eclk,
    .serializer_reset(rst),
    .cycle,
    .phase_valid,
    .read_valid,
    .read_tag,
    .read_status,
    .read_i,
    .read_q,
    .lane_q,
    .tag_misaligned,
    .tag_error
  );

  int errors = 0;
  int checked = 0;
  int tag_errors = 0;

  always @(posedge link_clk)
    if (tag_error) tag_errors++;

  // one sample: the ring output arrives in cycle 3, the words are loaded at
  // the end of cycle 4
  task automatic sample(input logic [7:0] tag, input logic expect_data);
    logic [19:0] word;
    for (int c = 0; c < 5; c++) begin
      @(negedge link_clk);
      cycle = 3'(c);
      read_valid = (c == 3);
      read_tag = tag;
      read_i[0] = 16'h1000 + 16'(tag);
      read_q[0] = 16'h2000 + 16'(tag);
      read_i[1] = 16'h3000 + 16'(tag);
      read_q[1] = 16'h4000 + 16'(tag);
      read_status = '{lost: 1'b0, gate_active: 1'b1, frame_start: 1'b0};
    end
    @(posedge link_clk);
    #0.1;
    word = dut.lane_word[0];
    checked++;
    if (expect_data && word[15:0] != 16'h1000 + 16'(tag)) begin
      $display("tag %0d: expected data, lane 0 word %05h", tag, word);
      errors++;
    end
    if (!expect_data && (word[15:0] != 16'h0 || !word[LANE_LOST])) begin
      $display("tag %0d: expected a zero word, lane 0 word %05h", tag, word);
      errors++;
    end
    if (^word) begin
      $display("tag %0d: parity error in %05h", tag, word);
      errors++;
    end
  endtask

  initial begin
    repeat (10) @(posedge link_clk);
    rst = 1'b0;
    phase_valid = 1'b1;
    repeat (3) @(posedge link_clk);

    // start-up: the ring may be stale, so data resume on the third in-order tag
    sample(8'd10, 1'b0);
    sample(8'd11, 1'b0);
    sample(8'd12, 1'b0);
    sample(8'd13, 1'b1);

    // a jump, then recovery on the second in-order tag
    sample(8'd50, 1'b0);
    sample(8'd51, 1'b0);
    sample(8'd52, 1'b1);
    sample(8'd53, 1'b1);

    // a repeated tag
    sample(8'd53, 1'b0);
    sample(8'd54, 1'b0);
    sample(8'd55, 1'b1);

    // dsp stops writing: its three slots come round again and never resume
    sample(8'd56, 1'b1);
    sample(8'd54, 1'b0);
    sample(8'd55, 1'b0);
    sample(8'd56, 1'b0);
    sample(8'd54, 1'b0);
    sample(8'd55, 1'b0);
    sample(8'd56, 1'b0);

    // dsp writes again in place of the stale slot, then the tag count wraps
    sample(8'd254, 1'b0);
    sample(8'd255, 1'b0);
    sample(8'd0, 1'b1);
    sample(8'd1, 1'b1);

    // stopped again, and written again after a stale slot
    sample(8'd2, 1'b1);
    sample(8'd0, 1'b0);
    sample(8'd1, 1'b0);
    sample(8'd2, 1'b0);
    sample(8'd0, 1'b0);
    sample(8'd100, 1'b0);
    sample(8'd101, 1'b0);
    sample(8'd102, 1'b1);

    // stopped again, and written again after one in-order stale slot
    sample(8'd103, 1'b1);
    sample(8'd101, 1'b0);
    sample(8'd102, 1'b0);
    sample(8'd200, 1'b0);
    sample(8'd201, 1'b0);
    sample(8'd202, 1'b1);

    // a jump while data are sent still counts after all that
    sample(8'd203, 1'b1);
    sample(8'd150, 1'b0);
    sample(8'd151, 1'b0);
    sample(8'd152, 1'b1);

    // the two jumps and the repeat count, the start-up, the stale slots and
    // the three restarts of dsp do not
    if (tag_errors != 3) begin
      $display("%0d tag errors counted, expected 3", tag_errors);
      errors++;
    end

    if (errors == 0 && checked == 40) $display("UNIT PASS link_framer_tb, %0d samples", checked);
    else $display("UNIT FAIL link_framer_tb, %0d errors in %0d samples", errors, checked);
    $finish;
  end

endmodule
