`timescale 1ns / 1ps
// Bus-functional model of the host port. It takes one access at a time from
// tb_pkg, holds m_req until m_ack and drops it on the edge where the
// acknowledge is seen, so the bus sees at least one idle cycle between
// accesses. The Ethernet side is idle and the PHY is held in reset.
module host_port #(
  parameter int PHY_RESET_CYCLES = 1,
  parameter int PHY_SETTLE_CYCLES = 1,
  parameter int MDC_DIVIDER = 1,
  parameter int I2C_DIVIDER = 1,
  parameter int LINK_POLL_CYCLES = 1
) (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  output logic        m_req,
  output logic        m_write,
  output logic [19:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_status,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        eeprom_scl,
  output logic        eeprom_sda_oe,
  input  logic        eeprom_scl_in,
  input  logic        eeprom_sda_in,
  input  logic        phy_int_n,
  output logic        status_led
);

  // an acknowledge normally arrives within the bridge timeout of 2048 cycles
  localparam int ACK_TIMEOUT = 4096;

  logic busy;
  int   cycles;

  initial begin
    m_req = 1'b0;
    m_write = 1'b0;
    m_addr = '0;
    m_wdata = '0;
    busy = 1'b0;
    cycles = 0;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      if (busy) begin
        $display("%t host_port: ctl reset during an access to 0x%05x", $realtime, m_addr);
        tb_pkg::bus_errors = tb_pkg::bus_errors + 1;
        tb_pkg::bus_status = 2'd2;
        tb_pkg::bus_done = 1'b1;
      end
      m_req <= 1'b0;
      busy = 1'b0;
    end else if (busy) begin
      cycles = cycles + 1;
      if (m_ack) begin
        m_req <= 1'b0;
        busy = 1'b0;
        tb_pkg::bus_rdata = m_rdata;
        tb_pkg::bus_status = m_status;
        tb_pkg::bus_cycles = cycles;
        tb_pkg::bus_done = 1'b1;
      end else if (cycles > ACK_TIMEOUT) begin
        $display("%t host_port: no acknowledge for 0x%05x in %0d cycles", $realtime, m_addr, ACK_TIMEOUT);
        tb_pkg::bus_errors = tb_pkg::bus_errors + 1;
        m_req <= 1'b0;
        busy = 1'b0;
        tb_pkg::bus_status = 2'd2;
        tb_pkg::bus_done = 1'b1;
      end
    end else begin
      if (m_ack) begin
        $display("%t host_port: acknowledge without a request", $realtime);
        tb_pkg::bus_errors = tb_pkg::bus_errors + 1;
      end
      if (tb_pkg::bus_request && !tb_pkg::bus_done) begin
        m_req <= 1'b1;
        m_write <= tb_pkg::bus_write;
        m_addr <= tb_pkg::bus_addr;
        m_wdata <= tb_pkg::bus_wdata;
        busy = 1'b1;
        cycles = 0;
      end
    end
  end

  // idle Ethernet side
  assign tx_data_rise = 4'd0;
  assign tx_data_fall = 4'd0;
  assign tx_ctl_rise = 1'b0;
  assign tx_ctl_fall = 1'b0;
  assign mdc = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe = 1'b0;
  assign phy_reset_n = 1'b0;
  assign eeprom_scl = 1'b0;
  assign eeprom_sda_oe = 1'b0;
  assign status_led = 1'b0;

  // block 6 answers error
  always @(posedge ctl_clk) begin
    reg_ack <= reg_req;
    reg_rdata <= '0;
    reg_error <= 1'b1;
  end

endmodule
