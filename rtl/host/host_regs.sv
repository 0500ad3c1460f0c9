// Block 6 registers, stub: ports only
module host_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // events
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [amber_pkg::RX_EVENTS-1:0] rx_events,
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic [amber_pkg::ETH_EVENTS-1:0] eth_events,

  // state, eth
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] mgmt_status,
  input  logic [31:0] session,
  input  logic [15:0] last_executed,

  // MDIO access, eth
  output logic        mdio_request,
  output logic        mdio_write,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_wdata,
  input  logic        mdio_done,
  input  logic [15:0] mdio_rdata
);
endmodule
