// Ethernet host port, idle in this release. It issues no bus request, sends
// no frame, holds the PHY in reset and releases both EEPROM lines.
module host_port (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  // register bus master, ctl
  output logic        m_req,
  output logic        m_write,
  output logic [19:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_status,

  // RGMII cells
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // management and board, eth
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        eeprom_scl,
  output logic        eeprom_sda_oe,
  input  logic        eeprom_sda_in,
  input  logic        phy_int_n
);

  // idle master
  assign m_req = 1'b0;
  assign m_write = 1'b0;
  assign m_addr = '0;
  assign m_wdata = '0;

  // idle line, TX_CTL low
  assign tx_data_rise = '0;
  assign tx_data_fall = '0;
  assign tx_ctl_rise = 1'b0;
  assign tx_ctl_fall = 1'b0;

  // PHY in reset, MDIO and EEPROM released
  assign mdc = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe = 1'b0;
  assign phy_reset_n = 1'b0;
  assign eeprom_scl = 1'b0;
  assign eeprom_sda_oe = 1'b0;

  // inputs kept for the full host port
  wire unused = &{1'b0, eth_clk, eth_rst, rx_clk, rx_rst, ctl_clk, ctl_rst,
                  m_ack, m_rdata, m_status, rx_data_rise, rx_data_fall,
                  rx_ctl_rise, rx_ctl_fall, mdio_in, eeprom_sda_in, phy_int_n};

endmodule
