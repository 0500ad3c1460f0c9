// PHY and address management, stub: ports only
module host_mgmt #(
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int PHY_SETTLE_CYCLES = 6_250_000,
  parameter int MDC_DIVIDER = 25,
  parameter int I2C_DIVIDER = 313,
  parameter int LINK_POLL_CYCLES = 1_250_000,
  parameter logic [47:0] DEFAULT_MAC = 48'h02_41_4D_53_00_01,
  parameter logic [31:0] DEFAULT_IP = 32'hC0_A8_01_64
) (
  input  logic        clk,
  input  logic        rst,

  // PHY
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // EEPROM, open drain
  output logic        eeprom_scl_low,
  output logic        eeprom_sda_low,
  input  logic        eeprom_scl_in,
  input  logic        eeprom_sda_in,

  // addresses and link
  output logic [47:0] own_mac,
  output logic [31:0] own_ip,
  output logic        address_valid,
  output logic        link_up,
  output logic [15:0] status,
  output logic        link_change,
  output logic        status_led,

  // MDIO access from host_regs, eth
  input  logic        mdio_request,
  input  logic        mdio_write,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_wdata,
  output logic        mdio_done,
  output logic [15:0] mdio_rdata
);
endmodule
