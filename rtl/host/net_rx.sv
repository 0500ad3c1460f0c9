// Receive network layer, stub: ports only
module net_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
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
endmodule
