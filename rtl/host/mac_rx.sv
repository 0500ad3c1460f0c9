// Receive MAC. Bytes from the RGMII input cells are checked for preamble,
// length, FCS and destination on the PHY's clock. Frame bytes reach the frame
// FIFO five bytes late, so the FCS never enters it and the last data byte
// carries the end flag, and the frame is committed or rewound once the checks
// are done. Every frame seen on the line ends in exactly one rx_events pulse.
//
// rx_rst resets the frame state machine and the enable directly, as a plain
// synchronous reset with no logic in front of it, so that a frame at the pins
// in the first cycle after the reset is still received. The verdict and the
// events take it through a local copy, rst, one cycle later, and the FIFO
// through a second flop, wr_rst, one cycle after that, so the top-level reset
// flop feeds no logic of the verdict or the FIFO. The verdict decides in the
// cycle after the frame ends, as before, and the FIFO commits or rewinds from
// flops one cycle after that. The FIFO's reset lags by the same cycle, so a
// frame whose event has been given is never cut from the FIFO by a reset that
// arrives in between.
module mac_rx (
  // rgmii_rx
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  output logic [amber_pkg::RX_EVENTS-1:0] rx_events,

  // eth
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic [47:0] own_mac,
  input  logic        enable,
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);

  import amber_pkg::*;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 1518;
  localparam int DELAY = 5;

  // local copies of the reset for the verdict, the events and the FIFO
  (* keep *) logic rst;
  (* keep *) logic wr_rst;

  initial begin
    rst = 1'b1;
    wr_rst = 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    rst <= rx_rst;
    wr_rst <= rst;
  end

  // The input register keeps sampling through a reset, so that S_WAIT_IDLE
  // sees the frame that the reset cut and waits for its end.
  logic       in_valid;
  logic       in_error;
  logic [7:0] in_byte;

  always_ff @(posedge rx_clk) begin
    in_valid <= rx_ctl_rise;
    in_error <= rx_ctl_rise ^ rx_ctl_fall;
    in_byte <= {rx_data_fall, rx_data_rise};
  end

  // own_mac holds still while enable is high, so it is copied once, in the
  // cycle the synchronized enable rises.
  logic        enable_seen;
  logic        enabled;
  logic [47:0] station;

  sync_bit u_enable (.clk(rx_clk), .rst(rx_rst), .d(enable), .q(enable_seen));

  always_ff @(posedge rx_clk) begin
    if (rx_rst) enabled <= 1'b0;
    else enabled <= enable_seen;
    if (enable_seen && !enabled) station <= own_mac;
  end

  // frame state
  typedef enum logic [2:0] {
    S_WAIT_IDLE,
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_SKIP
  } state_t;

  state_t      state;
  logic [10:0] length;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        unicast;
  logic        broadcast;
  logic        bad;
  logic        overflow;
  logic        accepting;
  logic        writing;
  logic        writing_next;
  logic        writing_fifo;
  logic [7:0]  delay [DELAY];
  logic [5:0]  filled;
  logic [7:0]  station_byte;
  logic        frame_end;
  logic        data_byte;
  logic        delay_full;
  logic        want_write;

  // FIFO write side
  logic fifo_write;
  logic fifo_last;
  logic fifo_commit;
  logic fifo_rewind;
  logic fifo_room;
  logic fifo_flushing;

  mac_crc32 u_crc (.crc, .data(in_byte), .next(crc_next));

  // The destination is compared against a shift register of our address,
  // because a byte select on the length counter was the longest rgmii_rx path.
  logic [47:0] station_shift;

  assign station_byte = station_shift[47:40];

  // in_data is a flop equal to state == S_DATA, which keeps the state decode
  // out of the FIFO's write enable.
  logic in_data;

  assign frame_end = (state == S_PREAMBLE || state == S_DATA || state == S_SKIP) && !in_valid;
  assign data_byte = in_data && in_valid;
  assign delay_full = filled[DELAY-1];
  // In S_DATA a cycle is either a data byte or the frame's end, so this is
  // (data_byte || (state == S_DATA && frame_end)) && delay_full && writing.
  assign want_write = in_data && delay_full && writing;
  assign fifo_write = in_data && delay_full && writing_fifo && fifo_room && !fifo_flushing;
  assign fifo_last = !in_valid;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state <= S_WAIT_IDLE;
    end else begin
      case (state)
        S_WAIT_IDLE: if (!in_valid) state <= S_IDLE;
        S_IDLE: begin
          if (in_valid && in_byte == 8'h55) state <= S_PREAMBLE;
          else if (in_valid) state <= S_SKIP;
        end
        S_PREAMBLE: begin
          if (!in_valid) state <= S_IDLE;
          else if (in_byte == 8'hD5) state <= S_DATA;
          else if (in_byte != 8'h55) state <= S_SKIP;
        end
        default: if (!in_valid) state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) in_data <= 1'b0;
    else in_data <= in_valid && ((state == S_PREAMBLE && in_byte == 8'hD5) || state == S_DATA);
  end

  // per-frame checks
  always_ff @(posedge rx_clk) begin
    if (state == S_IDLE) begin
      length <= '0;
      station_shift <= station;
      filled <= '0;
      crc <= '1;
      unicast <= 1'b1;
      broadcast <= 1'b1;
      bad <= in_valid && (in_error || in_byte != 8'h55);
      overflow <= 1'b0;
      accepting <= enabled;
    end else begin
      if (in_valid && in_error) bad <= 1'b1;
      if (state == S_PREAMBLE && in_valid && in_byte != 8'h55 && in_byte != 8'hD5) bad <= 1'b1;

      if (data_byte) begin
        crc <= crc_next;
        if (length != 11'(MAX_LENGTH + 1)) length <= length + 1'b1;
        filled <= {filled[4:0], 1'b1};
        station_shift <= {station_shift[39:0], 8'h00};
        if (!filled[5]) begin
          if (in_byte != station_byte) unicast <= 1'b0;
          if (in_byte != 8'hFF) broadcast <= 1'b0;
        end
      end

      if (want_write && (!fifo_room || fifo_flushing)) overflow <= 1'b1;
      if (fifo_flushing && state != S_WAIT_IDLE) overflow <= 1'b1;
    end
  end

  // Writing stops at the first reason to drop, and the frame is rewound at
  // its end.
  always_comb begin
    writing_next = writing;
    if (state == S_IDLE) begin
      writing_next = enabled;
    end else begin
      if (in_valid && in_error) writing_next = 1'b0;
      if (data_byte && length == 11'(MAX_LENGTH)) writing_next = 1'b0;
      if (!unicast && !broadcast) writing_next = 1'b0;
      if (want_write && (!fifo_room || fifo_flushing)) writing_next = 1'b0;
      if (fifo_flushing && state != S_WAIT_IDLE) writing_next = 1'b0;
    end
  end

  // The FIFO's write enable takes a copy of writing of its own. The placer
  // pulls that flop towards the FIFO, and the one in the frame checks' loop
  // stays beside them (on one seed the single flop sat 35 tiles away and
  // made the longest rgmii_rx path). Both flops are kept, because synthesis
  // merges two flops with the same input and keeps only the kept one.
  (* keep *) always_ff @(posedge rx_clk) writing <= writing_next;
  (* keep *) always_ff @(posedge rx_clk) writing_fifo <= writing_next;

  // delay line
  always_ff @(posedge rx_clk) begin
    if (data_byte) begin
      delay[0] <= in_byte;
      for (int i = 1; i < DELAY; i++) delay[i] <= delay[i-1];
    end
  end

  // verdict, a cycle after the frame ends
  logic verdict;
  logic verdict_bad;
  logic verdict_runt;
  logic verdict_oversize;
  logic verdict_crc;
  logic verdict_filtered;
  logic verdict_overflow;
  logic verdict_ok;

  always_ff @(posedge rx_clk) begin
    if (rst) verdict <= 1'b0;
    else verdict <= frame_end;
    verdict_bad <= bad || state != S_DATA;
    verdict_runt <= length < 11'(MIN_LENGTH);
    verdict_oversize <= length > 11'(MAX_LENGTH);
    verdict_crc <= crc != CRC_RESIDUE;
    verdict_filtered <= !accepting || !(unicast || broadcast);
    verdict_overflow <= overflow || fifo_flushing || (want_write && !fifo_room);
  end

  assign verdict_ok = !(verdict_bad || verdict_runt || verdict_oversize || verdict_crc
                        || verdict_filtered || verdict_overflow || fifo_flushing);

  // Commit or rewind a cycle after the verdict, from flops. Nothing is
  // written in that cycle or the one before (the state machine has left
  // S_DATA, and a new frame writes only after five data bytes), so the write
  // pointer still ends at the frame's last byte.
  // The commit is decided under the same reset condition as the event, and
  // the FIFO's reset, a cycle later than rst, cannot cut it.
  logic commit_next;
  logic rewind_next;

  always_ff @(posedge rx_clk) begin
    if (rst) begin
      commit_next <= 1'b0;
      rewind_next <= 1'b0;
    end else begin
      commit_next <= verdict && verdict_ok;
      rewind_next <= verdict && !verdict_ok;
    end
  end

  assign fifo_commit = commit_next;
  assign fifo_rewind = rewind_next;

  // The event is decoded here and sent a cycle later from a flop of its own,
  // because the counters that take it sit far from the MAC (run 28 seed 3:
  // the decode into a flop placed 65 rows away).
  logic [amber_pkg::RX_EVENTS-1:0] event_decoded;

  always_ff @(posedge rx_clk) begin
    event_decoded <= '0;
    if (!rst && verdict) begin
      if (verdict_bad) event_decoded[RX_EVENT_ERROR] <= 1'b1;
      else if (verdict_runt) event_decoded[RX_EVENT_RUNT] <= 1'b1;
      else if (verdict_oversize) event_decoded[RX_EVENT_OVERSIZE] <= 1'b1;
      else if (verdict_crc) event_decoded[RX_EVENT_CRC_ERROR] <= 1'b1;
      else if (verdict_filtered) event_decoded[RX_EVENT_FILTERED] <= 1'b1;
      else if (verdict_overflow || fifo_flushing) event_decoded[RX_EVENT_OVERFLOW] <= 1'b1;
      else event_decoded[RX_EVENT_FRAME_OK] <= 1'b1;
    end
    rx_events <= event_decoded;
  end

  mac_frame_fifo u_fifo (
    .wr_clk(rx_clk),
    .wr_rst(wr_rst),
    .wr_valid(fifo_write),
    .wr_data(delay[DELAY-1]),
    .wr_last(fifo_last),
    .wr_commit(fifo_commit),
    .wr_rewind(fifo_rewind),
    .wr_room(fifo_room),
    .wr_flushing(fifo_flushing),
    .rd_clk(eth_clk),
    .rd_rst(eth_rst),
    .frame_valid,
    .frame_data,
    .frame_last,
    .frame_ready
  );

endmodule
