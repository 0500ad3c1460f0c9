// Transmit network layer on eth. We take one job at a time (an engine reply,
// an ICMP echo reply or an ARP reply), spend a few cycles on the IPv4 header
// checksum, and then generate the frame a byte per cycle into a four-byte FIFO
// in front of mac_tx. The generator addresses the reply and echo buffers in
// the cycle it issues a byte, registers their data in the next cycle and
// selects the byte in the third. It waits only for FIFO space, so
// frame_valid stays high once a frame has started.
module net_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // replies from proto_engine
  input  logic        reply_valid,
  output logic        reply_taken,
  output logic        reply_done,
  input  logic        reply_refusal,
  input  logic        reply_buffer,
  input  logic [10:0] reply_length,
  input  logic [159:0] reply_header,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  output logic        reply_rbuffer,
  output logic [8:0]  reply_raddr,
  input  logic [31:0] reply_rdata,

  // ARP and echo replies from net_rx
  input  logic        arp_valid,
  output logic        arp_ready,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  input  logic        echo_valid,
  output logic        echo_done,
  input  logic [10:0] echo_length,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  output logic [10:0] echo_raddr,
  input  logic [7:0]  echo_rdata,

  // frames to mac_tx
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);

  import amber_pkg::*;

  localparam int REFUSAL_BYTES = 20;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    JOB_REPLY,
    JOB_ECHO,
    JOB_ARP
  } job_t;

  state_t       state;
  job_t         job;
  logic         refusal;
  logic [47:0]  destination_mac;
  logic [31:0]  destination_ip;
  logic [15:0]  destination_port;
  logic [159:0] refusal_header;
  logic [10:0]  payload_length;
  logic [15:0]  ip_length, udp_length, identification, ip_checksum, icmp_checksum;
  logic [15:0]  old_icmp_checksum;
  logic [10:0]  position, last_position, payload_start;
  logic [10:0]  payload_index;
  logic [3:0]   step;
  logic [15:0]  sum_term, term_next;
  logic         folding;
  logic [19:0]  sum;
  logic [31:0]  buffer_word;
  logic [7:0]   echo_byte;

  logic is_arp, is_echo;

  assign is_arp = job == JOB_ARP;
  assign is_echo = job == JOB_ECHO;

  // Replies go first, but after a reply a waiting echo or ARP job gets the
  // next frame, and echo and ARP take turns between themselves.
  logic echo_taken, last_was_reply, arp_turn;
  logic echo_pending, choose_reply, choose_echo, choose_arp;
  logic prefer_reply, prefer_echo;

  // echo_valid stays high until net_rx has seen echo_done, so echo_taken
  // keeps a sent echo job from being chosen again.
  assign echo_pending = echo_valid && !echo_taken;
  assign prefer_reply = reply_valid && !(last_was_reply && (echo_pending || arp_valid));
  assign prefer_echo = echo_pending && !(arp_valid && arp_turn);

  always_comb begin
    choose_reply = 1'b0;
    choose_echo = 1'b0;
    choose_arp = 1'b0;
    if (state == IDLE) begin
      if (prefer_reply) choose_reply = 1'b1;
      else if (prefer_echo) choose_echo = 1'b1;
      else if (arp_valid) choose_arp = 1'b1;
    end
  end

  // header checksum terms, registered a step ahead of the adder
  always_comb begin
    case (step)
      4'd1: sum_term = ip_length;
      4'd2: sum_term = identification;
      4'd3: sum_term = own_ip[31:16];
      4'd4: sum_term = own_ip[15:0];
      4'd5: sum_term = destination_ip[31:16];
      4'd6: sum_term = destination_ip[15:0];
      default: sum_term = '0;
    endcase
  end

  // FIFO space for one more issued byte
  logic [2:0] fifo_count;
  logic       s2_valid, s3_valid;
  logic       issue;

  assign issue = state == SEND && {1'b0, fifo_count} + {3'b000, s2_valid} + {3'b000, s3_valid} < 4'd4;

  // Job fields, data only. They are loaded in every IDLE cycle from the
  // source that would be chosen, so the last load is the chosen job's. The
  // reply's own fields need no select, because no other job reads them.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      destination_port <= reply_port;
      refusal_header <= reply_header;
      if (prefer_reply) begin
        destination_mac <= reply_mac;
        destination_ip <= reply_ip;
      end else if (prefer_echo) begin
        destination_mac <= echo_mac;
        destination_ip <= echo_ip;
      end else begin
        destination_mac <= arp_mac;
        destination_ip <= arp_ip;
      end
    end
  end

  // job intake and header preparation
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job <= JOB_REPLY;
      refusal <= 1'b0;
      reply_rbuffer <= 1'b0;
      payload_length <= '0;
      ip_length <= '0;
      udp_length <= '0;
      identification <= '0;
      ip_checksum <= '0;
      icmp_checksum <= '0;
      old_icmp_checksum <= '0;
      position <= '0;
      last_position <= '0;
      payload_start <= '0;
      payload_index <= '0;
      step <= '0;
      term_next <= '0;
      folding <= 1'b0;
      sum <= '0;
      reply_taken <= 1'b0;
      arp_ready <= 1'b0;
      echo_taken <= 1'b0;
      last_was_reply <= 1'b0;
      arp_turn <= 1'b0;
    end else begin
      reply_taken <= choose_reply;
      arp_ready <= choose_arp;
      if (!echo_valid) echo_taken <= 1'b0;

      case (state)
        IDLE: begin
          step <= '0;
          folding <= 1'b0;
          if (choose_reply) begin
            job <= JOB_REPLY;
            refusal <= reply_refusal;
            reply_rbuffer <= reply_buffer;
            payload_length <= reply_refusal ? 11'(REFUSAL_BYTES) : reply_length;
            last_was_reply <= 1'b1;
            state <= PREPARE;
          end else if (choose_echo) begin
            job <= JOB_ECHO;
            refusal <= 1'b0;
            payload_length <= echo_length;
            payload_index <= 11'd2;
            echo_taken <= 1'b1;
            last_was_reply <= 1'b0;
            arp_turn <= 1'b1;
            state <= PREPARE;
          end else if (choose_arp) begin
            job <= JOB_ARP;
            refusal <= 1'b0;
            payload_length <= '0;
            last_was_reply <= 1'b0;
            arp_turn <= 1'b0;
            state <= PREPARE;
          end
        end

        // One adder sums the IPv4 header words and then folds the carries
        // twice.
        // The echo reply checksum is the request's plus 0x0800 in one's
        // complement, which gives exactly the checksum computed afresh (0xFFFF
        // for an all-zero reply).
        PREPARE: begin
          step <= step + 4'd1;
          term_next <= sum_term;
          folding <= step >= 4'd7;
          if (step == 4'd0) begin
            ip_length <= {5'd0, payload_length} + (is_echo ? 16'd20 : 16'd28);
            udp_length <= {5'd0, payload_length} + 16'd8;
            last_position <= payload_length + (is_echo ? 11'd33 : 11'd41);
            payload_start <= is_echo ? 11'd34 : 11'd42;
            payload_index <= 11'd3;
            sum <= {4'd0, is_echo ? 16'hC501 : 16'hC511};
          end else if (step < 4'd10) begin
            sum <= folding ? {4'd0, sum[15:0]} + {16'd0, sum[19:16]} : sum + {4'd0, term_next};
          end else begin
            ip_checksum <= ~sum[15:0];
            icmp_checksum <= old_icmp_checksum + 16'h0800 + {15'd0, old_icmp_checksum > 16'hF7FF};
            position <= '0;
            payload_index <= '0;
            state <= SEND;
          end
          if (step == 4'd2) old_icmp_checksum[15:8] <= echo_byte;
          if (step == 4'd3) old_icmp_checksum[7:0] <= echo_byte;
        end

        default: begin
          if (issue) begin
            position <= position + 11'd1;
            if (position >= payload_start) payload_index <= payload_index + 11'd1;
            if (position == last_position) begin
              if (job != JOB_ARP) identification <= identification + 16'd1;
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign reply_raddr = payload_index[10:2];
  assign echo_raddr = payload_index;

  // Header bytes are chosen in two steps, the group of eight here and the
  // byte within it in the second stage, to keep the path short.
  logic [63:0] header_group;

  always_comb begin
    case (position[5:3])
      3'd0: header_group = {destination_mac, own_mac[47:32]};
      3'd1: header_group = {own_mac[31:0], 8'h08, is_arp ? 24'h060001 : 24'h004500};
      3'd2: header_group = is_arp ? {32'h08000604, 16'h0002, own_mac[47:32]}
                                  : {ip_length, identification, 24'h400040, is_echo ? 8'h01 : 8'h11};
      3'd3: header_group = is_arp ? {own_mac[31:0], own_ip}
                                  : {ip_checksum, own_ip, destination_ip[31:16]};
      3'd4: header_group = is_arp ? {destination_mac, destination_ip[31:16]}
                                  : {destination_ip[15:0], HOST_UDP_PORT, destination_port, udp_length};
      default: header_group = {is_arp ? destination_ip[15:0] : 16'h0000, 48'h0};
    endcase
  end

  // The echo reply keeps the request's bytes except the type, which becomes
  // 0, and the checksum, which we replace.
  logic       in_payload, payload_fixed;
  logic [7:0] fixed_byte;

  assign in_payload = position >= payload_start;

  always_comb begin
    payload_fixed = is_echo;
    fixed_byte = 8'h00;
    case (payload_index)
      11'd0: fixed_byte = 8'h00;
      11'd2: fixed_byte = icmp_checksum[15:8];
      11'd3: fixed_byte = icmp_checksum[7:0];
      default: payload_fixed = 1'b0;
    endcase
  end

  // Second stage: the buffers answer, and their data goes straight into
  // registers because both arrive late in the cycle from a DP16KD.
  logic        s2_payload, s2_fixed, s2_last, s2_refusal;
  job_t        s2_job;
  logic [63:0] s2_group;
  logic [2:0]  s2_index;
  logic [7:0]  s2_fixed_byte;
  logic [1:0]  s2_lane;
  logic [2:0]  s2_word_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_payload <= 1'b0;
      s2_fixed <= 1'b0;
      s2_last <= 1'b0;
      s2_refusal <= 1'b0;
      s2_job <= JOB_REPLY;
      s2_index <= '0;
      s2_lane <= '0;
      s2_word_index <= '0;
    end else begin
      s2_valid <= issue;
      s2_payload <= in_payload && !payload_fixed;
      s2_fixed <= in_payload && payload_fixed;
      s2_last <= position == last_position;
      s2_refusal <= refusal;
      s2_job <= job;
      s2_index <= position[2:0];
      s2_lane <= payload_index[1:0];
      s2_word_index <= payload_index[4:2];
    end
  end

  // data only, no reset
  always_ff @(posedge clk) begin
    s2_group <= header_group;
    s2_fixed_byte <= fixed_byte;
    buffer_word <= reply_rdata;
    echo_byte <= echo_rdata;
  end

  // third stage: the byte
  // The byte's source is registered one-hot, so the select into the output
  // FIFO is a flat AND-OR of ten sources and not a chain of multiplexers.
  logic        s3_last;
  job_t        s3_job;
  logic [7:0]  s3_header_byte, s3_byte;
  logic        s3_take_header, s3_take_echo;
  logic [3:0]  s3_take_buffer, s3_take_refusal;
  logic [31:0] refusal_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
      s3_job <= JOB_REPLY;
      s3_take_header <= 1'b1;
      s3_take_echo <= 1'b0;
      s3_take_buffer <= '0;
      s3_take_refusal <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_last <= s2_last;
      s3_job <= s2_job;
      s3_take_header <= !s2_payload;
      s3_take_echo <= s2_payload && s2_job == JOB_ECHO;
      for (int k = 0; k < 4; k++) begin
        s3_take_buffer[k] <= s2_payload && s2_job != JOB_ECHO && !s2_refusal && s2_lane == 2'(k);
        s3_take_refusal[k] <= s2_payload && s2_job != JOB_ECHO && s2_refusal && s2_lane == 2'(k);
      end
    end
  end

  // data only, no reset
  always_ff @(posedge clk) begin
    s3_header_byte <= s2_fixed ? s2_fixed_byte : s2_group[63 - 8 * s2_index -: 8];
    case (s2_word_index)
      3'd0: refusal_word <= refusal_header[159:128];
      3'd1: refusal_word <= refusal_header[127:96];
      3'd2: refusal_word <= refusal_header[95:64];
      3'd3: refusal_word <= refusal_header[63:32];
      default: refusal_word <= refusal_header[31:0];
    endcase
  end

  always_comb begin
    s3_byte = ({8{s3_take_header}} & s3_header_byte) | ({8{s3_take_echo}} & echo_byte);
    for (int k = 0; k < 4; k++) begin
      s3_byte = s3_byte | ({8{s3_take_buffer[k]}} & buffer_word[31 - 8 * k -: 8])
                        | ({8{s3_take_refusal[k]}} & refusal_word[31 - 8 * k -: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_done <= 1'b0;
      echo_done <= 1'b0;
    end else begin
      reply_done <= s3_valid && s3_last && s3_job == JOB_REPLY;
      echo_done <= s3_valid && s3_last && s3_job == JOB_ECHO;
    end
  end

  // output FIFO
  logic [8:0] fifo [4];
  logic [1:0] fifo_write, fifo_read;
  logic       fifo_pop;

  assign frame_valid = fifo_count != 3'd0;
  assign {frame_last, frame_data} = fifo[fifo_read];
  assign fifo_pop = frame_valid && frame_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) fifo[k] <= '0;
    end else if (s3_valid) begin
      fifo[fifo_write] <= {s3_last, s3_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (s3_valid) fifo_write <= fifo_write + 2'd1;
      if (fifo_pop) fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + {2'b00, s3_valid} - {2'b00, fifo_pop};
    end
  end

endmodule
