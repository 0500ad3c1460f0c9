// Register protocol engine. net_rx writes each request into one of two
// receive buffers, and we capture its header and check its reserved bits
// as the words go by. Check judges the oldest request against the session
// and the last executed number, answers a replay or a refusal itself through
// the transmit job register, and hands a request to execute to the ctl stage
// (proto_execute), which runs a list of accesses on the register bus or
// writes a segment block straight into the command FIFO, and fills the
// working reply buffer. Commit then makes that buffer the stored reply and
// queues it for net_tx.
module proto_engine (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  // requests from net_rx, eth
  output logic        request_free,
  input  logic        request_write,
  input  logic [8:0]  request_waddr,
  input  logic [31:0] request_wdata,
  input  logic        request_done,
  input  logic        request_abort,
  input  logic [10:0] request_length,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,

  // replies to net_tx, eth
  output logic        reply_valid,
  input  logic        reply_taken,
  input  logic        reply_done,
  output logic        reply_refusal,
  output logic        reply_buffer,
  output logic [10:0] reply_length,
  output logic [159:0] reply_header,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  input  logic        reply_rbuffer,
  input  logic [8:0]  reply_raddr,
  output logic [31:0] reply_rdata,

  // state, eth
  output logic [31:0] session,
  output logic [15:0] last_executed,
  output logic [6:0]  events,

  // register bus master, ctl
  output logic        m_req,
  output logic        m_write,
  output logic [19:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_status,

  // segment block writes into the command FIFO, ctl
  output logic        direct_valid,
  output logic [15:0] direct_addr,
  output logic [31:0] direct_data,
  input  logic        direct_ready,
  input  logic        direct_refused,
  input  logic        direct_pending
);

  import amber_pkg::HOST_MAX_ACCESSES, amber_pkg::HOST_MAX_SEGMENTS;

  localparam logic [15:0] MAGIC = 16'h414D;
  localparam logic [7:0]  VERSION = 8'd1;
  localparam logic [7:0]  KIND_REQUEST = 8'd1;
  localparam logic [7:0]  KIND_REPLY = 8'd2;
  localparam logic [7:0]  KIND_BLOCK = 8'd3;
  localparam logic [10:0] HEADER_BYTES = 11'd20;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_STALE = 2'd1;
  localparam logic [1:0] STATUS_GAP = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  localparam int EVENT_EXECUTED = 0;
  localparam int EVENT_REPLAYED = 1;
  localparam int EVENT_STALE = 2;
  localparam int EVENT_GAP = 3;
  localparam int EVENT_MALFORMED = 4;
  localparam int EVENT_IGNORED = 5;
  localparam int EVENT_SESSION = 6;

  typedef enum logic [1:0] {RX_FREE, RX_FULL, RX_ACCEPTED} rx_state_t;
  typedef enum logic [1:0] {JUDGE_IGNORE, JUDGE_EXECUTE, JUDGE_REPLAY, JUDGE_REFUSE} judge_t;

  // Session count
  // Runs from configuration and no reset clears it, so a restart takes a
  // session that differs from the last one.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] cycle_count = '0;

  always_ff @(posedge eth_clk) cycle_count <= cycle_count + 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Receive buffers and their headers
  rx_state_t   rx_state [2];
  logic        fill, head;
  logic        read_pending;
  logic [1:0]  rec_request, rec_version, rec_reserved, rec_shape, rec_block;
  logic        fill_block;
  logic [11:0] fill_expected;
  logic [2:0]  block_word;
  logic [31:0] rec_session [2];
  logic [15:0] rec_seq [2];
  logic [7:0]  rec_count [2];
  logic [47:0] rec_mac [2];
  logic [31:0] rec_ip [2];
  logic [15:0] rec_port [2];

  logic fill_free, free_head;

  // tables
  logic        stored;
  logic        stored_empty;
  logic [10:0] stored_length;
  logic        working;

  // check
  logic        prepared, judged;
  logic        pre_request, pre_malformed, pre_current;
  logic [15:0] pre_distance;
  judge_t      judgement;
  logic [1:0]  judge_status;
  logic        head_full, start_session;
  logic        session_zero;
  logic        accept, answer;

  // execute job and its state
  logic        job_request;
  logic        job_rx, job_buffer, job_block;
  logic [31:0] job_session;
  logic [15:0] job_seq;
  logic [7:0]  job_count;
  logic        exec_busy, exec_done, exec_failed;
  logic        busy_seen, done_seen, failed_seen;
  logic [7:0]  exec_results;
  logic        launch, commit, give_up;

  // transmit job and the jobs taken
  logic        job_valid;
  logic        job_refusal;
  logic [31:0] echo_session, job_current;
  logic [15:0] echo_seq, job_last;
  logic [1:0]  echo_status;
  logic [1:0]  taken_valid, taken_refusal, taken_buffer;
  logic [1:0]  buffer_in_use;

  // buffer ports
  logic        rx_read, rx_select;
  logic [8:0]  rx_addr;
  logic [31:0] rx_data;
  logic        reply_write, reply_wbuffer;
  logic [8:0]  reply_waddr;
  logic [31:0] reply_wdata;

  // A request that finds both receive buffers taken is dropped by net_rx.
  // net_rx writes only into a buffer it saw free, and that buffer stays free
  // until its request_done, so the request pulses below need no gating by
  // fill_free, which keeps the buffer state off their eth paths.
  assign fill_free = rx_state[fill] == RX_FREE;
  assign request_free = fill_free;

  // Buffers fill and free in turn. Check only takes the buffer at head, and
  // an accepted request stays there until its commit, so check waits for
  // the commit of every request it accepts.
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      rx_state[0] <= RX_FREE;
      rx_state[1] <= RX_FREE;
      fill <= 1'b0;
      head <= 1'b0;
    end else begin
      if (free_head) begin
        rx_state[head] <= RX_FREE;
        head <= !head;
      end else if (accept) begin
        rx_state[head] <= RX_ACCEPTED;
      end
      if (request_done) begin
        rx_state[fill] <= RX_FULL;
        fill <= !fill;
      end
    end
  end

  // A freed buffer has its header record cleared a cycle later, which keeps
  // the judgement and the job register off the clear of every record flop.
  // net_rx cannot write that buffer so soon, because it was not free before,
  // so the clear comes last and keeps the write address out of the flops'
  // reset inputs.
  logic release_valid, release_buffer;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) release_valid <= 1'b0;
    else release_valid <= free_head;
    release_buffer <= head;
  end

  // Header capture and reserved bits, a cycle behind the writes. Each word's
  // position and the compares of its fields are registered as it is
  // written, and the record takes them in the next cycle. request_done and
  // request_abort come after the last write, so the record is whole when
  // check first looks at it, and an abort still clears every word.
  logic        capture_valid, capture_buffer;
  logic [31:0] capture_data;
  logic [5:0]  capture_at;
  logic        capture_segment, capture_odd;
  logic        capture_request, capture_block, capture_version;
  logic        capture_zero, capture_low_zero, capture_high_zero;
  logic        capture_access_zero, capture_block_zero;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) capture_valid <= 1'b0;
    else capture_valid <= request_write && !request_abort;
    capture_buffer <= fill;
    capture_data <= request_wdata;
    for (int k = 0; k < 6; k++) capture_at[k] <= request_waddr == 9'(k);
    capture_segment <= request_waddr > 9'd5;
    capture_odd <= request_waddr[0];
    capture_request <= request_wdata[31:16] == MAGIC
                       && (request_wdata[7:0] == KIND_REQUEST || request_wdata[7:0] == KIND_BLOCK);
    capture_block <= request_wdata[7:0] == KIND_BLOCK;
    capture_version <= request_wdata[15:8] == VERSION;
    capture_zero <= request_wdata == 32'd0;
    capture_low_zero <= request_wdata[7:0] == 8'd0;
    capture_high_zero <= request_wdata[31:16] == 16'd0;
    capture_access_zero <= request_wdata[30:20] == 11'd0;
    capture_block_zero <= request_wdata[31:18] == 14'd0;
  end

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      rec_request <= '0;
      rec_version <= '0;
      rec_reserved <= '0;
      rec_shape <= '0;
      rec_block <= '0;
      read_pending <= 1'b0;
      block_word <= '0;
      for (int b = 0; b < 2; b++) begin
        rec_session[b] <= '0;
        rec_seq[b] <= '0;
        rec_count[b] <= '0;
      end
    end else begin
      if (request_abort) begin
        rec_request[fill] <= 1'b0;
        rec_version[fill] <= 1'b0;
        rec_reserved[fill] <= 1'b0;
        rec_shape[fill] <= 1'b0;
        rec_block[fill] <= 1'b0;
        rec_session[fill] <= '0;
        rec_seq[fill] <= '0;
        rec_count[fill] <= '0;
      end else if (capture_valid) begin
        if (capture_at[0]) begin
          rec_request[capture_buffer] <= capture_request;
          rec_block[capture_buffer] <= capture_block;
          rec_version[capture_buffer] <= capture_version;
        end
        if (capture_at[1]) rec_session[capture_buffer] <= capture_data;
        if (capture_at[2]) begin
          rec_seq[capture_buffer] <= capture_data[31:16];
          rec_count[capture_buffer] <= capture_data[15:8];
          if (!capture_low_zero) rec_reserved[capture_buffer] <= 1'b1;
        end
        if ((capture_at[3] || capture_at[4]) && !capture_zero) rec_reserved[capture_buffer] <= 1'b1;
        if (capture_at[5]) begin
          block_word <= '0;
          read_pending <= !capture_data[31];
          if (fill_block ? !capture_block_zero : !capture_access_zero) rec_reserved[capture_buffer] <= 1'b1;
        end

        // segment words: the upper half of the fifth must be zero
        if (capture_segment) begin
          if (fill_block) begin
            block_word <= block_word == 3'd4 ? 3'd0 : block_word + 1'b1;
            if (block_word == 3'd4 && !capture_high_zero) rec_reserved[capture_buffer] <= 1'b1;
          end else if (capture_odd) begin
            read_pending <= !capture_data[31];
            if (!capture_access_zero) rec_reserved[capture_buffer] <= 1'b1;
          end else if (read_pending && !capture_zero) begin
            rec_reserved[capture_buffer] <= 1'b1;
          end
        end
      end
      if (request_done) begin
        rec_shape[fill] <= {1'b0, request_length} == fill_expected;
      end
      if (release_valid) begin
        rec_request[release_buffer] <= 1'b0;
        rec_version[release_buffer] <= 1'b0;
        rec_reserved[release_buffer] <= 1'b0;
        rec_shape[release_buffer] <= 1'b0;
        rec_block[release_buffer] <= 1'b0;
        rec_session[release_buffer] <= '0;
        rec_seq[release_buffer] <= '0;
        rec_count[release_buffer] <= '0;
      end
    end
  end

  // Expected length of the request being written, kept apart from the
  // buffer state so that the length arithmetic stays off the fill enables.
  // No length matches a count outside the limits. A block is 4 * (5n + 6)
  // bytes: the header, the address word and n segments.
  always_ff @(posedge eth_clk) begin
    if (request_write && request_waddr == 9'd0) begin
      fill_block <= request_wdata[7:0] == KIND_BLOCK;
      fill_expected <= '1;
    end else if (request_write && request_waddr == 9'd2) begin
      if (fill_block) begin
        fill_expected <= request_wdata[15:8] == 8'd0 || request_wdata[15:8] > 8'(HOST_MAX_SEGMENTS) ? '1
                         : {({2'd0, request_wdata[15:8]} << 2) + {2'd0, request_wdata[15:8]} + 10'd6, 2'd0};
      end else begin
        fill_expected <= request_wdata[15:8] > 8'(HOST_MAX_ACCESSES) ? '1
                         : 12'(HEADER_BYTES) + {1'b0, request_wdata[15:8], 3'd0};
      end
    end
  end

  always_ff @(posedge eth_clk) begin
    if (request_done) begin
      rec_mac[fill] <= request_mac;
      rec_ip[fill] <= request_ip;
      rec_port[fill] <= request_port;
    end
  end

  // Both receive buffers share one memory, the buffer number in the top
  // address bit, so the read data reach execute without a select.
  proto_buffer #(.ADDR_BITS(10)) u_rx_buffers (
    .write_clk(eth_clk),
    .write_enable(request_write),
    .write_addr({fill, request_waddr}),
    .write_data(request_wdata),
    .read_clk(ctl_clk),
    .read_enable(rx_read),
    .read_addr({rx_select, rx_addr}),
    .read_data(rx_data)
  );

  assign working = !stored;

  // Check
  assign head_full = rx_state[head] == RX_FULL;

  // The first request after a reset starts the session, then is judged
  // against it.
  assign start_session = head_full && !prepared && !judged && rec_request[head] && session_zero;

  // A replay or a refusal waits for the transmit job register.
  assign accept = judged && judgement == JUDGE_EXECUTE;
  assign answer = judged && (judgement == JUDGE_REPLAY || judgement == JUDGE_REFUSE) && !job_valid;

  // compare, judge, act
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      prepared <= 1'b0;
      judged <= 1'b0;
      judgement <= JUDGE_IGNORE;
      judge_status <= STATUS_DONE;
    end else if (head_full && !prepared && !judged && !start_session) begin
      prepared <= 1'b1;
      pre_request <= rec_request[head];
      pre_malformed <= !rec_version[head] || rec_reserved[head] || !rec_shape[head];
      pre_current <= rec_session[head] == session;
      pre_distance <= rec_seq[head] - last_executed;
    end else if (prepared) begin
      prepared <= 1'b0;
      judged <= 1'b1;
      judge_status <= STATUS_DONE;
      if (!pre_request) begin
        judgement <= JUDGE_IGNORE;
      end else if (pre_malformed) begin
        judgement <= JUDGE_REFUSE;
        judge_status <= STATUS_MALFORMED;
      end else if (!pre_current) begin
        judgement <= JUDGE_REFUSE;
        judge_status <= STATUS_STALE;
      end else if (pre_distance == 16'd1) begin
        // only last + 1 executes, anything further ahead is a gap
        judgement <= JUDGE_EXECUTE;
      end else if (pre_distance == 16'd0) begin
        judgement <= JUDGE_REPLAY;
      end else begin
        judgement <= JUDGE_REFUSE;
        judge_status <= pre_distance[15] ? STATUS_STALE : STATUS_GAP;
      end
    end else if (accept || answer || (judged && judgement == JUDGE_IGNORE)) begin
      judged <= 1'b0;
    end
  end

  // Crossing to execute
  // Taken as busy until seen otherwise after an eth reset, because execute
  // can still be finishing an access of the request before it.
  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b001)) u_exec_state (
    .clk(eth_clk), .rst(eth_rst),
    .d({exec_failed, exec_done, exec_busy}),
    .q({failed_seen, done_seen, busy_seen})
  );

  // Execute starts only on an idle ctl stage, and never into the working
  // buffer while transmit sends from it or has a job queued on it.
  assign launch = rx_state[head] == RX_ACCEPTED && !job_request && !busy_seen
                  && !buffer_in_use[working];

  // Commit waits for the transmit job register.
  assign commit = job_request && done_seen && !job_valid;
  assign give_up = job_request && failed_seen;

  assign free_head = commit || give_up || answer || (judged && judgement == JUDGE_IGNORE);

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      job_request <= 1'b0;
    end else if (launch) begin
      job_request <= 1'b1;
    end else if (commit || give_up) begin
      job_request <= 1'b0;
    end
  end

  // held while job_request is high, and kept through an eth reset
  always_ff @(posedge eth_clk) begin
    if (launch) begin
      job_rx <= head;
      job_buffer <= working;
      job_block <= rec_block[head];
      job_session <= rec_session[head];
      job_seq <= rec_seq[head];
      job_count <= rec_count[head];
    end
  end

  // Session, last executed and the stored reply
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      session <= '0;
      last_executed <= '0;
      stored <= 1'b0;
      stored_empty <= 1'b1;
      stored_length <= HEADER_BYTES;
    end else if (start_session) begin
      session <= cycle_count == 32'd0 ? 32'd1 : cycle_count;
      last_executed <= '0;
      stored_empty <= 1'b1;
    end else if (commit) begin
      last_executed <= job_seq;
      stored <= working;
      stored_empty <= 1'b0;
      stored_length <= HEADER_BYTES + {exec_results, 3'd0};
    end else if (give_up) begin
      // a ctl reset may have cut the request short, so restart the session
      session <= '0;
    end
  end

  // A flop equal to session == 0, which keeps the 32-bit compare off
  // start_session. Where the session does not change it is recomputed from
  // the session itself.
  always_ff @(posedge eth_clk) begin
    if (eth_rst) session_zero <= 1'b1;
    else if (start_session) session_zero <= 1'b0;
    else if (!commit && give_up) session_zero <= 1'b1;
    else session_zero <= session == 32'd0;
  end

  // Transmit job register and the jobs net_tx has taken
  // One register for replies, replays and refusals, so they go out in the
  // order check judged them.
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      job_valid <= 1'b0;
    end else if (commit || answer) begin
      job_valid <= 1'b1;
    end else if (reply_taken) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge eth_clk) begin
    if (commit) begin
      job_refusal <= 1'b0;
      reply_buffer <= working;
      reply_length <= HEADER_BYTES + {exec_results, 3'd0};
    end else if (answer) begin
      // A refusal is built from the header and the tables as check read
      // them, and a replay goes straight to transmit with the stored
      // buffer. The empty reply of a new session lives only in the record.
      job_refusal <= judgement == JUDGE_REFUSE || stored_empty;
      reply_buffer <= stored;
      reply_length <= judgement == JUDGE_REPLAY && !stored_empty ? stored_length : HEADER_BYTES;
      echo_session <= rec_session[head];
      echo_seq <= rec_seq[head];
      echo_status <= judge_status;
      job_current <= session;
      job_last <= last_executed;
    end
    if (commit || answer) begin
      reply_mac <= rec_mac[head];
      reply_ip <= rec_ip[head];
      reply_port <= rec_port[head];
    end
  end

  assign reply_valid = job_valid && !taken_valid[1];
  assign reply_refusal = job_refusal;
  assign reply_header = {MAGIC, VERSION, KIND_REPLY, echo_session, echo_seq, 8'd0,
                         6'd0, echo_status, job_current, job_last, 16'd0};

  // jobs taken by net_tx, oldest in entry 0
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      taken_valid <= '0;
    end else begin
      if (reply_done) begin
        taken_valid <= {1'b0, taken_valid[1]};
        taken_refusal[0] <= taken_refusal[1];
        taken_buffer[0] <= taken_buffer[1];
      end
      if (reply_taken && (reply_done ? !taken_valid[1] : !taken_valid[0])) begin
        taken_valid[0] <= 1'b1;
        taken_refusal[0] <= job_refusal;
        taken_buffer[0] <= reply_buffer;
      end else if (reply_taken) begin
        taken_valid[1] <= 1'b1;
        taken_refusal[1] <= job_refusal;
        taken_buffer[1] <= reply_buffer;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_in_use[b] = (job_valid && !job_refusal && reply_buffer == 1'(b))
                         || (taken_valid[0] && !taken_refusal[0] && taken_buffer[0] == 1'(b))
                         || (taken_valid[1] && !taken_refusal[1] && taken_buffer[1] == 1'(b));
    end
  end

  // Events
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EVENT_EXECUTED] <= commit;
      events[EVENT_REPLAYED] <= answer && judgement == JUDGE_REPLAY;
      events[EVENT_STALE] <= answer && judgement == JUDGE_REFUSE && judge_status == STATUS_STALE;
      events[EVENT_GAP] <= answer && judgement == JUDGE_REFUSE && judge_status == STATUS_GAP;
      events[EVENT_MALFORMED] <= answer && judgement == JUDGE_REFUSE && judge_status == STATUS_MALFORMED;
      events[EVENT_IGNORED] <= judged && judgement == JUDGE_IGNORE;
      events[EVENT_SESSION] <= start_session;
    end
  end

  // Reply buffers, written by execute on ctl and read by net_tx on eth. Both
  // share one memory, the buffer number in the top address bit, so the read
  // data reach net_tx without a select.
  proto_buffer #(.ADDR_BITS(10)) u_reply_buffers (
    .write_clk(ctl_clk),
    .write_enable(reply_write),
    .write_addr({reply_wbuffer, reply_waddr}),
    .write_data(reply_wdata),
    .read_clk(eth_clk),
    .read_enable(1'b1),
    .read_addr({reply_rbuffer, reply_raddr}),
    .read_data(reply_rdata)
  );

  // Execute, on ctl
  proto_execute u_execute (
    .clk(ctl_clk),
    .rst(ctl_rst),
    .job_request,
    .job_rx,
    .job_buffer,
    .job_block,
    .job_session,
    .job_seq,
    .job_count,
    .exec_busy,
    .exec_done,
    .exec_failed,
    .exec_results,
    .rx_read,
    .rx_addr,
    .rx_select,
    .rx_data,
    .reply_write,
    .reply_wbuffer,
    .reply_waddr,
    .reply_wdata,
    .m_req,
    .m_write,
    .m_addr,
    .m_wdata,
    .m_ack,
    .m_rdata,
    .m_status,
    .direct_valid,
    .direct_addr,
    .direct_data,
    .direct_ready,
    .direct_refused,
    .direct_pending
  );

endmodule
