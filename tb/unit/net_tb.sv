`timescale 1ns / 1ps
// Network layer: net_rx and net_tx joined as in the host port, with models of
// the protocol engine and the transmit MAC, checked frame by frame.
module net_tb;

  import amber_pkg::*;

  typedef logic [7:0] bytes_t[$];

  localparam logic [47:0] OWN_MAC = 48'h02_41_4D_53_00_01;
  localparam logic [31:0] OWN_IP = 32'hC0_A8_01_64;
  localparam logic [47:0] HOST_MAC = 48'h00_11_22_33_44_55;
  localparam logic [31:0] HOST_IP = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT = 16'd50000;
  localparam logic [47:0] BROADCAST_MAC = 48'hFF_FF_FF_FF_FF_FF;

  localparam int KIND_REPLY = 0;
  localparam int KIND_ECHO = 1;
  localparam int KIND_ARP = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // DUT signals
  logic        rx_valid = 1'b0, rx_last = 1'b0, rx_ready;
  logic [7:0]  rx_data = '0;
  logic        request_free = 1'b1;
  logic        request_write, request_done, request_abort;
  logic [8:0]  request_waddr;
  logic [31:0] request_wdata;
  logic [10:0] request_length;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic        arp_valid, arp_ready, echo_valid, echo_done;
  logic [47:0] arp_mac, echo_mac;
  logic [31:0] arp_ip, echo_ip;
  logic [10:0] echo_length, echo_raddr;
  logic [7:0]  echo_rdata;
  logic [9:0]  events;

  logic         reply_valid = 1'b0, reply_refusal = 1'b0, reply_buffer = 1'b0;
  logic         reply_taken, reply_done, reply_rbuffer;
  logic [10:0]  reply_length = '0;
  logic [159:0] reply_header = '0;
  logic [47:0]  reply_mac = '0;
  logic [31:0]  reply_ip = '0;
  logic [15:0]  reply_port = '0;
  logic [8:0]   reply_raddr;
  logic [31:0]  reply_rdata;
  logic         tx_valid, tx_last, tx_ready;
  logic [7:0]   tx_data;

  net_rx u_rx (
    .clk, .rst, .own_mac(OWN_MAC), .own_ip(OWN_IP),
    .frame_valid(rx_valid), .frame_data(rx_data), .frame_last(rx_last), .frame_ready(rx_ready),
    .request_free, .request_write, .request_waddr, .request_wdata, .request_done, .request_abort,
    .request_length, .request_mac, .request_ip, .request_port,
    .arp_valid, .arp_ready, .arp_mac, .arp_ip,
    .echo_valid, .echo_done, .echo_length, .echo_mac, .echo_ip, .echo_raddr, .echo_rdata,
    .events
  );

  net_tx u_tx (
    .clk, .rst, .own_mac(OWN_MAC), .own_ip(OWN_IP),
    .reply_valid, .reply_taken, .reply_done, .reply_refusal, .reply_buffer, .reply_length,
    .reply_header, .reply_mac, .reply_ip, .reply_port, .reply_rbuffer, .reply_raddr, .reply_rdata,
    .arp_valid, .arp_ready, .arp_mac, .arp_ip,
    .echo_valid, .echo_done, .echo_length, .echo_mac, .echo_ip, .echo_raddr, .echo_rdata,
    .frame_valid(tx_valid), .frame_data(tx_data), .frame_last(tx_last), .frame_ready(tx_ready)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endfunction

  // frame building
  function automatic void put16(ref bytes_t q, input logic [15:0] value);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t q, input logic [31:0] value);
    put16(q, value[31:16]);
    put16(q, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t q, input logic [47:0] value);
    put16(q, value[47:32]);
    put32(q, value[31:0]);
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t q, input int first, input int count,
                                           input logic [31:0] initial_sum);
    logic [31:0] sum = initial_sum;
    for (int i = 0; i < count; i += 2)
      sum += {16'd0, q[first + i], (i + 1 < count) ? q[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [47:0] source,
                                      input logic [15:0] ether_type, input bytes_t body,
                                      input bit pad = 1'b1);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, ether_type);
    foreach (body[i]) frame.push_back(body[i]);
    while (pad && frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t ipv4(input logic [7:0] protocol, input logic [31:0] source,
                                  input logic [31:0] destination, input bytes_t body,
                                  input logic [15:0] identification = 16'h1234,
                                  input int ihl = 5, input logic [15:0] flags = 16'h4000,
                                  input logic [3:0] version = 4'd4, input int length_adjust = 0,
                                  input bit bad_checksum = 1'b0);
    bytes_t packet;
    logic [15:0] checksum;
    int header_bytes = ihl < 5 ? 20 : 4 * ihl;
    packet.push_back({version, 4'(ihl)});
    packet.push_back(8'h00);
    put16(packet, 16'(header_bytes + body.size() + length_adjust));
    put16(packet, identification);
    put16(packet, flags);
    packet.push_back(8'd64);
    packet.push_back(protocol);
    put16(packet, 16'h0000);
    put32(packet, source);
    put32(packet, destination);
    for (int i = 20; i < header_bytes; i++) packet.push_back(8'h01);
    checksum = ~ones_sum(packet, 0, 4 * ihl, 0);
    if (bad_checksum) checksum ^= 16'h0001;
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    foreach (body[i]) packet.push_back(body[i]);
    return packet;
  endfunction

  // checksum mode: 0 computed, 1 zero, 2 wrong
  function automatic bytes_t udp(input logic [31:0] source, input logic [31:0] destination,
                                 input logic [15:0] source_port, input logic [15:0] destination_port,
                                 input bytes_t payload, input int mode = 0, input int length_adjust = 0);
    bytes_t datagram;
    logic [15:0] length, checksum;
    logic [31:0] pseudo;
    length = 16'(8 + payload.size() + length_adjust);
    put16(datagram, source_port);
    put16(datagram, destination_port);
    put16(datagram, length);
    put16(datagram, 16'h0000);
    foreach (payload[i]) datagram.push_back(payload[i]);
    if (mode != 1) begin
      pseudo = {16'd0, source[31:16]} + {16'd0, source[15:0]} + {16'd0, destination[31:16]}
               + {16'd0, destination[15:0]} + 32'd17 + {16'd0, length};
      checksum = ~ones_sum(datagram, 0, datagram.size(), pseudo);
      if (checksum == 16'h0000) checksum = 16'hFFFF;
      if (mode == 2) checksum ^= 16'h0100;
      datagram[6] = checksum[15:8];
      datagram[7] = checksum[7:0];
    end
    return datagram;
  endfunction

  function automatic bytes_t icmp(input logic [7:0] icmp_type, input logic [7:0] code,
                                  input logic [15:0] identifier, input logic [15:0] sequence_number,
                                  input bytes_t data, input bit bad_checksum = 1'b0);
    bytes_t message;
    logic [15:0] checksum;
    message.push_back(icmp_type);
    message.push_back(code);
    put16(message, 16'h0000);
    put16(message, identifier);
    put16(message, sequence_number);
    foreach (data[i]) message.push_back(data[i]);
    checksum = ~ones_sum(message, 0, message.size(), 0);
    if (bad_checksum) checksum ^= 16'h0010;
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    return message;
  endfunction

  function automatic bytes_t arp(input logic [15:0] operation, input logic [47:0] sender_mac,
                                 input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                 input logic [31:0] target_ip, input logic [15:0] hardware = 16'd1);
    bytes_t packet;
    put16(packet, hardware);
    put16(packet, 16'h0800);
    packet.push_back(8'd6);
    packet.push_back(8'd4);
    put16(packet, operation);
    put48(packet, sender_mac);
    put32(packet, sender_ip);
    put48(packet, target_mac);
    put32(packet, target_ip);
    return packet;
  endfunction

  function automatic bytes_t pattern(input int length, input int seed);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'((i * 7 + seed * 13 + (i >> 3)) ^ seed));
    return data;
  endfunction

  function automatic bytes_t arp_request(input logic [47:0] mac, input logic [31:0] ip,
                                         input logic [31:0] target);
    return ethernet(BROADCAST_MAC, mac, 16'h0806, arp(16'd1, mac, ip, 48'h0, target));
  endfunction

  function automatic bytes_t request_frame(input bytes_t payload, input int mode = 0,
                                           input logic [15:0] port = HOST_PORT);
    return ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                    ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, port, HOST_UDP_PORT, payload, mode)));
  endfunction

  function automatic bytes_t echo_frame(input logic [15:0] identifier, input logic [15:0] sequence_number,
                                        input bytes_t data, input bit bad_checksum = 1'b0);
    return ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                    ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, identifier, sequence_number, data, bad_checksum)));
  endfunction

  // expected transmit frames, built when they come out so that the
  // identification follows the transmit order
  class TxExpect;
    int          kind;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [15:0] identifier, sequence_number;
    bytes_t      body;
  endclass

  class RequestExpect;
    bytes_t      payload;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  endclass

  TxExpect      tx_expected[$];
  RequestExpect requests_expected[$];
  logic [15:0]  tx_identification = '0;
  int           tx_frames[3] = '{0, 0, 0};
  int           tx_order[$];

  function automatic bytes_t expected_frame(input TxExpect e, input logic [15:0] identification);
    case (e.kind)
      KIND_REPLY:
        return ethernet(e.mac, OWN_MAC, 16'h0800,
                        ipv4(8'd17, OWN_IP, e.ip, udp(OWN_IP, e.ip, HOST_UDP_PORT, e.port, e.body, 1),
                             identification), 1'b0);
      KIND_ECHO:
        return ethernet(e.mac, OWN_MAC, 16'h0800,
                        ipv4(8'd1, OWN_IP, e.ip, icmp(8'd0, 8'd0, e.identifier, e.sequence_number, e.body),
                             identification), 1'b0);
      default:
        return ethernet(e.mac, OWN_MAC, 16'h0806, arp(16'd2, OWN_MAC, OWN_IP, e.mac, e.ip), 1'b0);
    endcase
  endfunction

  function automatic void check_tx_frame(input bytes_t frame);
    int kind;
    TxExpect e;
    bytes_t expected;
    if (frame.size() < 42) begin
      fail($sformatf("transmit frame of %0d bytes", frame.size()));
      return;
    end
    if (frame[12] == 8'h08 && frame[13] == 8'h06) kind = KIND_ARP;
    else if (frame[23] == 8'd1) kind = KIND_ECHO;
    else kind = KIND_REPLY;
    tx_frames[kind]++;
    tx_order.push_back(kind);
    foreach (tx_expected[i]) begin
      if (tx_expected[i].kind == kind) begin
        e = tx_expected[i];
        tx_expected.delete(i);
        break;
      end
    end
    if (e == null) begin
      fail($sformatf("unexpected transmit frame of kind %0d", kind));
      return;
    end
    expected = expected_frame(e, tx_identification);
    if (kind != KIND_ARP) tx_identification++;
    // A recomputed checksum of 0x0000 and an updated one of 0xFFFF are both
    // correct for a message whose other words sum to 0xFFFF.
    if (kind == KIND_ECHO && expected.size() == frame.size() && expected[36] == 8'h00 && expected[37] == 8'h00
        && frame[36] == 8'hFF && frame[37] == 8'hFF) begin
      expected[36] = 8'hFF;
      expected[37] = 8'hFF;
    end
    if (expected.size() != frame.size()) begin
      fail($sformatf("kind %0d frame has %0d bytes, expected %0d", kind, frame.size(), expected.size()));
      return;
    end
    foreach (frame[i]) begin
      if (frame[i] !== expected[i]) begin
        fail($sformatf("kind %0d frame byte %0d is %02h, expected %02h", kind, i, frame[i], expected[i]));
        return;
      end
    end
  endfunction

  // transmit MAC: a gap before every frame, then one byte in every cycle
  logic tx_hold = 1'b0;
  logic tx_in_frame = 1'b0;
  int   tx_gap = 0;
  bytes_t tx_frame;

  assign tx_ready = tx_in_frame || (!tx_hold && tx_gap == 0);

  always @(posedge clk) begin
    if (tx_gap > 0) tx_gap <= tx_gap - 1;
    if (tx_in_frame && !tx_valid) fail("frame_valid dropped inside a transmit frame");
    if (tx_valid && tx_ready) begin
      tx_frame.push_back(tx_data);
      tx_in_frame <= !tx_last;
      if (tx_last) begin
        check_tx_frame(tx_frame);
        tx_frame.delete();
        tx_gap <= 20;
      end
    end
  end

  // engine, receive side
  logic [31:0] request_buffer [512];
  int request_writes = 0, requests_done = 0, requests_aborted = 0;
  logic auto_reply = 1'b0;
  TxExpect reply_jobs[$];

  always @(posedge clk) begin
    if (request_write) begin
      request_buffer[request_waddr] = request_wdata;
      request_writes++;
    end
    if (request_abort) requests_aborted++;
    if (request_done && request_abort) fail("request_done and request_abort together");
    if (request_done) begin
      RequestExpect r;
      requests_done++;
      if (requests_expected.size() == 0) begin
        fail("unexpected request_done");
      end else begin
        r = requests_expected[0];
        requests_expected.delete(0);
        if (request_length != 11'(r.payload.size()))
          fail($sformatf("request_length %0d, expected %0d", request_length, r.payload.size()));
        if (request_mac !== r.mac || request_ip !== r.ip || request_port !== r.port)
          fail("request sender fields");
        for (int i = 0; i < ((r.payload.size() + 3) & ~3); i++) begin
          logic [7:0] got, want;
          got = request_buffer[i / 4][31 - 8 * (i % 4) -: 8];
          want = i < r.payload.size() ? r.payload[i] : 8'h00;
          if (got !== want) begin
            fail($sformatf("request byte %0d is %02h, expected %02h", i, got, want));
            break;
          end
        end
        if (auto_reply) begin
          automatic TxExpect job;
          job = new;
          job.kind = KIND_REPLY;
          job.mac = request_mac;
          job.ip = request_ip;
          job.port = request_port;
          foreach (r.payload[i]) job.body.push_back(r.payload[i] ^ 8'h5A);
          reply_jobs.push_back(job);
        end
      end
    end
  end

  // engine, reply side: two reply buffers, one-cycle read
  logic [31:0] reply_memory [2][512];
  logic        reply_busy[2] = '{1'b0, 1'b0};
  int          reply_owner[$];
  int          replies_taken = 0, replies_done = 0;
  logic        next_buffer = 1'b0;

  always @(posedge clk) reply_rdata <= reply_memory[reply_rbuffer][reply_raddr];

  always @(negedge clk) begin
    if (reply_done) begin
      replies_done++;
      if (reply_owner.size() == 0) fail("reply_done without a job");
      else reply_busy[reply_owner.pop_front()] = 1'b0;
    end
  end

  initial begin
    forever begin
      TxExpect job;
      int b;
      wait (reply_jobs.size() > 0);
      job = reply_jobs[0];
      reply_jobs.delete(0);
      b = int'(next_buffer);
      next_buffer = !next_buffer;
      while (reply_busy[b]) @(negedge clk);
      @(negedge clk);
      if (job.port == 16'd0) begin
        // refusal, 20 header bytes
        job.port = HOST_PORT;
        reply_refusal = 1'b1;
        reply_length = 11'd999;
        for (int i = 0; i < 20; i++) reply_header[159 - 8 * i -: 8] = job.body[i];
      end else begin
        reply_refusal = 1'b0;
        reply_length = 11'(job.body.size());
        for (int i = 0; i < 512; i++) reply_memory[b][i] = 32'hDEADBEEF;
        for (int i = 0; i < job.body.size(); i++) reply_memory[b][i / 4][31 - 8 * (i % 4) -: 8] = job.body[i];
      end
      reply_buffer = b[0];
      reply_mac = job.mac;
      reply_ip = job.ip;
      reply_port = job.port;
      reply_valid = 1'b1;
      tx_expected.push_back(job);
      do @(negedge clk); while (!reply_taken);
      replies_taken++;
      if (!reply_refusal) begin
        reply_busy[b] = 1'b1;
        reply_owner.push_back(b);
      end else begin
        reply_owner.push_back(2);
      end
      @(posedge clk);
      reply_valid = 1'b0;
      reply_mac = '0;
      reply_header = '0;
    end
  end

  // events
  int event_count[10] = '{default: 0};
  int event_mark[10] = '{default: 0};

  always @(posedge clk) begin
    if ($countones(events) > 1) fail($sformatf("two events in one cycle: %b", events));
    for (int i = 0; i < 10; i++) if (events[i]) event_count[i]++;
  end

  task automatic expect_events(input string name, input int expected[10]);
    for (int i = 0; i < 10; i++) begin
      if (event_count[i] - event_mark[i] != expected[i])
        fail($sformatf("%s: event %0d counted %0d, expected %0d", name, i,
                       event_count[i] - event_mark[i], expected[i]));
    end
    event_mark = event_count;
  endtask

  task automatic expect_event(input string name, input int index, input int count = 1);
    int expected[10] = '{default: 0};
    if (index >= 0) expected[index] = count;
    expect_events(name, expected);
  endtask

  // In the storm, which ARP requests are answered depends on timing, so the
  // expected reply is queued when the event names the outcome.
  TxExpect storm_arp[$];

  always @(posedge clk) begin
    if (storm_arp.size() > 0 && (events[ETH_EVENT_ARP_REPLIED] || events[ETH_EVENT_ARP_IGNORED])) begin
      automatic TxExpect e;
      e = storm_arp[0];
      storm_arp.delete(0);
      if (events[ETH_EVENT_ARP_REPLIED]) begin
        if (e.port == 16'd0) fail("storm: ARP for another address answered");
        tx_expected.push_back(e);
      end
    end
  end

  // frame source: back to back unless a gap is asked for
  int stall_cycles = 0;

  task automatic send(input bytes_t frame, input int gap = 0);
    int i = 0;
    while (i < frame.size()) begin
      logic accepted;
      @(negedge clk);
      rx_valid = 1'b1;
      rx_data = frame[i];
      rx_last = i == frame.size() - 1;
      accepted = rx_ready;
      if (!accepted) stall_cycles++;
      @(posedge clk);
      if (accepted) i++;
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_last = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  task automatic settle(input int cycles = 4000);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_request(input bytes_t payload, input logic [15:0] port = HOST_PORT);
    RequestExpect r;
    r = new;
    r.payload = payload;
    r.mac = HOST_MAC;
    r.ip = HOST_IP;
    r.port = port;
    requests_expected.push_back(r);
  endtask

  task automatic expect_echo(input logic [15:0] identifier, input logic [15:0] sequence_number,
                             input bytes_t data);
    TxExpect e;
    e = new;
    e.kind = KIND_ECHO;
    e.mac = HOST_MAC;
    e.ip = HOST_IP;
    e.identifier = identifier;
    e.sequence_number = sequence_number;
    e.body = data;
    tx_expected.push_back(e);
  endtask

  task automatic expect_arp(input logic [47:0] mac, input logic [31:0] ip);
    TxExpect e;
    e = new;
    e.kind = KIND_ARP;
    e.mac = mac;
    e.ip = ip;
    tx_expected.push_back(e);
  endtask

  task automatic queue_reply(input bytes_t body, input bit refusal = 1'b0, input logic [31:0] ip = HOST_IP);
    TxExpect job;
    job = new;
    job.kind = KIND_REPLY;
    job.mac = HOST_MAC;
    job.ip = ip;
    job.port = refusal ? 16'd0 : HOST_PORT;
    job.body = body;
    reply_jobs.push_back(job);
  endtask

  task automatic expect_counts(input string name, input int writes, input int done, input int aborted);
    if (request_writes != writes || requests_done != done || requests_aborted != aborted)
      fail($sformatf("%s: %0d writes, %0d done, %0d aborted; expected %0d, %0d, %0d", name,
                     request_writes, requests_done, requests_aborted, writes, done, aborted));
    request_writes = 0;
    requests_done = 0;
    requests_aborted = 0;
  endtask

  initial begin
    #20ms;
    fail("time-out");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    bytes_t payload, data, frame;
    int lengths[$];
    int storm_frames, storm_arp_own, storm_requests;

    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    // ARP
    expect_arp(HOST_MAC, HOST_IP);
    send(arp_request(HOST_MAC, HOST_IP, OWN_IP));
    settle(300);
    expect_event("arp request", ETH_EVENT_ARP_REPLIED);

    send(arp_request(HOST_MAC, HOST_IP, OWN_IP ^ 32'h1));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0806, arp(16'd2, HOST_MAC, HOST_IP, OWN_MAC, OWN_IP)));
    send(ethernet(BROADCAST_MAC, HOST_MAC, 16'h0806, arp(16'd1, HOST_MAC, HOST_IP, 48'h0, OWN_IP, 16'd6)));
    settle(300);
    expect_event("arp for another address, arp reply, arp on another hardware", ETH_EVENT_ARP_IGNORED, 3);

    // the second ARP job waits behind a held transmitter, so the third is ignored
    tx_hold = 1'b1;
    expect_arp(48'h00_AA_00_00_00_01, 32'hC0A80101);
    expect_arp(48'h00_AA_00_00_00_02, 32'hC0A80102);
    send(arp_request(48'h00_AA_00_00_00_01, 32'hC0A80101, OWN_IP), 20);
    send(arp_request(48'h00_AA_00_00_00_02, 32'hC0A80102, OWN_IP));
    send(arp_request(48'h00_AA_00_00_00_03, 32'hC0A80103, OWN_IP));
    settle(200);
    begin
      int expected[10] = '{default: 0};
      expected[ETH_EVENT_ARP_REPLIED] = 2;
      expected[ETH_EVENT_ARP_IGNORED] = 1;
      expect_events("arp while the job waits", expected);
    end
    tx_hold = 1'b0;
    settle(300);

    // IPv4 header errors
    payload = pattern(24, 1);
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload),
                       .version(4'd6))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload),
                       .bad_checksum(1'b1))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(30, 2)),
                       .length_adjust(60))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(30, 2)),
                       .length_adjust(-39))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(30, 2)), .ihl(4))));
    settle(200);
    expect_event("version, checksum, long and short total length, IHL 4", ETH_EVENT_IP_HEADER_ERROR, 5);
    expect_counts("header errors", 0, 0, 0);

    // fragments and options
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload),
                       .flags(16'h2000))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload),
                       .flags(16'h0001))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(30, 2)), .ihl(6))));
    settle(200);
    expect_event("MF, fragment offset, options", ETH_EVENT_IP_FRAGMENT, 3);

    // wrong address
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP ^ 32'h100, udp(HOST_IP, OWN_IP ^ 32'h100, HOST_PORT,
                                                             HOST_UDP_PORT, payload))));
    send(ethernet(BROADCAST_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, 32'hFFFFFFFF, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(30, 2)))));
    settle(200);
    expect_event("other and broadcast IP", ETH_EVENT_IP_WRONG_ADDRESS, 2);

    // other protocols
    send(ethernet(OWN_MAC, HOST_MAC, 16'h86DD, pattern(60, 3)));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800, ipv4(8'd6, HOST_IP, OWN_IP, pattern(40, 4))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, 16'd53, payload))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd13, 8'd0, 16'h1, 16'h1, pattern(12, 5)))));
    settle(200);
    expect_event("IPv6, TCP, UDP port 53, ICMP timestamp", ETH_EVENT_OTHER_PROTOCOL, 4);
    expect_counts("other protocols", 0, 0, 0);

    // ICMP echo: short, odd, empty and largest data
    lengths = '{56, 33, 0, 1472};
    foreach (lengths[k]) begin
      data = pattern(lengths[k], 10 + k);
      expect_echo(16'h0BEE, 16'(k + 1), data);
      send(echo_frame(16'h0BEE, 16'(k + 1), data));
      settle(2000);
      expect_event($sformatf("echo of %0d bytes", lengths[k]), ETH_EVENT_ICMP_REPLIED);
    end

    // Echo checksums at the edges of the one's complement update: request
    // checksums of 0xF7FF (an all-zero reply, whose checksum is 0xFFFF, and
    // a reply whose words sum to 0xFFFF), 0xFFFE, which wraps, and 0x0000.
    data = '{};
    expect_echo(16'h0000, 16'h0000, data);
    send(echo_frame(16'h0000, 16'h0000, data));
    settle(200);
    data = '{8'hFF, 8'hFF};
    expect_echo(16'h0000, 16'h0000, data);
    send(echo_frame(16'h0000, 16'h0000, data));
    settle(200);
    data = '{8'hF8, 8'h00};
    expect_echo(16'h0000, 16'h0000, data);
    send(echo_frame(16'h0000, 16'h0000, data));
    settle(200);
    data = '{8'hF7, 8'hFF};
    expect_echo(16'h0000, 16'h0000, data);
    send(echo_frame(16'h0000, 16'h0000, data));
    settle(200);
    expect_event("echo checksum edges", ETH_EVENT_ICMP_REPLIED, 4);

    send(echo_frame(16'h0BEE, 16'h0010, pattern(40, 20), 1'b1));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, pattern(1473, 21)))));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd1, HOST_IP, OWN_IP, icmp(8'd8, 8'd0, 16'h1, 16'h1, {8'h01, 8'h02}),
                       .length_adjust(-4))));
    settle(300);
    expect_event("bad checksum, 1481 bytes, echo header cut short", ETH_EVENT_ICMP_DROPPED, 3);

    // echo buffer still busy
    tx_hold = 1'b1;
    data = pattern(100, 30);
    expect_echo(16'h0BEE, 16'h0020, data);
    send(echo_frame(16'h0BEE, 16'h0020, data));
    send(echo_frame(16'h0BEE, 16'h0021, pattern(100, 31)));
    settle(200);
    begin
      int expected[10] = '{default: 0};
      expected[ETH_EVENT_ICMP_REPLIED] = 1;
      expected[ETH_EVENT_ICMP_DROPPED] = 1;
      expect_events("echo while the buffer is busy", expected);
    end
    tx_hold = 1'b0;
    settle(500);

    // requests of every length near the edges, with padding and without
    lengths = '{1, 2, 3, 4, 5, 17, 18, 20, 21, 22, 23, 28, 1472};
    foreach (lengths[k]) begin
      payload = pattern(lengths[k], 40 + k);
      expect_request(payload);
      send(request_frame(payload, k % 2));
    end
    settle(200);
    expect_event("requests", -1);
    begin
      int words = 0;
      foreach (lengths[k]) words += (lengths[k] + 3) / 4;
      expect_counts("requests", words, lengths.size(), 0);
    end

    payload = pattern(40, 60);
    send(request_frame(payload, 2));
    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload, 0, 2))));
    settle(200);
    expect_event("bad UDP checksum, UDP length", ETH_EVENT_UDP_ERROR, 2);
    expect_counts("bad UDP checksum, UDP length", 20, 0, 2);

    send(ethernet(OWN_MAC, HOST_MAC, 16'h0800,
                  ipv4(8'd17, HOST_IP, OWN_IP, udp(HOST_IP, OWN_IP, HOST_PORT, HOST_UDP_PORT, payload),
                       .length_adjust(8))));
    settle(200);
    expect_event("request cut short", ETH_EVENT_IP_HEADER_ERROR);
    expect_counts("request cut short", 10, 0, 1);

    send(request_frame('{}));
    settle(200);
    expect_event("empty request", ETH_EVENT_UDP_ERROR);
    expect_counts("empty request", 0, 0, 0);

    request_free = 1'b0;
    send(request_frame(payload));
    settle(200);
    request_free = 1'b1;
    expect_event("request while busy", ETH_EVENT_REQUEST_BUSY);
    expect_counts("request while busy", 0, 0, 0);

    // replies from a buffer and refusals
    lengths = '{20, 21, 22, 23, 28, 1468};
    foreach (lengths[k]) queue_reply(pattern(lengths[k], 70 + k));
    queue_reply(pattern(20, 80), 1'b1);
    settle(6000);

    // a destination whose IPv4 header sum carries again after the first fold
    begin
      logic [31:0] header_sum, ip;
      logic [16:0] fold;
      ip = 32'hC0A80000;
      for (int low = 0; low < 65536; low++) begin
        header_sum = 32'h4500 + 32'd48 + {16'd0, tx_identification} + 32'h4000 + 32'h4011
                     + 32'h0000C0A8 + 32'h00000164 + 32'h0000C0A8 + 32'(low);
        fold = {1'b0, header_sum[15:0]} + {1'b0, header_sum[31:16]};
        if (fold[16]) begin
          ip[15:0] = 16'(low);
          break;
        end
      end
      queue_reply(pattern(20, 81), 1'b0, ip);
      settle(300);
    end

    // Replies go first, but a waiting echo and ARP job each get a turn.
    tx_hold = 1'b1;
    queue_reply(pattern(24, 90));
    settle(100);
    queue_reply(pattern(24, 91));
    queue_reply(pattern(24, 92));
    data = pattern(20, 93);
    expect_echo(16'h0001, 16'h0002, data);
    send(echo_frame(16'h0001, 16'h0002, data));
    expect_arp(HOST_MAC, HOST_IP);
    send(arp_request(HOST_MAC, HOST_IP, OWN_IP));
    settle(100);
    tx_order.delete();
    tx_hold = 1'b0;
    settle(2000);
    begin
      // echo and ARP alternate, so which of them goes first depends on the earlier tests
      bit fair;
      fair = tx_order.size() == 5 && tx_order[0] == KIND_REPLY && tx_order[2] == KIND_REPLY
                 && tx_order[4] == KIND_REPLY && tx_order[1] != KIND_REPLY && tx_order[3] != KIND_REPLY
                 && tx_order[1] != tx_order[3];
      if (!fair) fail($sformatf("transmit order %p", tx_order));
    end
    begin
      int expected[10] = '{default: 0};
      expected[ETH_EVENT_ARP_REPLIED] = 1;
      expected[ETH_EVENT_ICMP_REPLIED] = 1;
      expect_events("arbitration", expected);
    end

    // ARP storm with requests between, back to back
    auto_reply = 1'b1;
    stall_cycles = 0;
    storm_frames = 0;
    storm_arp_own = 0;
    storm_requests = 0;
    for (int n = 0; n < 400; n++) begin
      if (n % 5 == 2) begin
        payload = pattern(20 + 8 * (n % 7), n);
        expect_request(payload);
        send(request_frame(payload, n % 3 == 0));
        storm_requests++;
      end else begin
        logic [31:0] target;
        target = (n % 3 == 0) ? OWN_IP : 32'hC0A80100 + 32'(n % 200);
        begin
          automatic TxExpect e;
          e = new;
          e.kind = KIND_ARP;
          e.mac = 48'h00_BB_00_00_00_00 + 48'(n);
          e.ip = 32'hC0A80200 + 32'(n);
          e.port = 16'(target == OWN_IP);
          storm_arp.push_back(e);
        end
        send(arp_request(48'h00_BB_00_00_00_00 + 48'(n), 32'hC0A80200 + 32'(n), target));
        if (target == OWN_IP) storm_arp_own++;
      end
      storm_frames++;
    end
    settle(20000);
    if (stall_cycles > 3 * storm_frames)
      fail($sformatf("storm: %0d stall cycles over %0d frames", stall_cycles, storm_frames));
    if (requests_done != storm_requests)
      fail($sformatf("storm: %0d of %0d requests done", requests_done, storm_requests));
    if (storm_arp.size() != 0) fail($sformatf("storm: %0d ARP frames without an event", storm_arp.size()));
    $display("storm: %0d frames, %0d requests, %0d ARP for us, %0d ARP replied, %0d stall cycles",
             storm_frames, storm_requests, storm_arp_own,
             event_count[ETH_EVENT_ARP_REPLIED] - event_mark[ETH_EVENT_ARP_REPLIED], stall_cycles);
    if (event_count[ETH_EVENT_ARP_REPLIED] - event_mark[ETH_EVENT_ARP_REPLIED] < 10)
      fail("storm: fewer than 10 ARP replies");
    begin
      int expected[10] = '{default: 0};
      expected[ETH_EVENT_ARP_REPLIED] = event_count[ETH_EVENT_ARP_REPLIED] - event_mark[ETH_EVENT_ARP_REPLIED];
      expected[ETH_EVENT_ARP_IGNORED] = storm_frames - storm_requests - expected[ETH_EVENT_ARP_REPLIED];
      expect_events("storm", expected);
    end
    expect_counts("storm", request_writes, storm_requests, 0);

    settle(100);
    foreach (tx_expected[i]) fail($sformatf("frame of kind %0d not sent", tx_expected[i].kind));
    if (requests_expected.size() != 0) fail("requests not delivered");
    if (replies_taken != replies_done) fail($sformatf("%0d replies taken, %0d done", replies_taken, replies_done));
    $display("frames sent: %0d replies, %0d echo, %0d ARP", tx_frames[KIND_REPLY], tx_frames[KIND_ECHO],
             tx_frames[KIND_ARP]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

endmodule
