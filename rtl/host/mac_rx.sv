// Receive MAC, stub: ports only
module mac_rx (
  // rgmii_rx
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  output logic [amber_pkg::RX_EVENTS-1:0] rx_events,

  // eth
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic [47:0] own_mac,
  input  logic        enable,
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);
endmodule
