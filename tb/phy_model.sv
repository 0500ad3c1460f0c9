`timescale 1ns / 1ps
// Gigabit PHY at the RGMII pins of the controller. It runs its own 125 MHz
// clock with an offset and a slow wander, sends the frames queued by the
// host model, checks every frame the controller sends, and answers clause 22
// MDIO at its address. Its RGMII clock delays come up with receive off and
// transmit on, so RXC changes with the data until the controller sets the
// receive delay, and every frame sent before that counts as an error.
module phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd,
  input  wire        mdc,
  inout  wire        mdio,
  input  wire        reset_n
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;
  localparam int MIN_GAP = 12;
  localparam realtime MDIO_DELAY_NS = 5.0;
  localparam realtime TX_SETUP_NS = 1.0;
  localparam realtime TX_HOLD_NS = 1.0;

  // RGMII delay control, page 2 register 21, page select in register 22
  localparam logic [4:0] PAGE_REGISTER = 5'd22;
  localparam logic [15:0] DELAY_PAGE = 16'd2;
  localparam logic [4:0] DELAY_REGISTER = 5'd21;
  localparam int RX_DELAY_BIT = 5;
  localparam int TX_DELAY_BIT = 4;
  localparam realtime TX_DELAY_NS = 2.0;

  int errors = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int frames_dropped = 0;
  int frames_ignored = 0;
  int frames_undelayed = 0;
  int off_page_reads = 0;
  int page_writes = 0;
  int status_reads = 0;
  int verbose;

  task automatic error(input string message);
    if (errors < 20)
      $display("%t phy: ERROR %s", $realtime, message);
    errors = errors + 1;
  endtask

  // Ethernet CRC-32, reflected, one byte at a time
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

  // link partner and timing options
  real     offset_ppm;
  real     wander_ppm;
  real     wander_period_ns;
  realtime negotiation_ns;
  realtime reset_negotiation_ns;
  realtime drop_at_ns;
  realtime drop_hold_ns;
  int      partner_mbps;
  int      gap_bytes;
  int      in_band;
  int      delay_ignored;

  initial begin
    real value;
    if (!$value$plusargs("phy_verbose=%d", verbose))
      verbose = 0;
    if (!$value$plusargs("phy_ppm=%f", offset_ppm))
      offset_ppm = 300.0;
    if (!$value$plusargs("phy_wander_ppm=%f", wander_ppm))
      wander_ppm = 20.0;
    if (!$value$plusargs("phy_wander_us=%f", value))
      value = 40.0;
    wander_period_ns = value * 1000.0;
    if (!$value$plusargs("phy_negotiation_us=%f", value))
      value = 4.0;
    negotiation_ns = value * 1000.0;
    if (!$value$plusargs("phy_reset_negotiation_us=%f", value))
      value = 40.0;
    reset_negotiation_ns = value * 1000.0;
    if (!$value$plusargs("phy_drop_us=%f", value))
      value = -1.0;
    drop_at_ns = value * 1000.0;
    if (!$value$plusargs("phy_drop_hold_us=%f", value))
      value = 10.0;
    drop_hold_ns = value * 1000.0;
    if (!$value$plusargs("phy_partner=%d", partner_mbps))
      partner_mbps = 1000;
    if (!$value$plusargs("phy_gap=%d", gap_bytes))
      gap_bytes = MIN_GAP;
    if (!$value$plusargs("phy_in_band=%d", in_band))
      in_band = 1;
    if (!$value$plusargs("phy_delay_ignored=%d", delay_ignored))
      delay_ignored = 0;
  end

  // ---------------------------------------------------------------------
  // registers and link state

  logic [15:0] control;         // 0
  logic [15:0] advertise;       // 4
  logic [15:0] gigabit_control; // 9
  logic [15:0] page;            // 22
  logic [15:0] delay_control;   // 21 on page 2
  logic [15:0] paged [8][32];   // pages other than 0, by page and register
  bit          link_up;         // link resolved at some speed
  bit          link_1000;       // link up at 1000 Mb/s full duplex
  bit          link_latched;    // register 1 bit 2, latching low
  bit          negotiated;
  bit          cable_connected;
  int          negotiation_count;

  function automatic bit resolves_1000();
    if (control[12])
      return partner_mbps == 1000 && gigabit_control[9];
    return partner_mbps == 1000 && control[6] && !control[13] && control[8];
  endfunction

  task automatic set_link_down();
    if (link_up && verbose)
      $display("%t phy: link down", $realtime);
    link_up = 1'b0;
    link_1000 = 1'b0;
    link_latched = 1'b0;
    negotiated = 1'b0;
  endtask

  task automatic defaults();
    control = 16'h1140;
    advertise = 16'h01E1;
    gigabit_control = 16'h0300;
    page = 16'h0000;
    for (int p = 0; p < 8; p++)
      for (int r = 0; r < 32; r++)
        paged[p][r] = 16'h0000;
    delay_control = 16'h0000;
    delay_control[TX_DELAY_BIT] = 1'b1;
    set_link_down();
  endtask

  wire rx_delay = delay_control[RX_DELAY_BIT];
  wire tx_delay = delay_control[TX_DELAY_BIT];

  // Each restart numbers itself, so a later restart or reset cancels the
  // link-up of an earlier one.
  task automatic restart_negotiation(input realtime duration);
    int count;
    set_link_down();
    negotiation_count = negotiation_count + 1;
    count = negotiation_count;
    fork
      begin
        #(duration);
        if (count == negotiation_count && reset_n === 1'b1 && cable_connected && !control[11]) begin
          negotiated = 1'b1;
          link_up = 1'b1;
          link_1000 = resolves_1000();
          if (verbose)
            $display("%t phy: link up at %0d Mb/s", $realtime, link_1000 ? 1000 : 100);
        end
      end
    join_none
  endtask

  initial begin
    negotiation_count = 0;
    cable_connected = 1'b1;
    defaults();
  end

  always @(reset_n) begin
    negotiation_count = negotiation_count + 1;
    defaults();
    if (reset_n === 1'b1)
      restart_negotiation(reset_negotiation_ns);
  end

  initial begin
    wait (drop_at_ns >= 0.0);
    #(drop_at_ns);
    $display("%t phy: cable pulled for %.0f ns", $realtime, drop_hold_ns);
    cable_connected = 1'b0;
    negotiation_count = negotiation_count + 1;
    set_link_down();
    #(drop_hold_ns);
    cable_connected = 1'b1;
    if (reset_n === 1'b1)
      restart_negotiation(negotiation_ns);
  end

  function automatic logic [15:0] status_register();
    return {1'b0, 4'b1111, 2'b00, 1'b1, 1'b0, 1'b0, negotiated, 1'b0, 1'b1, link_latched, 1'b0, 1'b1};
  endfunction

  function automatic logic [15:0] partner_register();
    if (!negotiated)
      return 16'h0000;
    return partner_mbps == 1000 ? 16'hC5E1 : 16'h41E1;
  endfunction

  function automatic logic [15:0] gigabit_status();
    if (!negotiated || partner_mbps != 1000)
      return 16'h0000;
    return 16'h3C00;
  endfunction

  // Every register but 22 belongs to the page selected there. Page 0 holds
  // the standard registers, page 2 the delay register, and every other
  // register of a page other than 0 reads 0 until written (the model keeps
  // eight sets, chosen by the page's low three bits). Reads of
  // registers 0 to 15 off page 0 are counted, because a link poll that makes
  // one gets a wrong status.
  function automatic bit own_page_register(input logic [4:0] number);
    return page != 16'h0000 && number != PAGE_REGISTER && !(page == DELAY_PAGE && number == DELAY_REGISTER);
  endfunction

  // register 1 is read with its side effect
  function automatic logic [15:0] read_register(input logic [4:0] number);
    logic [15:0] value;
    if (own_page_register(number)) begin
      if (number < 5'd16)
        off_page_reads = off_page_reads + 1;
      return paged[page[2:0]][number];
    end
    if (number == 5'd1)
      status_reads = status_reads + 1;
    case (number)
      5'd0: value = control;
      5'd1: begin
        value = status_register();
        link_latched = link_up;
      end
      5'd2: value = 16'h4D53;
      5'd3: value = 16'h5C11;
      5'd4: value = advertise;
      5'd5: value = partner_register();
      5'd9: value = gigabit_control;
      5'd10: value = gigabit_status();
      5'd15: value = 16'h3000;
      DELAY_REGISTER: value = page == DELAY_PAGE ? delay_control : 16'h0000;
      PAGE_REGISTER: value = page;
      default: value = 16'h0000;
    endcase
    return value;
  endfunction

  task automatic write_register(input logic [4:0] number, input logic [15:0] value);
    if (verbose)
      $display("%t phy: register %0d = 0x%04x on page %0d", $realtime, number, value, page);
    if (own_page_register(number)) begin
      paged[page[2:0]][number] = value;
      return;
    end
    case (number)
      5'd0: begin
        if (value[15]) begin
          defaults();
          restart_negotiation(negotiation_ns);
        end else begin
          if (value[11])
            set_link_down();
          else if (value[9] || control[11] || value[12] != control[12])
            restart_negotiation(negotiation_ns);
          control = value & 16'h7DC0;
        end
      end
      5'd4: advertise = value & 16'h2DFF | 16'h0001;
      5'd9: gigabit_control = value & 16'hFF00;
      DELAY_REGISTER: if (page == DELAY_PAGE && !delay_ignored) begin
        delay_control[RX_DELAY_BIT] = value[RX_DELAY_BIT];
        delay_control[TX_DELAY_BIT] = value[TX_DELAY_BIT];
      end
      PAGE_REGISTER: begin
        page = value;
        page_writes = page_writes + 1;
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------
  // MDIO slave, clause 22

  logic mdio_drive;
  logic mdio_value;
  assign mdio = mdio_drive ? mdio_value : 1'bz;

  int          mdio_ones;
  int          mdio_bit;     // bits of the frame after the preamble, -1 in the preamble
  logic [13:0] mdio_header;
  logic [15:0] mdio_data;
  logic [15:0] mdio_out;
  bit          mdio_read;
  bit          mdio_mine;

  initial begin
    mdio_drive = 1'b0;
    mdio_value = 1'b1;
    mdio_ones = 0;
    mdio_bit = -1;
  end

  // The reset pin also drops a frame that the controller's own reset cut
  // short, since MDC stays low through that reset.
  always @(negedge reset_n) begin
    mdio_ones = 0;
    mdio_bit = -1;
    mdio_drive <= 1'b0;
  end

  always @(posedge mdc) begin
    logic value;
    value = mdio;
    if (reset_n !== 1'b1) begin
      mdio_ones = 0;
      mdio_bit = -1;
      mdio_drive <= 1'b0;
    end else if (mdio_bit < 0) begin
      if (value === 1'b1)
        mdio_ones = mdio_ones + 1;
      else if (value === 1'b0 && mdio_ones >= 32) begin
        mdio_bit = 1;
        mdio_header = 14'd0;
      end else begin
        if (value !== 1'b0)
          error("MDIO is unknown between frames");
        mdio_ones = 0;
      end
    end else begin
      if (value !== 1'b0 && value !== 1'b1)
        error($sformatf("MDIO is unknown in bit %0d of a frame", mdio_bit));
      if (mdio_bit < 14) begin
        mdio_header = {mdio_header[12:0], value};
        mdio_bit = mdio_bit + 1;
        if (mdio_bit == 14) begin
          mdio_read = mdio_header[11:10] == 2'b10;
          mdio_mine = mdio_header[9:5] == ADDRESS;
          if (mdio_header[13:12] != 2'b01 || mdio_header[11] == mdio_header[10]) begin
            error($sformatf("MDIO frame with start 0b%b and operation 0b%b",
                            mdio_header[13:12], mdio_header[11:10]));
            mdio_mine = 1'b0;
          end
        end
      end else begin
        mdio_bit = mdio_bit + 1;
        if (mdio_mine && mdio_read) begin
          // first turnaround bit sampled, the PHY drives from now on
          if (mdio_bit == 15) begin
            mdio_out = read_register(mdio_header[4:0]);
            mdio_value <= #(MDIO_DELAY_NS) 1'b0;
            mdio_drive <= #(MDIO_DELAY_NS) 1'b1;
          end else if (mdio_bit <= 31)
            mdio_value <= #(MDIO_DELAY_NS) mdio_out[31 - mdio_bit];
          else
            mdio_drive <= #(MDIO_DELAY_NS) 1'b0;
        end else if (mdio_mine) begin
          if (mdio_bit == 15 && value !== 1'b1 || mdio_bit == 16 && value !== 1'b0)
            error($sformatf("MDIO write turnaround bit %0d is %b", mdio_bit - 15, value));
          if (mdio_bit >= 17)
            mdio_data = {mdio_data[14:0], value};
          if (mdio_bit == 32)
            write_register(mdio_header[4:0], mdio_data);
        end
        if (mdio_bit == 32) begin
          mdio_bit = -1;
          mdio_ones = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // frames to the controller (RXC, RX_CTL, RXD)

  byte unsigned send_bytes [$];
  int           send_lengths [$];
  bit           send_bad_fcs [$];
  // initialized here, because the host may queue a frame at time 0
  int           send_pending = 0;
  int           send_count = 0;

  // test hooks: hold queued frames back, send runts unpadded, deliver
  // frames whatever the link state
  bit           hold = 1'b0;
  bit           pad = 1'b1;
  bit           deliver_always = 1'b0;

  task automatic send_byte(input byte unsigned value);
    send_bytes.push_back(value);
    send_count = send_count + 1;
  endtask

  task automatic send_end(input bit bad_fcs);
    send_lengths.push_back(send_count);
    send_bad_fcs.push_back(bad_fcs);
    send_count = 0;
    send_pending = send_pending + 1;
  endtask

  // line bytes of the frame on the wire
  byte unsigned line [$];
  int           line_index;
  int           idle_bytes;
  bit           sending;

  task automatic next_line_byte(output logic dv, output logic [7:0] value);
    int length;
    logic [31:0] crc;
    if (!sending && send_pending > 0 && idle_bytes >= gap_bytes && !hold) begin
      length = send_lengths.pop_front();
      line.delete();
      for (int k = 0; k < 7; k++)
        line.push_back(8'h55);
      line.push_back(8'hD5);
      crc = 32'hFFFF_FFFF;
      for (int k = 0; k < length; k++) begin
        line.push_back(send_bytes[0]);
        crc = crc_step(crc, send_bytes.pop_front());
      end
      for (int k = length; pad && k < MIN_FRAME - 4; k++) begin
        line.push_back(8'h00);
        crc = crc_step(crc, 8'h00);
      end
      crc = ~crc;
      if (send_bad_fcs.pop_front())
        crc = crc ^ 32'h0000_0100;
      for (int k = 0; k < 4; k++)
        line.push_back(crc[8 * k +: 8]);
      send_pending = send_pending - 1;
      if (!link_1000 && !deliver_always) begin
        frames_dropped = frames_dropped + 1;
        if (verbose)
          $display("%t phy: frame of %0d bytes dropped, the link is down", $realtime, length);
      end else begin
        sending = 1'b1;
        line_index = 0;
        frames_sent = frames_sent + 1;
        if (!rx_delay) begin
          frames_undelayed = frames_undelayed + 1;
          error($sformatf("frame of %0d bytes sent with the receive clock delay off", length));
        end
      end
    end
    if (sending) begin
      dv = 1'b1;
      value = line[line_index];
      line_index = line_index + 1;
      if (line_index == line.size()) begin
        sending = 1'b0;
        idle_bytes = 0;
      end
    end else begin
      // in-band status: duplex, speed, link
      dv = 1'b0;
      value = in_band ? {2{1'b1, link_1000 ? 2'b10 : 2'b01, link_up}} : 8'h00;
      if (idle_bytes < 1_000_000)
        idle_bytes = idle_bytes + 1;
    end
  endtask

  // The data change on the PHY's clock. RXC follows a quarter period later
  // with the internal receive delay on, and changes with the data without it.
  real     clock_ppm;
  realtime half_ns;
  realtime data_edge;
  realtime start_ns;

  initial begin : receive_clock
    logic dv;
    logic [7:0] value;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'd0;
    sending = 1'b0;
    idle_bytes = MIN_GAP;
    if (!$value$plusargs("phy_phase_ns=%f", start_ns))
      start_ns = 1.3;
    data_edge = start_ns;
    forever begin
      clock_ppm = offset_ppm + wander_ppm * $sin(6.283185307179586 * data_edge / wander_period_ns);
      half_ns = (link_up && !link_1000 ? 20.0 : 4.0) / (1.0 + clock_ppm * 1.0e-6);
      #(data_edge - $realtime);
      next_line_byte(dv, value);
      rx_ctl = dv;
      rxd = value[3:0];
      #(data_edge + (rx_delay ? half_ns / 2.0 : 0.0) - $realtime);
      rxc = 1'b1;
      data_edge = data_edge + half_ns;
      #(data_edge - $realtime);
      rx_ctl = dv;
      rxd = value[7:4];
      #(data_edge + (rx_delay ? half_ns / 2.0 : 0.0) - $realtime);
      rxc = 1'b0;
      data_edge = data_edge + half_ns;
    end
  end

  // ---------------------------------------------------------------------
  // frames from the controller (TXC, TX_CTL, TXD), sampled on both edges of
  // TXC, or of TXC 2 ns later with the internal transmit delay on

  wire txc_late;
  wire txc_sample;

  assign #(TX_DELAY_NS) txc_late = txc;
  assign txc_sample = tx_delay ? txc_late : txc;

  byte unsigned received_bytes [$];
  int           received_lengths [$];
  int           received_pending = 0;

  task automatic take_frame(output int length);
    length = received_lengths.pop_front();
    received_pending = received_pending - 1;
  endtask

  function automatic byte unsigned take_byte();
    return received_bytes.pop_front();
  endfunction

  byte unsigned frame [$];
  logic [3:0]   rise_data;
  logic         rise_ctl;
  bit           in_frame;
  bit           frame_error;
  int           gap_count;
  realtime      tx_change;
  realtime      txc_edge;

  initial begin
    in_frame = 1'b0;
    gap_count = MIN_GAP;
    tx_change = -100.0;
    txc_edge = -100.0;
  end

  // setup and hold of TXD and TX_CTL around both sampling edges
  always @(txd or tx_ctl) begin
    tx_change = $realtime;
    if (link_up && reset_n === 1'b1 && $realtime - txc_edge < TX_HOLD_NS)
      error($sformatf("TXD or TX_CTL changed %.3f ns after a sampling edge", $realtime - txc_edge));
  end

  always @(txc_sample) begin
    if (link_up && reset_n === 1'b1 && $realtime - tx_change < TX_SETUP_NS)
      error($sformatf("TXD or TX_CTL changed %.3f ns before a sampling edge", $realtime - tx_change));
    txc_edge = $realtime;
  end

  always @(posedge txc_sample) begin
    rise_data = txd;
    rise_ctl = tx_ctl;
  end

  task automatic end_of_frame();
    int length;
    logic [31:0] crc;
    bit preamble_ok;
    length = frame.size() - 8;
    if (!link_1000) begin
      frames_ignored = frames_ignored + 1;
      return;
    end
    preamble_ok = frame.size() >= 8;
    for (int k = 0; preamble_ok && k < 8; k++)
      preamble_ok = frame[k] == (k == 7 ? 8'hD5 : 8'h55);
    if (!preamble_ok) begin
      error($sformatf("preamble and SFD %02x %02x %02x %02x %02x %02x %02x %02x", frame[0], frame[1], frame[2],
                      frame[3], frame[4], frame[5], frame[6], frame[7]));
      frame_error = 1'b1;
    end
    if (length < MIN_FRAME || length > MAX_FRAME) begin
      error($sformatf("frame of %0d bytes", length));
      frame_error = 1'b1;
    end
    if (!frame_error) begin
      crc = 32'hFFFF_FFFF;
      for (int k = 8; k < frame.size(); k++)
        crc = crc_step(crc, frame[k]);
      if (crc != 32'hDEBB_20E3) begin
        error($sformatf("FCS error in a frame of %0d bytes", length));
        frame_error = 1'b1;
      end
    end
    if (frame_error)
      return;
    for (int k = 8; k < frame.size() - 4; k++)
      received_bytes.push_back(frame[k]);
    received_lengths.push_back(length - 4);
    received_pending = received_pending + 1;
    frames_received = frames_received + 1;
    if (verbose)
      $display("%t phy: frame of %0d bytes from the controller", $realtime, length);
  endtask

  always @(negedge txc_sample) begin
    logic enable, fault;
    logic [7:0] value;
    enable = rise_ctl;
    fault = rise_ctl ^ tx_ctl;
    value = {txd, rise_data};
    if (reset_n !== 1'b1) begin
      in_frame = 1'b0;
      gap_count = MIN_GAP;
    end else if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_error = 1'b0;
        frame.delete();
        if (gap_count < MIN_GAP && link_1000) begin
          error($sformatf("inter-frame gap of %0d bytes", gap_count));
          frame_error = 1'b1;
        end
      end
      if (fault !== 1'b0 && link_1000) begin
        error("TX_ER during a frame");
        frame_error = 1'b1;
      end
      if ((^value) === 1'bx && link_1000) begin
        error("unknown TXD during a frame");
        frame_error = 1'b1;
      end
      frame.push_back(value);
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        gap_count = 0;
        end_of_frame();
      end
      if (gap_count < 1_000_000)
        gap_count = gap_count + 1;
      if (link_1000 && (enable !== 1'b0 || fault !== 1'b0))
        error($sformatf("TX_CTL is %b%b between frames", enable, tx_ctl));
    end
  end

endmodule
