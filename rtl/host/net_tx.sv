// Transmit network layer, stub: ports only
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
endmodule
