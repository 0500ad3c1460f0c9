// Receive network layer on eth. We parse each frame from mac_rx as it streams
// past, one byte per cycle, and capture the fields and partial checksums we
// need at fixed offsets. UDP payload to the register port is written into the
// engine's receive buffer while it arrives, and ICMP echo messages go into our
// own echo buffer. The checks that need the whole frame are settled in the
// three cycles after its last byte, the only cycles in which frame_ready is low.
module net_rx (
  input  logic        clk,
  input  logic        rst,
  // mac_rx has already filtered on the destination address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] own_mac,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] own_ip,

  // frames from mac_rx
  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  output logic        frame_ready,

  // requests into a receive buffer of proto_engine
  input  logic        request_free,
  output logic        request_write,
  output logic [8:0]  request_waddr,
  output logic [31:0] request_wdata,
  output logic        request_done,
  output logic        request_abort,
  output logic [10:0] request_length,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,

  // ARP and echo replies to net_tx
  output logic        arp_valid,
  input  logic        arp_ready,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  output logic        echo_valid,
  input  logic        echo_done,
  output logic [10:0] echo_length,
  output logic [47:0] echo_mac,
  output logic [31:0] echo_ip,
  input  logic [10:0] echo_raddr,
  output logic [7:0]  echo_rdata,

  output logic [9:0]  events
);

  import amber_pkg::*;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0] PROTOCOL_ICMP = 8'd1;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] ECHO_LENGTH_MAX = 16'd1480;

  typedef enum logic [1:0] {
    RECEIVE,
    DRAIN,
    FOLD,
    DECIDE
  } state_t;

  state_t      state;
  logic        beat;
  logic [7:0]  data;
  logic [10:0] offset;

  assign frame_ready = state == RECEIVE;
  assign beat = frame_valid && frame_ready;
  assign data = frame_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
    end else begin
      case (state)
        RECEIVE: if (beat && frame_last) state <= DRAIN;
        DRAIN:   state <= FOLD;
        FOLD:    state <= DECIDE;
        default: state <= RECEIVE;
      endcase
    end
  end

  // Byte position, held at its maximum on an oversize frame. The header
  // fields are all in the first 64 bytes. Their positions are decoded a byte
  // ahead into flops: at[k] is high while the byte at offset k is shown,
  // a one moving up a shift register from offset 0 and leaving it after
  // offset 41, and the ranges and the expected ARP and address bytes are
  // registered the same way, so the enables of the field flops are a few
  // LUT levels from flops.
  logic        frame_start, first;
  // one flop per header position up to 41, of which only some are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] at;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        at_source_mac;          // offsets 6 to 11
  logic        at_source_ip;           // 26 to 29
  logic        at_arp_mac;             // 22 to 27, ARP sender MAC
  logic        at_arp_ip;              // 28 to 31, ARP sender IP
  logic        at_destination_ip;      // 30 to 33
  logic        arp_checked;            // 14 to 21 and 38 to 41
  logic [7:0]  expected_byte;          // the fixed ARP byte or own IP byte there

  assign first = beat && frame_start;

  // own IP byte that belongs at an offset (30 to 33 and 38 to 41), selected
  // by the position before it, and the fixed ARP bytes of an Ethernet/IPv4
  // request, likewise. own_ip holds still while frames are accepted.
  logic [7:0] expected_next;

  always_comb begin
    expected_next = 8'h00;
    if (at[14] || at[20]) expected_next = 8'h01;     // offsets 15, 21
    if (at[15]) expected_next = 8'h08;               // 16
    if (at[17]) expected_next = 8'h06;               // 18
    if (at[18]) expected_next = 8'h04;               // 19
    if (at[29] || at[37]) expected_next = own_ip[31:24];  // 30, 38
    if (at[30] || at[38]) expected_next = own_ip[23:16];  // 31, 39
    if (at[31] || at[39]) expected_next = own_ip[15:8];   // 32, 40
    if (at[32] || at[40]) expected_next = own_ip[7:0];    // 33, 41
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      frame_start <= 1'b1;
      at <= 42'd1;
      at_source_mac <= 1'b0;
      at_source_ip <= 1'b0;
      at_arp_mac <= 1'b0;
      at_arp_ip <= 1'b0;
      at_destination_ip <= 1'b0;
      arp_checked <= 1'b0;
      expected_byte <= 8'h00;
    end else if (beat) begin
      frame_start <= frame_last;
      if (frame_last) offset <= '0;
      else if (offset != '1) offset <= offset + 11'd1;
      if (frame_last) begin
        at <= 42'd1;
        at_source_mac <= 1'b0;
        at_source_ip <= 1'b0;
        at_arp_mac <= 1'b0;
        at_arp_ip <= 1'b0;
        at_destination_ip <= 1'b0;
        arp_checked <= 1'b0;
        expected_byte <= 8'h00;
      end else begin
        at <= {at[40:0], 1'b0};
        at_source_mac <= |at[10:5];
        at_source_ip <= |at[28:25];
        at_arp_mac <= |at[26:21];
        at_arp_ip <= |at[30:27];
        at_destination_ip <= |at[32:29];
        arp_checked <= |at[20:13] || |at[40:37];
        expected_byte <= expected_next;
      end
    end
  end

  // frame fields
  logic [15:0] ether_type;
  logic [47:0] source_mac;
  logic        arp_match, arp_complete, arp_free, echo_free;
  logic [3:0]  version, ihl;
  logic [15:0] total_length;
  logic        fragment;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic        destination_match;
  logic [7:0]  header_before_last;
  logic        header_end_next;
  logic [16:0] datagram_before_last;
  logic        datagram_end_next;
  logic        in_header, header_complete, in_datagram, datagram_complete;
  logic        past_ip_header;
  logic [7:0]  icmp_type, icmp_code;
  logic [15:0] source_port, destination_port, udp_length;
  logic        udp_checksum_used;
  logic        at_header_end, at_datagram_end;

  assign at_header_end = in_header && header_end_next;
  assign at_datagram_end = in_datagram && datagram_end_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ether_type <= '0;
      source_mac <= '0;
      arp_match <= 1'b0;
      arp_complete <= 1'b0;
      arp_free <= 1'b0;
      echo_free <= 1'b0;
      version <= '0;
      ihl <= '0;
      total_length <= '0;
      fragment <= 1'b0;
      protocol <= '0;
      source_ip <= '0;
      destination_match <= 1'b0;
      header_before_last <= '1;
      header_end_next <= 1'b0;
      datagram_before_last <= '1;
      datagram_end_next <= 1'b0;
      in_header <= 1'b0;
      header_complete <= 1'b0;
      in_datagram <= 1'b0;
      datagram_complete <= 1'b0;
      past_ip_header <= 1'b0;
      icmp_type <= '0;
      icmp_code <= '0;
      source_port <= '0;
      destination_port <= '0;
      udp_length <= '0;
      udp_checksum_used <= 1'b0;
    end else if (beat) begin
      if (frame_start) begin
        ether_type <= '0;
        arp_match <= 1'b1;
        arp_complete <= 1'b0;
        arp_free <= !arp_valid;
        echo_free <= !echo_valid;
        fragment <= 1'b0;
        destination_match <= 1'b1;
        header_before_last <= '1;
        datagram_before_last <= '1;
        header_complete <= 1'b0;
        datagram_complete <= 1'b0;
        past_ip_header <= 1'b0;
        icmp_type <= '0;
        icmp_code <= '0;
        destination_port <= '0;
        udp_checksum_used <= 1'b0;
      end

      // Ethernet
      if (at_source_mac) source_mac <= {source_mac[39:0], data};
      if (at[12]) ether_type[15:8] <= data;
      if (at[13]) ether_type[7:0] <= data;

      // ARP
      if (arp_checked && data != expected_byte) arp_match <= 1'b0;
      if (at[41]) arp_complete <= 1'b1;

      // IPv4 header
      if (at[14]) begin
        version <= data[7:4];
        ihl <= data[3:0];
        header_before_last <= 8'd12 + {2'b00, data[3:0], 2'b00};
      end
      if (at[16]) total_length[15:8] <= data;
      if (at[17]) begin
        total_length[7:0] <= data;
        datagram_before_last <= 17'd12 + {1'b0, total_length[15:8], data};
      end
      if (at[20] && (data[5] || data[4:0] != 5'd0)) fragment <= 1'b1;
      if (at[21] && data != 8'h00) fragment <= 1'b1;
      if (at[23]) protocol <= data;
      if (at_source_ip) source_ip <= {source_ip[23:0], data};
      if (at_destination_ip && data != expected_byte) destination_match <= 1'b0;

      if (at[13]) in_header <= 1'b1;
      else if (at_header_end || frame_last) in_header <= 1'b0;
      if (at_header_end) header_complete <= 1'b1;

      // The ends of the header and the datagram are found a byte ahead to
      // keep the comparisons out of the capture and request write paths.
      header_end_next <= offset == {3'b000, header_before_last};
      datagram_end_next <= {6'b000000, offset} == datagram_before_last;
      if (at[13]) in_datagram <= 1'b1;
      else if (at_datagram_end || frame_last) in_datagram <= 1'b0;
      if (at_datagram_end) datagram_complete <= 1'b1;

      if (at[33]) past_ip_header <= 1'b1;

      // ICMP and UDP headers, only where the datagram holds them
      if (at[34]) source_port[15:8] <= data;
      if (at[35]) source_port[7:0] <= data;
      if (in_datagram) begin
        if (at[34]) icmp_type <= data;
        if (at[35]) icmp_code <= data;
        if (at[36]) destination_port[15:8] <= data;
        if (at[37]) destination_port[7:0] <= data;
        if (at[38]) udp_length[15:8] <= data;
        if (at[39]) udp_length[7:0] <= data;
        if ((at[40] || at[41]) && data != 8'h00) udp_checksum_used <= 1'b1;
      end
    end
  end

  // Payload checksum terms are added a cycle after their byte to keep the
  // offset decode out of the adder path. The UDP pseudo-header takes the
  // protocol byte at offset 23 and the addresses, and the UDP length counts
  // twice because it is in both the pseudo-header and the UDP header.
  logic        term_payload, term_double, term_high;
  logic [7:0]  term_byte;
  logic [15:0] term;
  logic [20:0] header_sum;
  logic [27:0] payload_sum;
  logic [16:0] header_fold, payload_fold;
  logic        is_udp;

  assign is_udp = protocol == PROTOCOL_UDP;
  assign term = term_high ? {term_byte, 8'h00} : {8'h00, term_byte};

  always_ff @(posedge clk) begin
    if (rst) begin
      term_payload <= 1'b0;
      term_double <= 1'b0;
      term_high <= 1'b0;
      term_byte <= '0;
    end else begin
      term_payload <= beat && ((at[23] && data == PROTOCOL_UDP)
                               || ((at_source_ip || at_destination_ip) && is_udp)
                               || (past_ip_header && in_datagram));
      term_double <= is_udp && (at[38] || at[39]);
      term_high <= !offset[0];
      term_byte <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_sum <= '0;
      payload_sum <= '0;
      header_fold <= '0;
      payload_fold <= '0;
    end else begin
      if (first) header_sum <= '0;
      else if (beat && in_header) header_sum <= header_sum + (offset[0] ? {13'd0, data} : {5'd0, data, 8'h00});

      if (first) payload_sum <= '0;
      else if (term_payload) payload_sum <= payload_sum + (term_double ? {11'd0, term, 1'b0} : {12'd0, term});

      header_fold <= {1'b0, header_sum[15:0]} + {12'd0, header_sum[20:16]};
      payload_fold <= {1'b0, payload_sum[15:0]} + {5'd0, payload_sum[27:16]};
    end
  end

  // A correct checksum leaves the sum at zero modulo 0xFFFF. Below 0x1FFFE
  // that means a fold of 0xFFFF, because an all-zero sum cannot occur here
  // (the version, the ICMP type or the UDP protocol number is never zero).
  logic header_sum_ok, payload_sum_ok;

  always_ff @(posedge clk) begin
    if (rst) header_sum_ok <= 1'b0;
    else header_sum_ok <= header_fold == 17'h0FFFF;
  end

  assign payload_sum_ok = payload_fold == 17'h0FFFF;

  // request path
  logic        request_eligible, request_active, request_busy, request_start;
  logic        first_payload;
  logic        payload_byte;

  assign request_start = beat && first_payload && request_eligible;
  assign payload_byte = request_active ? beat && in_datagram : request_start && request_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_eligible <= 1'b0;
      first_payload <= 1'b0;
      request_active <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      if (first) begin
        request_active <= 1'b0;
        request_busy <= 1'b0;
      end

      if (beat) first_payload <= at[41] && !frame_last && in_datagram && !at_datagram_end;

      if (beat && at[41]) begin
        request_eligible <= ether_type == ETHERTYPE_IPV4 && version == 4'd4 && ihl == 4'd5
                            && !fragment && destination_match && header_complete && header_sum_ok
                            && is_udp && destination_port == HOST_UDP_PORT;
      end

      if (request_start) begin
        if (request_free) request_active <= 1'b1;
        else request_busy <= 1'b1;
      end
    end
  end

  // Payload bytes are packed into words a cycle after they arrive, so the
  // stream handshake and request_free reach only the payload_valid flop and
  // not the word counter. The last write still lands before DECIDE ends.
  logic        payload_valid, payload_end;
  logic [1:0]  payload_lane;
  logic [7:0]  payload_data;
  logic [23:0] word;
  logic [31:0] word_next;
  logic [8:0]  word_count;

  always_ff @(posedge clk) begin
    if (rst) payload_valid <= 1'b0;
    else payload_valid <= payload_byte;
    payload_end <= at_datagram_end;
    payload_lane <= offset[1:0] ^ 2'b10;
    payload_data <= data;
  end

  always_comb begin
    case (payload_lane)
      2'd0: word_next = {payload_data, 24'h000000};
      2'd1: word_next = {word[23:16], payload_data, 16'h0000};
      2'd2: word_next = {word[23:8], payload_data, 8'h00};
      default: word_next = {word, payload_data};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_waddr <= '0;
      request_wdata <= '0;
      word <= '0;
      word_count <= '0;
    end else begin
      request_write <= 1'b0;

      if (first) word_count <= '0;

      if (payload_valid) begin
        word <= word_next[31:8];
        if (payload_lane == 2'd3 || payload_end) begin
          request_write <= 1'b1;
          request_waddr <= word_count;
          request_wdata <= word_next;
          word_count <= word_count + 9'd1;
        end
      end
    end
  end

  // Echo buffer, one DP16KD. A read never meets a write to the same byte,
  // because net_tx reads only while echo_valid is high and a frame is written
  // only when the buffer was free at its start. no_rw_check tells yosys so,
  // which keeps its collision bypass out of the path from the block RAM.
  (* no_rw_check *) logic [7:0] echo_memory [2048];
  logic [10:0] echo_waddr;
  logic        echo_write;

  assign echo_write = beat && echo_free && protocol == PROTOCOL_ICMP && past_ip_header && in_datagram;

  always_ff @(posedge clk) begin
    if (echo_write) echo_memory[echo_waddr] <= data;
    echo_rdata <= echo_memory[echo_raddr];
  end

  always_ff @(posedge clk) begin
    if (rst) echo_waddr <= '0;
    else if (first) echo_waddr <= '0;
    else if (echo_write) echo_waddr <= echo_waddr + 11'd1;
  end

  // The frame is classified in FOLD, and DECIDE adds the payload checksum.
  typedef enum logic [2:0] {
    OUTCOME_OTHER,
    OUTCOME_ARP_REPLY,
    OUTCOME_ARP_IGNORED,
    OUTCOME_HEADER_ERROR,
    OUTCOME_FRAGMENT,
    OUTCOME_WRONG_ADDRESS,
    OUTCOME_ECHO,
    OUTCOME_REQUEST
  } outcome_t;

  outcome_t    outcome;
  logic        udp_length_ok, echo_possible;
  logic        is_arp, is_ipv4, header_fields_bad, header_fold_ok, header_error;
  logic        ip_fragment, echo_request, udp_request;
  logic        echo_fits;
  logic [15:0] ip_payload_length;

  // The class flags and the length arithmetic run every cycle and are read
  // in FOLD. The frame fields change only with a byte and header_sum too, so
  // from DRAIN on they hold the whole frame, and the flags registered at the
  // end of DRAIN are final in FOLD. header_fold_ok is taken from header_sum
  // beside header_fold, which keeps the checksum compare and the class
  // compares off the outcome path.
  always_ff @(posedge clk) begin
    is_arp <= ether_type == ETHERTYPE_ARP;
    is_ipv4 <= ether_type == ETHERTYPE_IPV4;
    header_fields_bad <= version != 4'd4 || ihl < 4'd5 || !header_complete
                         || total_length < {10'd0, ihl, 2'b00} || !datagram_complete;
    header_fold_ok <= {1'b0, header_sum[15:0]} + {12'd0, header_sum[20:16]} == 17'h0FFFF;
    ip_fragment <= ihl != 4'd5 || fragment;
    echo_request <= protocol == PROTOCOL_ICMP && icmp_type == 8'd8 && icmp_code == 8'd0;
    udp_request <= is_udp && destination_port == HOST_UDP_PORT;
    echo_fits <= total_length >= 16'd28 && total_length <= ECHO_LENGTH_MAX + 16'd20;
    ip_payload_length <= total_length - 16'd20;
  end

  assign header_error = header_fields_bad || !header_fold_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome <= OUTCOME_OTHER;
      udp_length_ok <= 1'b0;
      echo_possible <= 1'b0;
    end else if (state == FOLD) begin
      if (is_arp) begin
        if (arp_match && arp_complete && arp_free) outcome <= OUTCOME_ARP_REPLY;
        else outcome <= OUTCOME_ARP_IGNORED;
      end else if (!is_ipv4) outcome <= OUTCOME_OTHER;
      else if (header_error) outcome <= OUTCOME_HEADER_ERROR;
      else if (ip_fragment) outcome <= OUTCOME_FRAGMENT;
      else if (!destination_match) outcome <= OUTCOME_WRONG_ADDRESS;
      else if (echo_request) outcome <= OUTCOME_ECHO;
      else if (udp_request) outcome <= OUTCOME_REQUEST;
      else outcome <= OUTCOME_OTHER;

      udp_length_ok <= udp_length == ip_payload_length;
      echo_possible <= echo_free && echo_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      request_done <= 1'b0;
      request_abort <= 1'b0;
      arp_valid <= 1'b0;
      echo_valid <= 1'b0;
    end else begin
      events <= '0;
      request_done <= 1'b0;
      request_abort <= 1'b0;
      if (arp_valid && arp_ready) arp_valid <= 1'b0;
      if (echo_done) echo_valid <= 1'b0;

      if (state == DECIDE) begin
        case (outcome)
          OUTCOME_ARP_REPLY: begin
            arp_valid <= 1'b1;
            events[ETH_EVENT_ARP_REPLIED] <= 1'b1;
          end
          OUTCOME_ARP_IGNORED: events[ETH_EVENT_ARP_IGNORED] <= 1'b1;
          OUTCOME_HEADER_ERROR: begin
            events[ETH_EVENT_IP_HEADER_ERROR] <= 1'b1;
            request_abort <= request_active;
          end
          OUTCOME_FRAGMENT: events[ETH_EVENT_IP_FRAGMENT] <= 1'b1;
          OUTCOME_WRONG_ADDRESS: events[ETH_EVENT_IP_WRONG_ADDRESS] <= 1'b1;
          OUTCOME_ECHO: begin
            if (echo_possible && payload_sum_ok) begin
              echo_valid <= 1'b1;
              events[ETH_EVENT_ICMP_REPLIED] <= 1'b1;
            end else begin
              events[ETH_EVENT_ICMP_DROPPED] <= 1'b1;
            end
          end
          OUTCOME_REQUEST: begin
            if (request_busy) begin
              events[ETH_EVENT_REQUEST_BUSY] <= 1'b1;
            end else if (!request_active || !udp_length_ok || (udp_checksum_used && !payload_sum_ok)) begin
              events[ETH_EVENT_UDP_ERROR] <= 1'b1;
              request_abort <= request_active;
            end else begin
              request_done <= 1'b1;
            end
          end
          default: events[ETH_EVENT_OTHER_PROTOCOL] <= 1'b1;
        endcase
      end
    end
  end

  // job and request fields
  always_ff @(posedge clk) begin
    if (rst) begin
      arp_mac <= '0;
      arp_ip <= '0;
      echo_mac <= '0;
      echo_ip <= '0;
      echo_length <= '0;
      request_length <= '0;
    end else begin
      if (beat && arp_free) begin
        if (at_arp_mac) arp_mac <= {arp_mac[39:0], data};
        if (at_arp_ip) arp_ip <= {arp_ip[23:0], data};
      end
      if (beat && echo_free) begin
        if (at_source_mac) echo_mac <= {echo_mac[39:0], data};
        if (at_source_ip) echo_ip <= {echo_ip[23:0], data};
      end
      if (state == FOLD) begin
        request_length <= total_length[10:0] - 11'd28;
        if (echo_free) echo_length <= total_length[10:0] - 11'd20;
      end
    end
  end

  assign request_mac = source_mac;
  assign request_ip = source_ip;
  assign request_port = source_port;

endmodule
