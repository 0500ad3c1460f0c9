// Dual-clock frame FIFO from rgmii_rx to eth. The writer commits a frame at
// its end or rewinds to the last commit, and the committed pointer reaches
// eth in Gray code, stepping one word per cycle, so the reader sees only
// whole committed frames. An eth reset empties the FIFO through a flush
// handshake, and a reset of rgmii_rx alone leaves the committed frames alone.
module mac_frame_fifo (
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

  localparam int ADDR_BITS = 12;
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

  // Two banks of 2048 bytes, one DP16KD each in its 1024 x 18 shape, selected
  // by the top address bit, with the lowest bit choosing the half through the
  // byte enables of a write. The read data pass the block RAM's output
  // register, because 4.26 ns from the clock to its unregistered output
  // leave too little of an eth cycle for the routing to a fabric flop.
  // Yosys does not map a register into the output register, so the block
  // RAMs are instantiated.
  logic [1:0][17:0] bank_data;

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
  logic fetch_valid;
  logic fetch_bank;
  logic fetch_half;
  logic stage_valid;
  logic stage_bank;
  logic stage_half;
  logic [17:0] stage_word;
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

  // A word is latched in the cycle it is issued and leaves the output
  // register a cycle later, with stage_bank and stage_half.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write_bank;
    logic [9:0]  write_word;
    logic [9:0]  read_word;
    logic [17:0] din;
    logic [17:0] dout;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] dout_a;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_bank = wr_valid && write_pointer[BANK_BITS] == 1'(b);
    assign write_word = write_pointer[BANK_BITS-1:1];
    assign read_word = read_pointer[BANK_BITS-1:1];
    assign din = {wr_last, wr_data, wr_last, wr_data};
    assign bank_data[b] = dout;

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL")
    ) u_ram (
      .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
      .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
      .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
      .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
      .ADA13(write_word[9]), .ADA12(write_word[8]), .ADA11(write_word[7]),
      .ADA10(write_word[6]), .ADA9(write_word[5]), .ADA8(write_word[4]), .ADA7(write_word[3]),
      .ADA6(write_word[2]), .ADA5(write_word[1]), .ADA4(write_word[0]), .ADA3(1'b0),
      .ADA2(1'b0), .ADA1(write_pointer[0]), .ADA0(!write_pointer[0]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(wr_clk), .WEA(write_bank), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(dout_a[17]), .DOA16(dout_a[16]), .DOA15(dout_a[15]), .DOA14(dout_a[14]),
      .DOA13(dout_a[13]), .DOA12(dout_a[12]), .DOA11(dout_a[11]), .DOA10(dout_a[10]),
      .DOA9(dout_a[9]), .DOA8(dout_a[8]), .DOA7(dout_a[7]), .DOA6(dout_a[6]), .DOA5(dout_a[5]),
      .DOA4(dout_a[4]), .DOA3(dout_a[3]), .DOA2(dout_a[2]), .DOA1(dout_a[1]), .DOA0(dout_a[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(read_word[9]), .ADB12(read_word[8]), .ADB11(read_word[7]),
      .ADB10(read_word[6]), .ADB9(read_word[5]), .ADB8(read_word[4]), .ADB7(read_word[3]),
      .ADB6(read_word[2]), .ADB5(read_word[1]), .ADB4(read_word[0]), .ADB3(1'b0),
      .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .CEB(issue), .OCEB(1'b1), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
      .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
      .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]),
      .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
    );
  end

  assign stage_word = bank_data[stage_bank];

  always_ff @(posedge rd_clk) begin
    fetch_bank <= read_pointer[BANK_BITS];
    fetch_half <= read_pointer[0];
    stage_bank <= fetch_bank;
    stage_half <= fetch_half;
    if (stage_valid) queue[queue_tail] <= stage_half ? stage_word[17:9] : stage_word[8:0];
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
