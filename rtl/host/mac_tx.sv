// Transmit MAC, stub: ports only
module mac_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  output logic        frame_ready,
  output logic        frame_sent,

  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall
);
endmodule
