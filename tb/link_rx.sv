`timescale 1ns / 1ps
// Receiver of one link. It records the transitions of every lane and, at each
// rising edge of the frame-clock lane, decodes the previous word at the middle
// of its 20 bit times. A word that is not followed by the next frame-clock
// edge on time was cut short by a stopped link and is dropped. Words are
// checked for parity, for a clean frame clock and for equal status bits on
// the four lanes, and from the first word with the frame-start flag on they
// are stored by frame sample in tb_pkg. Words with the lost flag clear are
// noted from power-up on.
module link_rx #(
  parameter int LINK = 0
) (
  input wire       frame_clk,
  input wire [3:0] lane
);

  localparam realtime NOMINAL_NS = 100.0 / 3.0;
  localparam int MAX_CHANGES = 64;

  realtime word_start;
  realtime period;
  int      index;
  bit [3:0] start_value;
  bit [3:0] lane_last;
  bit       clock_start;
  realtime change_time [5][MAX_CHANGES];
  bit      change_value [5][MAX_CHANGES];
  int      changes [5];

  initial begin
    word_start = -1.0;
    period = NOMINAL_NS;
    index = -1;
    lane_last = 4'b0;
    for (int j = 0; j < 5; j++)
      changes[j] = 0;
  end

  task automatic record(input int j, input bit value);
    if (changes[j] < MAX_CHANGES) begin
      change_time[j][changes[j]] = $realtime;
      change_value[j][changes[j]] = value;
      changes[j] = changes[j] + 1;
    end
  endtask

  always @(lane) begin
    for (int j = 0; j < 4; j++)
      if (lane[j] != lane_last[j])
        record(j, lane[j]);
    lane_last = lane;
  end

  always @(negedge frame_clk)
    record(4, 1'b0);

  // value of stream j at time t within the current word
  function automatic bit value_at(input int j, input bit initial_value, input realtime t);
    bit value;
    value = initial_value;
    for (int k = 0; k < changes[j]; k++)
      if (change_time[j][k] <= t)
        value = change_value[j][k];
    return value;
  endfunction

  function automatic bit [19:0] decode(input int j, input bit initial_value, input realtime bit_time);
    bit [19:0] word;
    for (int p = 0; p < 20; p++)
      word[19 - p] = value_at(j, initial_value, word_start + (p + 0.5) * bit_time);
    return word;
  endfunction

  task automatic deliver(input bit [19:0] words [4], input realtime t);
    int gap;
    bit [2:0] status;
    for (int j = 0; j < 4; j++)
      if (!words[j][18]) begin
        tb_pkg::lost_clear_time[LINK].push_back(t);
        tb_pkg::lost_clear_word[LINK].push_back(words[j]);
        break;
      end
    if (!tb_pkg::collect)
      return;

    status = words[0][18:16];
    for (int j = 0; j < 4; j++) begin
      if (^words[j]) begin
        if (tb_pkg::parity_errors[LINK] < 4)
          $display("%t link %0d lane %0d: parity error in word 0x%05x", t, LINK, j, words[j]);
        tb_pkg::parity_errors[LINK] = tb_pkg::parity_errors[LINK] + 1;
      end
      if (words[j][18:16] != status) begin
        if (tb_pkg::status_mismatches[LINK] < 4)
          $display("%t link %0d: lane status bits differ (%b on lane 0, %b on lane %0d)",
                   t, LINK, status, words[j][18:16], j);
        tb_pkg::status_mismatches[LINK] = tb_pkg::status_mismatches[LINK] + 1;
      end
    end

    if (index < 0) begin
      if (!words[0][16]) begin
        if (words[0][17] || words[0][15:0] != 16'd0 || words[1][15:0] != 16'd0 || words[2][15:0] != 16'd0 ||
            words[3][15:0] != 16'd0)
          tb_pkg::early_words[LINK] = tb_pkg::early_words[LINK] + 1;
        return;
      end
      index = 0;
      tb_pkg::start_seen[LINK] = 1'b1;
      tb_pkg::start_time[LINK] = t;
    end else begin
      // A link that sent nothing for a while resumes in the slot of its time
      // on the reference grid, because a PLL that lost its input may have
      // drifted before the link stopped.
      gap = int'((t - tb_pkg::word_time[LINK][index]) / period);
      if (gap > 1)
        gap = int'((t - tb_pkg::start_time[LINK]) / tb_pkg::sample_ns) - index;
      index = index + (gap < 1 ? 1 : gap);
    end

    if (index >= tb_pkg::MAX_SAMPLES) begin
      tb_pkg::overflows[LINK] = tb_pkg::overflows[LINK] + 1;
      return;
    end
    for (int j = 0; j < 4; j++) begin
      tb_pkg::lane_word[4 * LINK + j][index] = words[j];
      tb_pkg::lane_valid[4 * LINK + j][index] = 1'b1;
    end
    tb_pkg::word_time[LINK][index] = t;
    tb_pkg::received[LINK] = tb_pkg::received[LINK] + 1;
  endtask

  always @(posedge frame_clk) begin
    realtime now, duration, bit_time;
    bit [19:0] words [4];
    bit [19:0] clock_word;
    bit steady;
    now = $realtime;
    if (word_start >= 0.0) begin
      duration = now - word_start;
      steady = duration > 0.95 * period && duration < 1.05 * period;
      bit_time = (steady ? duration : period) / 20.0;
      if (steady)
        period = duration;
      for (int j = 0; j < 4; j++)
        words[j] = decode(j, start_value[j], bit_time);
      clock_word = decode(4, 1'b1, bit_time);
      if (steady && clock_word != 20'hFFC00 && tb_pkg::collect) begin
        if (tb_pkg::clock_errors[LINK] < 4)
          $display("%t link %0d: frame clock word 0x%05x", word_start, LINK, clock_word);
        tb_pkg::clock_errors[LINK] = tb_pkg::clock_errors[LINK] + 1;
      end
      // a word cut short by a stopped link is dropped
      if (steady)
        deliver(words, word_start);
    end
    word_start = now;
    start_value = lane;
    for (int j = 0; j < 5; j++)
      changes[j] = 0;
  end

endmodule
