`timescale 1ns / 1fs
// Transmit MAC looped to the receive MAC through the RGMII nibble ports, with
// the receive clock 100 ppm above and then below eth.
module mac_tb;
  import amber_pkg::*;

  localparam logic [47:0] STATION = 48'h02_41_4D_53_00_01;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int WIRE_GAP = 12;

  typedef enum int {
    INJ_NONE,
    INJ_CRC,
    INJ_RUNT,
    INJ_RUNT_BAD_CRC,
    INJ_RX_ER,
    INJ_NO_SFD,
    INJ_NO_PREAMBLE,
    INJ_BAD_PREAMBLE,
    INJ_SHORT_PREAMBLE
  } inject_t;

  class Frame;
    byte unsigned data[$];
    inject_t inject;
    int id;
  endclass

  class WireFrame;
    byte unsigned symbol[$];
    bit error[$];
    bit overflow;
    bit cancelled;
    int id;
  endclass

  // clocks and resets
  real rx_half = 4.0;
  logic eth_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic eth_rst = 1'b1;
  logic rx_rst = 1'b1;
  logic tx_rst = 1'b1;

  always #4.0 eth_clk = ~eth_clk;
  always #(rx_half) rx_clk = ~rx_clk;

  // transmit MAC
  logic       tx_enable = 1'b1;
  logic       src_valid = 1'b0;
  logic [7:0] src_data = '0;
  logic       src_last = 1'b0;
  logic       src_ready;
  logic       frame_sent;
  logic [3:0] tx_data_rise, tx_data_fall;
  logic       tx_ctl_rise, tx_ctl_fall;

  mac_tx u_tx (
    .clk(eth_clk),
    .rst(tx_rst),
    .enable(tx_enable),
    .frame_valid(src_valid),
    .frame_data(src_data),
    .frame_last(src_last),
    .frame_ready(src_ready),
    .frame_sent,
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall
  );

  // receive MAC
  logic       rx_enable = 1'b1;
  logic [3:0] rx_data_rise = '0;
  logic [3:0] rx_data_fall = '0;
  logic       rx_ctl_rise = 1'b0;
  logic       rx_ctl_fall = 1'b0;
  logic [RX_EVENTS-1:0] rx_events;
  logic       dst_valid, dst_last;
  logic [7:0] dst_data;
  logic       dst_ready = 1'b0;

  mac_rx u_rx (
    .rx_clk,
    .rx_rst,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .rx_events,
    .eth_clk,
    .eth_rst,
    .own_mac(STATION),
    .enable(rx_enable),
    .frame_valid(dst_valid),
    .frame_data(dst_data),
    .frame_last(dst_last),
    .frame_ready(dst_ready)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input byte unsigned data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'd0);
    return next;
  endfunction

  function automatic logic [31:0] crc_of(input byte unsigned data[$]);
    logic [31:0] crc = '1;
    foreach (data[i]) crc = crc_step(crc, data[i]);
    return crc;
  endfunction

  // source into mac_tx
  Frame source_queue[$];
  Frame line_expect[$];
  Frame source_frame;
  int source_position = 0;
  int source_wait = 0;
  int next_id = 0;
  bit source_busy = 1'b0;

  always @(posedge eth_clk) begin
    if (tx_rst) begin
      src_valid <= 1'b0;
      source_busy = 1'b0;
    end else begin
      if (source_busy && src_valid && src_ready) begin
        source_position++;
        if (source_position == source_frame.data.size()) begin
          src_valid <= 1'b0;
          source_busy = 1'b0;
          source_wait = $urandom_range(0, 3);
        end else begin
          src_data <= source_frame.data[source_position];
          src_last <= source_position == source_frame.data.size() - 1;
        end
      end else if (source_busy && source_position > 0 && !src_ready) begin
        fail("mac_tx dropped frame_ready inside a frame");
      end

      if (!source_busy) begin
        if (source_wait > 0) begin
          source_wait--;
        end else if (source_queue.size() > 0) begin
          source_frame = source_queue.pop_front();
          source_busy = 1'b1;
          source_position = 0;
          src_valid <= 1'b1;
          src_data <= source_frame.data[0];
          src_last <= source_frame.data.size() == 1;
          if (tx_enable) line_expect.push_back(source_frame);
        end
      end
    end
  end

  // line monitor behind mac_tx, hands each frame to the wire
  WireFrame wire_queue[$];
  byte unsigned line[$];
  bit line_active = 1'b0;
  int line_idle = 100;
  int line_frames = 0;
  int sent_pulses = 0;

  function automatic void check_line();
    Frame expected;
    WireFrame packet;
    byte unsigned body[$];
    int padded;

    if (line_expect.size() == 0) begin
      fail("frame on the line that was not sent");
      return;
    end
    expected = line_expect.pop_front();
    line_frames++;
    for (int i = 0; i < 7; i++)
      if (line[i] != 8'h55) fail($sformatf("frame %0d: preamble byte %0d is %02x", expected.id, i, line[i]));
    if (line[7] != 8'hD5) fail($sformatf("frame %0d: SFD is %02x", expected.id, line[7]));
    body = line[8:$];
    padded = expected.data.size() < 60 ? 60 : expected.data.size();
    if (body.size() != padded + 4) begin
      fail($sformatf("frame %0d: %0d bytes on the line, expected %0d", expected.id, body.size(), padded + 4));
    end else begin
      foreach (expected.data[i])
        if (body[i] != expected.data[i]) begin
          fail($sformatf("frame %0d: byte %0d is %02x, sent %02x", expected.id, i, body[i], expected.data[i]));
          break;
        end
      for (int i = expected.data.size(); i < padded; i++)
        if (body[i] != 8'h00) fail($sformatf("frame %0d: pad byte %0d not zero", expected.id, i));
    end
    if (crc_of(body) != CRC_RESIDUE) fail($sformatf("frame %0d: FCS wrong on the line", expected.id));

    // line to wire, with the frame's fault
    packet = new;
    packet.id = expected.id;
    packet.symbol = line;
    case (expected.inject)
      INJ_CRC: packet.symbol[8 + 20] ^= 8'h08;
      INJ_RUNT, INJ_RUNT_BAD_CRC: begin
        logic [31:0] fcs;
        body = body[0:58];
        fcs = ~crc_of(body);
        if (expected.inject == INJ_RUNT_BAD_CRC) fcs ^= 32'h1;
        for (int i = 0; i < 4; i++) body.push_back(fcs[8*i +: 8]);
        packet.symbol = line[0:7];
        foreach (body[i]) packet.symbol.push_back(body[i]);
      end
      INJ_NO_SFD: packet.symbol[7] = 8'h55;
      INJ_NO_PREAMBLE: packet.symbol = line[7:$];
      INJ_BAD_PREAMBLE: packet.symbol[3] = 8'h57;
      INJ_SHORT_PREAMBLE: packet.symbol = line[6:$];
      default: ;
    endcase
    foreach (packet.symbol[i]) packet.error.push_back(1'b0);
    if (expected.inject == INJ_RX_ER) packet.error[8 + 30] = 1'b1;
    wire_queue.push_back(packet);
  endfunction

  always @(posedge eth_clk) begin
    if (frame_sent) sent_pulses++;
    if (tx_ctl_rise !== tx_ctl_fall) fail("TX_ER set by mac_tx");
    if (tx_ctl_rise === 1'b1) begin
      if (!line_active) begin
        if (line_idle < 12) fail($sformatf("inter-frame gap of %0d byte times", line_idle));
        line.delete();
        line_active = 1'b1;
      end
      line.push_back({tx_data_fall, tx_data_rise});
    end else begin
      if (line_active) begin
        line_active = 1'b0;
        line_idle = 0;
        check_line();
      end
      line_idle++;
    end
  end

  // wire into mac_rx, on the receive clock
  byte unsigned expect_queue[$][$];
  int expect_events[RX_EVENTS];
  int seen_events[RX_EVENTS];
  WireFrame wire_frame;
  int wire_position = 0;
  int wire_idle = 100;
  bit wire_hold = 1'b0;
  bit wire_busy = 1'b0;
  bit wire_enable;

  function automatic int classify(input WireFrame packet, input bit enabled);
    byte unsigned body[$];
    int start = 0;
    logic [47:0] destination;

    foreach (packet.error[i]) if (packet.error[i]) return RX_EVENT_ERROR;
    while (start < packet.symbol.size() && packet.symbol[start] == 8'h55) start++;
    if (start == 0 || start >= packet.symbol.size() || packet.symbol[start] != 8'hD5)
      return RX_EVENT_ERROR;
    body = packet.symbol[start+1:$];
    if (body.size() < 64) return RX_EVENT_RUNT;
    if (body.size() > 1518) return RX_EVENT_OVERSIZE;
    if (crc_of(body) != CRC_RESIDUE) return RX_EVENT_CRC_ERROR;
    destination = {body[0], body[1], body[2], body[3], body[4], body[5]};
    if (!enabled || !(destination == STATION || destination == '1)) return RX_EVENT_FILTERED;
    if (packet.overflow) return RX_EVENT_OVERFLOW;
    return RX_EVENT_FRAME_OK;
  endfunction

  function automatic void finish_wire(input WireFrame packet);
    int verdict;
    byte unsigned body[$];

    if (packet.cancelled) return;
    verdict = classify(packet, wire_enable);
    expect_events[verdict]++;
    if (verdict == RX_EVENT_FRAME_OK) begin
      int start = 0;
      while (packet.symbol[start] != 8'hD5) start++;
      body = packet.symbol[start+1:packet.symbol.size()-5];
      expect_queue.push_back(body);
    end
  endfunction

  always @(posedge rx_clk) begin
    if (rx_rst && wire_busy) wire_frame.cancelled = 1'b1;

    if (!wire_busy && !wire_hold && wire_queue.size() > 0 && wire_idle >= WIRE_GAP) begin
      wire_frame = wire_queue.pop_front();
      wire_busy = 1'b1;
      wire_position = 0;
      wire_enable = rx_enable;
    end

    if (wire_busy && wire_position < wire_frame.symbol.size()) begin
      {rx_data_fall, rx_data_rise} <= wire_frame.symbol[wire_position];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= ~wire_frame.error[wire_position];
      wire_position++;
      wire_idle = 0;
    end else begin
      {rx_data_fall, rx_data_rise} <= 8'h00;
      rx_ctl_rise <= 1'b0;
      rx_ctl_fall <= 1'b0;
      if (wire_busy) begin
        finish_wire(wire_frame);
        wire_busy = 1'b0;
      end
      wire_idle++;
    end
  end

  // events
  always @(posedge rx_clk) begin
    if (!rx_rst) begin
      if ($countones(rx_events) > 1) fail($sformatf("two events at once: %b", rx_events));
      for (int k = 0; k < RX_EVENTS; k++) if (rx_events[k]) seen_events[k]++;
    end
  end

  // FIFO use while the stream is measured
  bit measure = 1'b0;
  int peak_use = 0;

  always @(posedge rx_clk) begin
    if (measure && int'(u_rx.u_fifo.used) > peak_use) peak_use = int'(u_rx.u_fifo.used);
  end

  // frames out of mac_rx
  function automatic bit same(input byte unsigned a[$], input byte unsigned b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  logic eth_rst_seen = 1'b1;
  byte unsigned received[$];
  int ready_percent = 100;
  int delivered = 0;

  always @(posedge eth_clk) begin
    if (eth_rst) begin
      received.delete();
      expect_queue.delete();
      if (wire_busy) wire_frame.overflow = 1'b1;
      if (eth_rst_seen && dst_valid) fail("frame_valid high in eth reset");
    end else if (ready_percent == 100 && dst_ready && !dst_valid && received.size() > 0) begin
      fail($sformatf("frame_valid dropped after %0d bytes of a frame", received.size()));
    end else if (dst_valid && dst_ready) begin
      received.push_back(dst_data);
      if (dst_last) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected frame of %0d bytes from mac_rx", received.size()));
        end else begin
          byte unsigned expected[$];
          expected = expect_queue.pop_front();
          if (!same(received, expected))
            fail($sformatf("frame of %0d bytes from mac_rx differs from the %0d sent",
                           received.size(), expected.size()));
        end
        delivered++;
        received.delete();
      end
    end
    dst_ready <= $urandom_range(0, 99) < ready_percent;
    eth_rst_seen <= eth_rst;
  end

  // stimulus
  task automatic send(input int length, input logic [47:0] destination,
                      input inject_t inject = INJ_NONE);
    Frame frame = new;
    frame.id = next_id++;
    frame.inject = inject;
    for (int i = 0; i < 6; i++) frame.data.push_back(destination[47 - 8*i -: 8]);
    for (int i = 0; i < 6; i++) frame.data.push_back(i == 5 ? 8'(frame.id) : 8'h00);
    frame.data.push_back(8'h08);
    frame.data.push_back(8'h00);
    while (frame.data.size() < length) frame.data.push_back(8'($urandom));
    source_queue.push_back(frame);
  endtask

  function automatic logic [47:0] random_destination();
    int pick = $urandom_range(0, 99);
    if (pick < 55) return STATION;
    if (pick < 70) return '1;
    if (pick < 85) return STATION ^ (48'd1 << $urandom_range(0, 39));
    return {24'h01005E, 24'($urandom)};
  endfunction

  task automatic wait_queue(input int frames, input int limit);
    int cycles = 0;
    while (wire_queue.size() < frames) begin
      @(posedge eth_clk);
      if (++cycles > limit) begin
        fail($sformatf("%0d frames never reached the wire", frames));
        return;
      end
    end
  endtask

  // everything sent has left the wire and been read
  task automatic drain(input string what);
    int cycles = 0;
    forever begin
      @(posedge eth_clk);
      if (source_queue.size() == 0 && !source_busy && !line_active && wire_queue.size() == 0
          && !wire_busy && expect_queue.size() == 0 && received.size() == 0) break;
      if (++cycles > 400_000) begin
        fail($sformatf("%s did not drain: %0d to send, %0d on the wire, %0d expected",
                       what, source_queue.size(), wire_queue.size(), expect_queue.size()));
        return;
      end
    end
    repeat (64) @(posedge eth_clk);
  endtask

  task automatic check_events(input string what);
    for (int k = 0; k < RX_EVENTS; k++)
      if (seen_events[k] != expect_events[k])
        fail($sformatf("%s: event %0d seen %0d times, expected %0d", what, k, seen_events[k],
                       expect_events[k]));
  endtask

  task automatic wait_wire(input int id, input int position);
    int cycles = 0;
    while (!(wire_busy && wire_frame.id == id && wire_position > position)) begin
      @(posedge rx_clk);
      if (++cycles > 200_000) begin
        fail($sformatf("frame %0d never reached wire byte %0d", id, position));
        return;
      end
    end
  endtask

  task automatic run_phase(input string name);
    int first;

    $display("%t phase %s, rx half period %.4f ns", $realtime, name, rx_half);

    // random traffic
    ready_percent = 90;
    repeat (40) send($urandom_range(14, 1514), random_destination());
    drain({name, " random"});
    check_events({name, " random"});

    // faults and boundaries
    send(60, STATION);
    send(1514, STATION);
    send(1515, STATION);
    send(200, STATION, INJ_CRC);
    send(200, STATION, INJ_RUNT);
    send(200, STATION, INJ_RUNT_BAD_CRC);
    send(300, STATION, INJ_RX_ER);
    send(100, STATION, INJ_NO_SFD);
    send(100, STATION, INJ_NO_PREAMBLE);
    send(100, STATION, INJ_BAD_PREAMBLE);
    send(100, STATION, INJ_SHORT_PREAMBLE);
    send(100, STATION ^ 48'h1);
    send(100, 48'h01005E000001);
    send(100, '1);
    drain({name, " faults"});
    check_events({name, " faults"});

    // receiver disabled
    rx_enable = 1'b0;
    repeat (20) @(posedge eth_clk);
    send(100, STATION);
    send(100, '1);
    drain({name, " receiver disabled"});
    rx_enable = 1'b1;
    repeat (20) @(posedge eth_clk);
    check_events({name, " receiver disabled"});

    // transmitter disabled: frames are taken and the line stays idle
    tx_enable = 1'b0;
    send(100, STATION);
    send(1000, STATION);
    drain({name, " transmitter disabled"});
    tx_enable = 1'b1;

    // back-to-back maximum frames, read one byte per cycle
    ready_percent = 100;
    wire_hold = 1'b1;
    first = next_id;
    repeat (16) send(1514, STATION);
    wait_queue(16, 400_000);
    peak_use = 0;
    measure = 1'b1;
    wire_hold = 1'b0;
    drain({name, " back to back"});
    measure = 1'b0;
    check_events({name, " back to back"});
    $display("%t %s back to back: 16 frames, peak FIFO use %0d words", $realtime, name, peak_use);

    // a frame that does not fit is dropped whole
    ready_percent = 0;
    wire_hold = 1'b1;
    repeat (3) send(1514, STATION);
    wait_queue(3, 100_000);
    wire_queue[2].overflow = 1'b1;
    wire_hold = 1'b0;
    while (wire_queue.size() > 0 || wire_busy) @(posedge eth_clk);
    repeat (200) @(posedge eth_clk);
    ready_percent = 100;
    drain({name, " overflow"});
    check_events({name, " overflow"});

    // rgmii_rx reset in the middle of a frame, while eth reads a committed one
    ready_percent = 30;
    wire_hold = 1'b1;
    first = next_id;
    send(1000, STATION);
    send(1200, STATION);
    send(1500, STATION);
    wait_queue(3, 100_000);
    wire_hold = 1'b0;
    wait_wire(first + 1, 600);
    if (received.size() == 0) fail("eth was not part way through a frame at the rgmii_rx reset");
    @(negedge rx_clk);
    rx_rst = 1'b1;
    repeat (8) @(negedge rx_clk);
    rx_rst = 1'b0;
    ready_percent = 90;
    repeat (20) send($urandom_range(14, 1514), random_destination());
    drain({name, " rgmii_rx reset"});
    check_events({name, " rgmii_rx reset"});

    // eth reset in the middle of a frame, while eth reads a committed one
    ready_percent = 30;
    wire_hold = 1'b1;
    first = next_id;
    send(800, STATION);
    send(1400, STATION);
    send(500, STATION);
    wait_queue(3, 100_000);
    wire_hold = 1'b0;
    wait_wire(first + 1, 500);
    if (received.size() == 0) fail("eth was not part way through a frame at the eth reset");
    @(negedge eth_clk);
    eth_rst = 1'b1;
    repeat (6) @(negedge eth_clk);
    eth_rst = 1'b0;
    ready_percent = 90;
    repeat (20) send($urandom_range(14, 1514), random_destination());
    drain({name, " eth reset"});
    check_events({name, " eth reset"});
  endtask

  initial begin
    repeat (20) @(negedge eth_clk);
    tx_rst = 1'b0;
    eth_rst = 1'b0;
    @(negedge rx_clk);
    rx_rst = 1'b0;
    repeat (50) @(posedge eth_clk);

    rx_half = 4.0 / 1.0001;
    repeat (4) @(posedge eth_clk);
    run_phase("rx +100 ppm");
    rx_half = 4.0 / 0.9999;
    repeat (4) @(posedge eth_clk);
    run_phase("rx -100 ppm");

    if (sent_pulses != line_frames)
      fail($sformatf("%0d frame_sent pulses for %0d frames on the line", sent_pulses, line_frames));
    $display("%0d frames on the line, %0d delivered, events ok %0d crc %0d runt %0d oversize %0d "
             , line_frames, delivered, seen_events[RX_EVENT_FRAME_OK],
             seen_events[RX_EVENT_CRC_ERROR], seen_events[RX_EVENT_RUNT],
             seen_events[RX_EVENT_OVERSIZE]);
    $display("  filtered %0d overflow %0d error %0d", seen_events[RX_EVENT_FILTERED],
             seen_events[RX_EVENT_OVERFLOW], seen_events[RX_EVENT_ERROR]);
    if (errors == 0) begin
      $display("UNIT PASS mac_tb");
      $finish;
    end else begin
      $display("UNIT FAIL mac_tb, %0d errors", errors);
      $fatal(1, "mac_tb failed");
    end
  end

  initial begin
    #20ms;
    $display("UNIT FAIL mac_tb, time-out");
    $fatal(1, "mac_tb timed out");
  end

endmodule
