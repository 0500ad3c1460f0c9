`timescale 1ns / 1ps
// Tag-order rule of one framer, fed the tags that the link side reads from the ring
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
  int expected_errors = 0;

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
      $display("tag 0x%02x: expected data, lane 0 word %05h", tag, word);
      errors++;
    end
    if (!expect_data && (word[15:0] != 16'h0 || !word[LANE_LOST])) begin
      $display("tag 0x%02x: expected a zero word, lane 0 word %05h", tag, word);
      errors++;
    end
    if (^word) begin
      $display("tag 0x%02x: parity error in %05h", tag, word);
      errors++;
    end
  endtask

  // three slots read in turn, every one a zero word
  task automatic stale_rounds(input logic [7:0] first, input logic [7:0] second, input logic [7:0] third,
                              input int rounds);
    repeat (rounds) begin
      sample(first, 1'b0);
      sample(second, 1'b0);
      sample(third, 1'b0);
    end
  endtask

  // tag errors counted so far against those the rule allows
  task automatic check_errors(input string what);
    if (tag_errors != expected_errors) begin
      $display("%s: %0d tag errors counted so far, expected %0d", what, tag_errors, expected_errors);
      errors++;
      expected_errors = tag_errors;
    end
  endtask

  initial begin
    repeat (10) @(posedge link_clk);
    rst = 1'b0;
    phase_valid = 1'b1;
    repeat (3) @(posedge link_clk);

    // start-up with flops and memories at random: 0x4A, 0x4B, 0x4B in turn
    stale_rounds(8'h4A, 8'h4B, 8'h4B, 8);
    check_errors("start-up ring 0x4A, 0x4B, 0x4B");

    // dsp writes its first samples, data resume on the third in-order tag
    sample(8'h9A, 1'b0);
    sample(8'h9B, 1'b0);
    sample(8'h9C, 1'b0);
    sample(8'h9D, 1'b1);
    sample(8'h9E, 1'b1);
    sample(8'h9F, 1'b1);
    check_errors("first samples after start-up");

    // dsp held: its last three samples come round
    stale_rounds(8'h9D, 8'h9E, 8'h9F, 3);
    check_errors("stale slots 0x9D, 0x9E, 0x9F");

    // two samples between two resets, slot 0 keeps 0x9F
    stale_rounds(8'h18, 8'h19, 8'h9F, 20);
    check_errors("two-sample ring 0x9F, 0x18, 0x19");

    // dsp writes again after the old slot
    sample(8'h40, 1'b0);
    sample(8'h41, 1'b0);
    sample(8'h42, 1'b0);
    sample(8'h43, 1'b1);
    sample(8'h44, 1'b1);
    check_errors("dsp writing again after the two-sample ring");

    // held again, then one sample in place of 0x42, beside two old slots
    stale_rounds(8'h42, 8'h43, 8'h44, 2);
    stale_rounds(8'h60, 8'h43, 8'h44, 20);
    check_errors("one-sample ring 0x60, 0x43, 0x44");

    // dsp writes again right after the new slot
    sample(8'h70, 1'b0);
    sample(8'h71, 1'b0);
    sample(8'h72, 1'b0);
    sample(8'h73, 1'b1);
    sample(8'h74, 1'b1);
    check_errors("dsp writing again after the one-sample ring");

    // Held, then two samples that follow the old slot in order, so two of
    // every three tags are in order. The third never comes, and dsp's next
    // tag 0x1A is the third in-order tag, so data resume with it.
    stale_rounds(8'h72, 8'h73, 8'h74, 2);
    stale_rounds(8'h17, 8'h18, 8'h19, 20);
    check_errors("two-sample ring 0x17, 0x18, 0x19");
    sample(8'h1A, 1'b1);
    sample(8'h1B, 1'b1);
    check_errors("dsp writing again in order after the ring");

    // a jump while data are sent counts, and data resume with X+2
    sample(8'h50, 1'b0);
    expected_errors++;
    sample(8'h51, 1'b0);
    sample(8'h52, 1'b1);
    sample(8'h53, 1'b1);
    check_errors("jump to 0x50");

    // a repeated tag counts too
    sample(8'h53, 1'b0);
    expected_errors++;
    sample(8'h54, 1'b0);
    sample(8'h55, 1'b1);
    check_errors("repeated 0x53");

    // a second jump right after the first breaks no in-order run, one after
    // an in-order tag does
    sample(8'h20, 1'b0);
    sample(8'h80, 1'b0);
    sample(8'h81, 1'b0);
    sample(8'h30, 1'b0);
    sample(8'h31, 1'b0);
    sample(8'h32, 1'b1);
    expected_errors += 2;
    check_errors("jumps to 0x20, 0x80 and 0x30");

    // dsp stops writing, then writes again in place of the stale slot, and
    // the tag count wraps
    sample(8'h33, 1'b1);
    stale_rounds(8'h31, 8'h32, 8'h33, 2);
    sample(8'hFE, 1'b0);
    sample(8'hFF, 1'b0);
    sample(8'h00, 1'b0);
    sample(8'h01, 1'b1);
    sample(8'h02, 1'b1);
    check_errors("dsp writing again across the wrap");

    // stopped again, and written again after a stale slot
    stale_rounds(8'h00, 8'h01, 8'h02, 1);
    sample(8'h00, 1'b0);
    sample(8'd100, 1'b0);
    sample(8'd101, 1'b0);
    sample(8'd102, 1'b0);
    sample(8'd103, 1'b1);
    check_errors("dsp writing again after a stale slot");

    // stopped again, and written again after one in-order stale slot
    sample(8'd101, 1'b0);
    sample(8'd102, 1'b0);
    sample(8'd200, 1'b0);
    sample(8'd201, 1'b0);
    sample(8'd202, 1'b0);
    sample(8'd203, 1'b1);
    check_errors("dsp writing again after an in-order stale slot");

    // a jump while data are sent still counts after all that
    sample(8'd204, 1'b1);
    sample(8'd150, 1'b0);
    expected_errors++;
    sample(8'd151, 1'b0);
    sample(8'd152, 1'b1);
    check_errors("jump to 150");

    if (errors == 0 && checked == 286) $display("UNIT PASS link_framer_tb, %0d samples, %0d tag errors", checked,
                                                tag_errors);
    else $display("UNIT FAIL link_framer_tb, %0d errors in %0d samples", errors, checked);
    $finish;
  end

endmodule
