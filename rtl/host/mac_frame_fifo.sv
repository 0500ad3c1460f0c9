// Dual-clock frame FIFO from rgmii_rx to eth. The writer commits a frame at
// its end or rewinds to the last commit, and the committed pointer reaches
// eth in Gray code, stepping one word per cycle, so the reader sees only
// whole committed frames. An eth reset empties the FIFO through a flush
// handshake, and a reset of rgmii_rx alone leaves the committed frames alone.
module mac_frame_fifo #(
  parameter int ADDR_BITS = 12
) (
  // rgmii_rx
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,
  input  logic       wr_last,
  input  logic       wr_commit,
  input  logic       wr_rewind,
  output logic       wr_room,
  output logic       wr_flushing,

  // eth
  input  logic       rd_clk,
  input  logic       rd_rst,
  output logic       frame_valid,
  output logic [7:0] frame_data,
  output logic       frame_last,
  input  logic       frame_ready
);

  localparam int DEPTH = 2 ** ADDR_BITS;
  localparam int BANK_BITS = ADDR_BITS - 1;
  localparam int QUEUE = 4;
  localparam int RESERVE = 3;
  localparam int FLUSH_HOLD = 3;
  localparam int LEAD = 8;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Two banks, one block RAM each, selected by the top address bit. Each
  // bank output goes straight into a flop, because the block RAM output
  // leaves no room for a bank multiplexer in the same cycle.
  (* ram_style = "block" *) logic [8:0] mem_low [2 ** BANK_BITS];
  (* ram_style = "block" *) logic [8:0] mem_high [2 ** BANK_BITS];

  // crossing flops, each driven straight from a register
  logic     flush_request;
  logic     flush_acknowledge;
  pointer_t publish_gray;
  pointer_t read_gray;

  // write side
  logic     flush_seen;
  pointer_t read_gray_seen;
  pointer_t read_seen;
  pointer_t write_pointer;
  pointer_t used;

  // The commit and publish pointers are left out of wr_rst on purpose, so
  // that frames committed before a reset of rgmii_rx alone still reach eth
  // whole. They start from zero at configuration and are cleared by the flush
  // that every eth reset starts.
  pointer_t commit_pointer;
  pointer_t publish_pointer;

  initial begin
    commit_pointer = '0;
    publish_pointer = '0;
    publish_gray = '0;
  end

  sync_bit u_flush_request (
    .clk(wr_clk), .rst(wr_rst), .d(flush_request), .q(flush_seen)
  );

  sync_bit #(.WIDTH(ADDR_BITS + 1)) u_read_pointer (
    .clk(wr_clk), .rst(wr_rst), .d(read_gray), .q(read_gray_seen)
  );

  assign wr_flushing = flush_seen;
  assign used = write_pointer - read_seen;

  // The room flag is a cycle late, so it keeps RESERVE words spare. After a
  // reset of this side read_seen takes three cycles to settle, which the
  // preamble and the write delay of mac_rx cover.
  always_ff @(posedge wr_clk) begin
    read_seen <= from_gray(read_gray_seen);
    wr_room <= !flush_seen && used < pointer_t'(DEPTH - RESERVE);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !write_pointer[BANK_BITS])
      mem_low[write_pointer[BANK_BITS-1:0]] <= {wr_last, wr_data};
    if (wr_valid && write_pointer[BANK_BITS])
      mem_high[write_pointer[BANK_BITS-1:0]] <= {wr_last, wr_data};
  end

  always_ff @(posedge wr_clk) begin
    if (flush_seen) write_pointer <= '0;
    else if (wr_rst || wr_rewind) write_pointer <= commit_pointer;
    else if (wr_valid) write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge wr_clk) begin
    if (flush_seen) begin
      commit_pointer <= '0;
      publish_pointer <= '0;
      publish_gray <= '0;
    end else begin
      if (wr_commit && !wr_rst) commit_pointer <= write_pointer;
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray <= to_gray(publish_pointer + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) flush_acknowledge <= 1'b0;
    else flush_acknowledge <= flush_seen;
  end

  // read side
  typedef enum logic [1:0] {
    F_REQUEST,
    F_HOLD,
    F_RELEASE,
    F_RUN
  } flush_state_t;

  flush_state_t flush_state;
  logic [1:0] hold_count;
  logic acknowledge_seen;
  pointer_t publish_gray_seen;
  pointer_t write_seen;
  pointer_t read_pointer;
  logic [8:0] read_low;
  logic [8:0] read_high;
  logic fetch_valid;
  logic fetch_bank;
  logic stage_valid;
  logic stage_bank;
  logic [8:0] stage_low;
  logic [8:0] stage_high;
  logic [8:0] queue [QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic lead_ok;
  logic available;
  logic issue;
  logic move;

  initial begin
    read_pointer = '0;
    read_gray = '0;
  end

  sync_bit u_flush_acknowledge (
    .clk(rd_clk), .rst(rd_rst), .d(flush_acknowledge), .q(acknowledge_seen)
  );

  sync_bit #(.WIDTH(ADDR_BITS + 1)) u_publish_pointer (
    .clk(rd_clk), .rst(rd_rst), .d(publish_gray), .q(publish_gray_seen)
  );

  always_ff @(posedge rd_clk) begin
    if (flush_state == F_RUN) write_seen <= from_gray(publish_gray_seen);
    else write_seen <= '0;
  end

  // The read pointer goes to zero only once the writer has acknowledged, and
  // FLUSH_HOLD cycles before the request drops, so the writer sees the new
  // value settled before it writes again.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      flush_state <= F_REQUEST;
      flush_request <= 1'b1;
      hold_count <= '0;
    end else begin
      case (flush_state)
        F_REQUEST: if (acknowledge_seen) flush_state <= F_HOLD;
        F_HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == 2'(FLUSH_HOLD - 1)) begin
            flush_state <= F_RELEASE;
            flush_request <= 1'b0;
          end
        end
        F_RELEASE: if (!acknowledge_seen) flush_state <= F_RUN;
        default: ;
      endcase
    end
  end

  // Words are fetched two cycles ahead of a small queue, and a word is
  // fetched only while the queue has room for everything in flight.
  assign available = flush_state == F_RUN && read_pointer != write_seen;
  assign issue = available
                 && 3'(queue_count + 3'(fetch_valid) + 3'(stage_valid)) < 3'(QUEUE);

  // The first byte of a frame is shown only once LEAD more words are
  // published. The publisher steps on the receive clock, so a reader on a
  // faster eth would otherwise catch up with it now and then and leave a gap
  // inside the frame. The queue head starts a frame when the byte shown last
  // was a frame's last one, and frame_last is that flag.
  always_ff @(posedge rd_clk) begin
    lead_ok <= write_seen - read_pointer >= pointer_t'(LEAD);
  end

  assign move = queue_count != '0 && (!frame_valid || frame_ready) && (!frame_last || lead_ok);

  always_ff @(posedge rd_clk) begin
    if (flush_state == F_REQUEST && acknowledge_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) begin
      read_low <= mem_low[read_pointer[BANK_BITS-1:0]];
      read_high <= mem_high[read_pointer[BANK_BITS-1:0]];
    end
  end

  always_ff @(posedge rd_clk) begin
    fetch_bank <= read_pointer[BANK_BITS];
    stage_bank <= fetch_bank;
    stage_low <= read_low;
    stage_high <= read_high;
    if (stage_valid) queue[queue_tail] <= stage_bank ? stage_high : stage_low;
    if (move) {frame_last, frame_data} <= queue[queue_head];

    if (rd_rst || flush_state != F_RUN) begin
      fetch_valid <= 1'b0;
      stage_valid <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      frame_valid <= 1'b0;
      frame_last <= 1'b1;
    end else begin
      fetch_valid <= issue;
      stage_valid <= fetch_valid;
      if (stage_valid) queue_tail <= queue_tail + 1'b1;
      if (move) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(stage_valid) - 3'(move);
      if (move) frame_valid <= 1'b1;
      else if (frame_ready) frame_valid <= 1'b0;
    end
  end

endmodule
