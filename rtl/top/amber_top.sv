// Gate controller top level.
//
// The top holds the PLLs, the edge-clock cells, the reset sequencer and the
// reference monitor, and connects the domain cores: host port and register
// bus on ctl, the SRAM subsystem on sram, the datapath on dsp, and one ring
// and two framers on each link side. Every crossing between cores is made
// here or inside the core that owns it, as listed in the clock plan.
module amber_top
  import amber_pkg::*;
#(
  parameter int MONITOR_GOOD_CYCLES = 1_250_000,
  parameter int MONITOR_GATE_CYCLES = 125_000,
  parameter int MONITOR_RELOCK_CYCLES = 1_250_000,
  parameter int MONITOR_SETTLE_CYCLES = 125_000,
  parameter int SRAM_RD_PHASE_DEG = 285,
  parameter int HOST_PHY_RESET_CYCLES = 1_250_000,
  parameter int HOST_PHY_SETTLE_CYCLES = 6_250_000,
  parameter int HOST_MDC_DIVIDER = 25,
  parameter int HOST_I2C_DIVIDER = 313,
  parameter int HOST_LINK_POLL_CYCLES = 1_250_000,
  parameter bit HOST_DELAY_PAGED = 1'b1,
  parameter logic [4:0] HOST_DELAY_PAGE_REGISTER = 5'd22,
  parameter logic [15:0] HOST_DELAY_PAGE = 16'd2,
  parameter logic [4:0] HOST_DELAY_REGISTER = 5'd21,
  parameter int HOST_RX_DELAY_BIT = 5,
  parameter int HOST_TX_DELAY_BIT = 4,
  parameter logic [31:0] BUILD_ID = 32'h0000_0000,
  parameter int FLASH_SLOT_FIRST_SECTOR = 0,
  parameter int FLASH_SLOT_LAST_SECTOR = 63,
  parameter int FLASH_POLL_LIMIT_CYCLES = 200_000_000
) (
  input  wire         ref_clk,
  input  wire         xo_clk,

  output wire         sram_clk,
  output wire  [19:0] sram_a,
  output wire         sram_ce_n,
  output wire         sram_we_n,
  output wire         sram_adv_ld_n,
  output wire         sram_oe_n,
  output wire  [3:0]  sram_bw_n,
  output wire         sram_cke_n,
  output wire         sram_zz,
  inout  wire  [35:0] sram_dq,

  output wire         rgmii_txc,
  output wire         rgmii_tx_ctl,
  output wire  [3:0]  rgmii_txd,
  input  wire         rgmii_rxc,
  input  wire         rgmii_rx_ctl,
  input  wire  [3:0]  rgmii_rxd,
  output wire         mdc,
  inout  wire         mdio,

  input  wire  [3:0]  trigger,
  output wire  [1:0]  marker,
  inout  wire         eeprom_scl,
  inout  wire         eeprom_sda,
  output wire         phy_reset_n,
  input  wire         phy_int_n,
  output wire  [3:0]  led,

  output wire  [15:0] link_data,
  output wire  [3:0]  link_clk,

  output wire         flash_cs_n,
  output wire         flash_mosi,
  input  wire         flash_miso
);

  // clocks
  logic dsp_clk, sram_core_clk, sram_rd_clk, epoch_a;
  logic eclk_pll_l, epoch_b, divcheck_l;
  logic eclk_pll_r, epoch_c, divcheck_r;
  logic eth_clk, eth_txc_clk, ctl_clk, rx_clk;
  logic lock_a, lock_b, lock_c, lock_d;
  logic holdover_select;
  logic sram_rd_pll, divcheck_clk_l, divcheck_clk_r, eth_txc_pll;

  clock_plls #(
    .SRAM_RD_PHASE_DEG(SRAM_RD_PHASE_DEG)
  ) u_plls (
    .ref_clk,
    .xo_clk,
    .holdover_select,
    .dsp_clk,
    .sram_clk(sram_core_clk),
    .sram_rd_clk(sram_rd_pll),
    .epoch_a,
    .eclk_pll_l,
    .epoch_b,
    .divcheck_l,
    .eclk_pll_r,
    .epoch_c,
    .divcheck_r,
    .eth_clk,
    .eth_txc_clk(eth_txc_pll),
    .ctl_clk,
    .lock_a,
    .lock_b,
    .lock_c,
    .lock_d
  );

  // Clock buffers of the clocks that drive only flops and I/O registers
  // nextpnr hands out the global networks in the order of its cell table and
  // gives a clock that is promoted late the lowest free network, so the small
  // clocks, promoted last, would take networks 0 to 7 ahead of the clocks that
  // also drive block RAM, which need one of those. With their own buffers in
  // the netlist these clocks come after the promoted ones (flow/global_check.py
  // checks the outcome before placement). The divcheck flops that sample the
  // PLL output as data keep the direct output, not the buffered one.
  DCCA u_sram_rd_buffer (.CLKI(sram_rd_pll), .CE(1'b1), .CLKO(sram_rd_clk));
  DCCA u_divcheck_buffer_l (.CLKI(divcheck_l), .CE(1'b1), .CLKO(divcheck_clk_l));
  DCCA u_divcheck_buffer_r (.CLKI(divcheck_r), .CE(1'b1), .CLKO(divcheck_clk_r));
  DCCA u_eth_txc_buffer (.CLKI(eth_txc_pll), .CE(1'b1), .CLKO(eth_txc_clk));

  // edge clocks and link clocks
  logic eclk_l, link_l_clk, serializer_reset_l, aligned_l;
  logic eclk_r, link_r_clk, serializer_reset_r, aligned_r;
  logic [15:0] align_slips_l, align_slips_r;

  link_clocking u_link_clocking_l (
    .eclk_pll(eclk_pll_l),
    .divcheck(divcheck_l),
    .divcheck_clk(divcheck_clk_l),
    .lock(lock_b),
    .eclk(eclk_l),
    .link_clk(link_l_clk),
    .serializer_reset(serializer_reset_l),
    .aligned(aligned_l),
    .align_slips(align_slips_l)
  );

  link_clocking u_link_clocking_r (
    .eclk_pll(eclk_pll_r),
    .divcheck(divcheck_r),
    .divcheck_clk(divcheck_clk_r),
    .lock(lock_c),
    .eclk(eclk_r),
    .link_clk(link_r_clk),
    .serializer_reset(serializer_reset_r),
    .aligned(aligned_r),
    .align_slips(align_slips_r)
  );

  // resets
  logic ctl_rst, eth_rst, rx_rst, dsp_rst, dsp_rst_early, sram_rst_req, link_l_rst, link_r_rst;
  logic [5:0] domain_reset;

  reset_sequencer u_resets (
    .ctl_clk,
    .lock_a,
    .lock_b,
    .lock_c,
    .lock_d,
    .domain_reset,
    .eth_clk,
    .rx_clk,
    .dsp_clk,
    .sram_clk(sram_core_clk),
    .link_l_clk,
    .link_r_clk,
    .ctl_rst,
    .eth_rst,
    .rx_rst,
    .dsp_rst,
    .dsp_rst_early,
    .sram_rst_req,
    .link_l_rst,
    .link_r_rst
  );

  // sample phase in each reference domain
  logic [1:0] dsp_cycle, dsp_slot;
  logic [7:0] dsp_tag;
  logic dsp_phase_valid, dsp_mismatch;
  logic [2:0] link_l_cycle, link_r_cycle;
  logic [1:0] link_l_slot, link_r_slot;
  // the link sides take their tags from the ring, not from the finder
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] link_l_tag, link_r_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic link_l_phase_valid, link_r_phase_valid;
  logic link_l_mismatch, link_r_mismatch;

  // test hook, forced only by the testbench
  logic force_epoch_mismatch /* verilator public_flat_rw */;
  assign force_epoch_mismatch = 1'b0;

  sample_phase_finder #(
    .CYCLES(3)
  ) u_phase_dsp (
    .clk(dsp_clk),
    .rst(dsp_rst),
    .enable(lock_a),
    .epoch(epoch_a),
    .force_mismatch(force_epoch_mismatch),
    .cycle(dsp_cycle),
    .slot(dsp_slot),
    .tag(dsp_tag),
    .phase_valid(dsp_phase_valid),
    .mismatch(dsp_mismatch)
  );

  sample_phase_finder #(
    .CYCLES(5)
  ) u_phase_link_l (
    .clk(link_l_clk),
    .rst(link_l_rst),
    .enable(aligned_l),
    .epoch(epoch_b),
    .force_mismatch(1'b0),
    .cycle(link_l_cycle),
    .slot(link_l_slot),
    .tag(link_l_tag),
    .phase_valid(link_l_phase_valid),
    .mismatch(link_l_mismatch)
  );

  sample_phase_finder #(
    .CYCLES(5)
  ) u_phase_link_r (
    .clk(link_r_clk),
    .rst(link_r_rst),
    .enable(aligned_r),
    .epoch(epoch_c),
    .force_mismatch(1'b0),
    .cycle(link_r_cycle),
    .slot(link_r_slot),
    .tag(link_r_tag),
    .phase_valid(link_r_phase_valid),
    .mismatch(link_r_mismatch)
  );

  // reference monitor
  logic loss_eth, ref_good, ref_selected, rearm_allowed, relock_timeout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ref_period_eth, ref_count_eth;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] ref_period_ctl, ref_count_ctl;
  logic [2:0] phase_good;

  // a mismatch drops phase_valid until the finder has found sample 0 again
  assign phase_good = {link_r_phase_valid, link_l_phase_valid, dsp_phase_valid};

  ref_monitor #(
    .GOOD_CYCLES(MONITOR_GOOD_CYCLES),
    .GATE_CYCLES(MONITOR_GATE_CYCLES),
    .RELOCK_CYCLES(MONITOR_RELOCK_CYCLES),
    .SETTLE_CYCLES(MONITOR_SETTLE_CYCLES)
  ) u_monitor (
    .clk(eth_clk),
    .rst(eth_rst),
    .ref_clk,
    .lock_a,
    .lock_b,
    .lock_c,
    .phase_valid(phase_good),
    .holdover_select,
    .loss(loss_eth),
    .ref_good,
    .ref_selected,
    .rearm_allowed,
    .relock_timeout,
    .ref_period(ref_period_eth),
    .ref_count(ref_count_eth),
    .ctl_clk,
    .ctl_rst,
    .ref_period_ctl,
    .ref_count_ctl
  );

  // host port and RGMII cells
  logic ctl_reg_req, ctl_reg_write, ctl_reg_ack, ctl_reg_error;
  logic [15:0] ctl_reg_addr;
  logic [31:0] ctl_reg_wdata, ctl_reg_rdata;
  logic host_req, host_write, host_ack;
  logic [19:0] host_addr;
  logic [31:0] host_wdata;
  logic m_req, m_write, m_ack;
  logic [19:0] m_addr;
  logic [31:0] m_wdata, m_rdata;
  logic [1:0] m_status;
  logic [3:0] tx_data_rise, tx_data_fall, rx_data_rise, rx_data_fall;
  logic tx_ctl_rise, tx_ctl_fall, rx_ctl_rise, rx_ctl_fall;
  logic mdio_out, mdio_oe, mdio_in;
  logic host_scl, host_sda_oe;
  logic host_phy_reset_n;

  logic host_reg_req, host_reg_ack, host_reg_error, host_led;
  logic [31:0] host_reg_rdata;
  logic direct_valid, direct_ready, direct_refused, direct_pending;
  logic [15:0] direct_addr;
  logic [31:0] direct_data;

  host_port #(
    .PHY_RESET_CYCLES(HOST_PHY_RESET_CYCLES),
    .PHY_SETTLE_CYCLES(HOST_PHY_SETTLE_CYCLES),
    .MDC_DIVIDER(HOST_MDC_DIVIDER),
    .I2C_DIVIDER(HOST_I2C_DIVIDER),
    .LINK_POLL_CYCLES(HOST_LINK_POLL_CYCLES),
    .DELAY_PAGED(HOST_DELAY_PAGED),
    .DELAY_PAGE_REGISTER(HOST_DELAY_PAGE_REGISTER),
    .DELAY_PAGE(HOST_DELAY_PAGE),
    .DELAY_REGISTER(HOST_DELAY_REGISTER),
    .RX_DELAY_BIT(HOST_RX_DELAY_BIT),
    .TX_DELAY_BIT(HOST_TX_DELAY_BIT)
  ) u_host (
    .eth_clk,
    .eth_rst,
    .rx_clk,
    .rx_rst,
    .ctl_clk,
    .ctl_rst,
    .m_req(host_req),
    .m_write(host_write),
    .m_addr(host_addr),
    .m_wdata(host_wdata),
    .m_ack(host_ack),
    .m_rdata,
    .m_status,
    .direct_valid,
    .direct_addr,
    .direct_data,
    .direct_ready,
    .direct_refused,
    .direct_pending,
    .reg_req(host_reg_req),
    .reg_write(ctl_reg_write),
    .reg_addr(ctl_reg_addr),
    .reg_wdata(ctl_reg_wdata),
    .reg_ack(host_reg_ack),
    .reg_rdata(host_reg_rdata),
    .reg_error(host_reg_error),
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in,
    .phy_reset_n(host_phy_reset_n),
    .eeprom_scl(host_scl),
    .eeprom_sda_oe(host_sda_oe),
    .eeprom_scl_in(eeprom_scl),
    .eeprom_sda_in(eeprom_sda),
    .phy_int_n,
    .status_led(host_led)
  );

  assign phy_reset_n = host_phy_reset_n;
  assign eeprom_scl = host_scl ? 1'b0 : 1'bz;
  assign eeprom_sda = host_sda_oe ? 1'b0 : 1'bz;

  rgmii_io u_rgmii (
    .eth_clk,
    .eth_txc(eth_txc_clk),
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .rx_clk,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .mdio_out,
    .mdio_oe,
    .mdio_in,
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd,
    .rgmii_rxc,
    .rgmii_rx_ctl,
    .rgmii_rxd,
    .mdio
  );

  // JTAG bridge, the second bus master for bring-up
  logic jtck, jtck_raw, jtdi, jshift, jupdate, jce1, jrstn, jtdo1;
  logic jtag_req, jtag_write, jtag_ack;
  logic [19:0] jtag_addr;
  logic [31:0] jtag_wdata;

  /* verilator lint_off PINCONNECTEMPTY */
  JTAGG u_jtag (
    .TCK(),
    .TMS(),
    .TDI(),
    .JTDO2(1'b0),
    .JTDO1(jtdo1),
    .TDO(),
    .JTDI(jtdi),
    .JTCK(jtck_raw),
    .JRTI2(),
    .JRTI1(),
    .JSHIFT(jshift),
    .JUPDATE(jupdate),
    .JRSTN(jrstn),
    .JCE2(),
    .JCE1(jce1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  DCCA u_jtck_buffer (.CLKI(jtck_raw), .CE(1'b1), .CLKO(jtck));

  jtag_bridge u_jtag_bridge (
    .jtck,
    .jtdi,
    .jshift,
    .jupdate,
    .jce1,
    .jrstn,
    .jtdo1,
    .ctl_clk,
    .ctl_rst,
    .m_req(jtag_req),
    .m_write(jtag_write),
    .m_addr(jtag_addr),
    .m_wdata(jtag_wdata),
    .m_ack(jtag_ack),
    .m_rdata,
    .m_status
  );

  // Bus arbiter. A master holds its request until its acknowledge, and the
  // owner is kept until then, so the host port wins only between accesses.
  logic bus_busy, bus_jtag;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      bus_busy <= 1'b0;
      bus_jtag <= 1'b0;
    end else if (!bus_busy) begin
      if (host_req) begin
        bus_busy <= 1'b1;
        bus_jtag <= 1'b0;
      end else if (jtag_req) begin
        bus_busy <= 1'b1;
        bus_jtag <= 1'b1;
      end
    end else if (m_ack) begin
      bus_busy <= 1'b0;
    end
  end

  assign m_req = bus_busy && (bus_jtag ? jtag_req : host_req);
  assign m_write = bus_jtag ? jtag_write : host_write;
  assign m_addr = bus_jtag ? jtag_addr : host_addr;
  assign m_wdata = bus_jtag ? jtag_wdata : host_wdata;
  assign host_ack = m_ack && !bus_jtag;
  assign jtag_ack = m_ack && bus_jtag;

  // register bus
  logic bus_post_valid, bus_post_ready, bus_post_refused, post_drained;
  logic [15:0] bus_post_addr;
  logic [31:0] bus_post_data;
  logic cap_req, cap_ack;
  logic [13:0] cap_addr;
  logic [31:0] cap_rdata;
  logic sram_reg_req, sram_reg_write, sram_reg_ack, sram_reg_error;
  logic [15:0] sram_reg_addr;
  logic [31:0] sram_reg_wdata, sram_reg_rdata;
  logic dsp_reg_req, dsp_reg_write, dsp_reg_ack, dsp_reg_error;
  logic [15:0] dsp_reg_addr;
  logic [31:0] dsp_reg_wdata, dsp_reg_rdata;
  logic link_l_reg_req, link_l_reg_write, link_l_reg_ack, link_l_reg_error;
  logic [15:0] link_l_reg_addr;
  logic [31:0] link_l_reg_wdata, link_l_reg_rdata;
  logic link_r_reg_req, link_r_reg_write, link_r_reg_ack, link_r_reg_error;
  logic [15:0] link_r_reg_addr;
  logic [31:0] link_r_reg_wdata, link_r_reg_rdata;
  logic sram_in_reset;

  // Target ready flags, each a flop of its own domain, because the bridges
  // synchronize them into ctl and a synchronizer must not follow logic.
  logic sram_ready_flag, dsp_ready_flag, link_l_ready_flag, link_r_ready_flag;

  always_ff @(posedge sram_core_clk) sram_ready_flag <= !sram_in_reset;
  always_ff @(posedge dsp_clk) dsp_ready_flag <= !dsp_rst;
  always_ff @(posedge link_l_clk) link_l_ready_flag <= !link_l_rst;
  always_ff @(posedge link_r_clk) link_r_ready_flag <= !link_r_rst;

  reg_bus u_bus (
    .clk(ctl_clk),
    .rst(ctl_rst),
    .m_req,
    .m_write,
    .m_addr,
    .m_wdata,
    .m_ack,
    .m_rdata,
    .m_status,
    .ctl_reg_req,
    .ctl_reg_write,
    .ctl_reg_addr,
    .ctl_reg_wdata,
    .ctl_reg_ack,
    .ctl_reg_rdata,
    .ctl_reg_error,
    .host_reg_req,
    .host_reg_ack,
    .host_reg_rdata,
    .host_reg_error,
    .post_valid(bus_post_valid),
    .post_addr(bus_post_addr),
    .post_data(bus_post_data),
    .post_ready(bus_post_ready),
    .post_refused(bus_post_refused),
    .post_drained,
    .cap_req,
    .cap_addr,
    .cap_ack,
    .cap_rdata,
    .sram_clk(sram_core_clk),
    .sram_rst(sram_in_reset),
    .sram_ready(sram_ready_flag),
    .sram_reg_req,
    .sram_reg_write,
    .sram_reg_addr,
    .sram_reg_wdata,
    .sram_reg_ack,
    .sram_reg_rdata,
    .sram_reg_error,
    .dsp_clk,
    .dsp_rst,
    .dsp_ready(dsp_ready_flag),
    .dsp_reg_req,
    .dsp_reg_write,
    .dsp_reg_addr,
    .dsp_reg_wdata,
    .dsp_reg_ack,
    .dsp_reg_rdata,
    .dsp_reg_error,
    .link_l_clk,
    .link_l_rst,
    .link_l_ready(link_l_ready_flag),
    .link_l_reg_req,
    .link_l_reg_write,
    .link_l_reg_addr,
    .link_l_reg_wdata,
    .link_l_reg_ack,
    .link_l_reg_rdata,
    .link_l_reg_error,
    .link_r_clk,
    .link_r_rst,
    .link_r_ready(link_r_ready_flag),
    .link_r_reg_req,
    .link_r_reg_write,
    .link_r_reg_addr,
    .link_r_reg_wdata,
    .link_r_reg_ack,
    .link_r_reg_rdata,
    .link_r_reg_error
  );

  // Command FIFO write port, shared by the bus's posted writes and the host
  // port's segment blocks
  logic post_valid, post_room, post_refused, post_empty;
  logic [15:0] post_addr;
  logic [31:0] post_data;

  post_arbiter u_post_arbiter (
    .clk(ctl_clk),
    .rst(ctl_rst),
    .bus_valid(bus_post_valid),
    .bus_addr(bus_post_addr),
    .bus_data(bus_post_data),
    .bus_ready(bus_post_ready),
    .bus_refused(bus_post_refused),
    .direct_valid,
    .direct_addr,
    .direct_data,
    .direct_ready,
    .direct_refused,
    .direct_pending,
    .post_valid,
    .post_addr,
    .post_data,
    .post_room,
    .post_refused,
    .post_empty,
    .drained(post_drained)
  );

  // ctl registers
  logic frame_lost, dsp_armed, dsp_playing, dsp_error_summary;
  logic armed_dsp, sram_ready_dsp, playing_dsp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic dsp_waiting;
  /* verilator lint_on UNUSEDSIGNAL */
  logic link_l_misaligned, link_r_misaligned;
  logic link_l_tag_error_seen, link_r_tag_error_seen;
  logic rearm_ctl;
  logic [9:0] error_level;
  logic [8:0] error_set;

  // error sources from other domains, synchronized into ctl
  logic [9:0] error_synced;

  sync_bit #(.WIDTH(10)) u_error_sync (.clk(ctl_clk), .rst(ctl_rst), .d(error_level), .q(error_synced));

  // the two link sides' tag errors cross apart and are combined in ctl
  assign error_set = {error_synced[9] | error_synced[8], error_synced[7:0]};

  assign error_level = {link_r_tag_error_seen,
                      link_l_tag_error_seen,
                      3'b000,
                      dsp_error_summary,
                      link_r_misaligned,
                      link_l_misaligned,
                      dsp_mismatch,
                      loss_eth};

  logic flash_reg_req, flash_reg_error;
  logic [31:0] flash_reg_rdata;

  ctl_regs #(
    .BUILD_ID(BUILD_ID)
  ) u_ctl_regs (
    .clk(ctl_clk),
    .rst(ctl_rst),
    .reg_req(ctl_reg_req),
    .reg_write(ctl_reg_write),
    .reg_addr(ctl_reg_addr),
    .reg_wdata(ctl_reg_wdata),
    .reg_jtag(bus_jtag),
    .reg_ack(ctl_reg_ack),
    .reg_rdata(ctl_reg_rdata),
    .reg_error(ctl_reg_error),
    .ref_good,
    .ref_selected,
    .pll_locked({lock_d, lock_c, lock_b, lock_a}),
    .frame_lost,
    .rearm_allowed,
    .armed(dsp_armed),
    .playing(playing_dsp),
    .dsp_misaligned(dsp_mismatch),
    .link_l_misaligned,
    .link_r_misaligned,
    .relock_timeout,
    .error_set,
    .ref_period(ref_period_ctl),
    .ref_count(ref_count_ctl),
    .flash_reg_req,
    .flash_reg_rdata,
    .flash_reg_error,
    .domain_reset,
    .rearm(rearm_ctl)
  );

  // Configuration flash. SCK leaves on the CCLK pin, which only USRMCLK
  // reaches after configuration.
  logic flash_sck;

  flash_engine #(
    .SLOT_FIRST_SECTOR(FLASH_SLOT_FIRST_SECTOR),
    .SLOT_LAST_SECTOR(FLASH_SLOT_LAST_SECTOR),
    .POLL_LIMIT_CYCLES(FLASH_POLL_LIMIT_CYCLES)
  ) u_flash (
    .clk(ctl_clk),
    .rst(ctl_rst),
    .reg_req(flash_reg_req),
    .reg_write(ctl_reg_write),
    .reg_addr(ctl_reg_addr[6:0]),
    .reg_wdata(ctl_reg_wdata),
    .reg_rdata(flash_reg_rdata),
    .reg_error(flash_reg_error),
    .spi_clk(flash_sck),
    .spi_cs_n(flash_cs_n),
    .spi_mosi(flash_mosi),
    .spi_miso(flash_miso)
  );

  USRMCLK u_flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  // SRAM subsystem
  logic [TONES-1:0] seg_valid, seg_pop;
  logic [TONES-1:0][SEGMENT_BITS-1:0] seg_data;
  logic desc_valid, desc_pop, desc_flush;
  descriptor_t desc_data;

  sram_subsystem u_sram (
    .ctl_clk,
    .ctl_rst,
    .post_valid,
    .post_addr,
    .post_data,
    .post_room,
    .post_refused,
    .post_empty,
    .sram_clk(sram_core_clk),
    .sram_rd_clk,
    .sram_rst_req,
    .sram_in_reset,
    .reg_req(sram_reg_req),
    .reg_write(sram_reg_write),
    .reg_addr(sram_reg_addr),
    .reg_wdata(sram_reg_wdata),
    .reg_ack(sram_reg_ack),
    .reg_rdata(sram_reg_rdata),
    .reg_error(sram_reg_error),
    .dsp_clk,
    .dsp_rst,
    .seg_valid,
    .seg_data,
    .seg_pop,
    .desc_valid,
    .desc_data,
    .desc_pop,
    .desc_flush,
    .armed_dsp,
    .sram_ready_dsp,
    .playing_dsp,
    .sram_clk_out(sram_clk),
    .sram_a,
    .sram_ce_n,
    .sram_we_n,
    .sram_adv_ld_n,
    .sram_oe_n,
    .sram_bw_n,
    .sram_cke_n,
    .sram_zz,
    .sram_dq
  );

  // datapath
  logic loss_dsp, rearm_dsp;
  logic ring_we;
  logic [1:0] ring_slot;
  logic [7:0] ring_tag;
  sample_status_t ring_status;
  logic [IONS-1:0][SAMPLE_BITS-1:0] ring_i, ring_q;

  // reset to a loss, as the monitor starts in holdover
  sync_bit #(.RESET_VALUE(1'b1)) u_loss_sync (.clk(dsp_clk), .rst(dsp_rst), .d(loss_eth), .q(loss_dsp));

  pulse_sync u_rearm_sync (
    .src_clk(ctl_clk),
    .src_rst(ctl_rst),
    .src_pulse(rearm_ctl),
    .dst_clk(dsp_clk),
    .dst_rst(dsp_rst),
    .dst_pulse(rearm_dsp)
  );

  // The core's units take local copies of the dsp reset, registered from
  // dsp_rst_early, so that no single net reaches every flop of the core.
  dsp_core u_dsp (
    .clk(dsp_clk),
    .rst_early(dsp_rst_early),
    .cycle(dsp_cycle),
    .slot(dsp_slot),
    .tag(dsp_tag),
    .phase_valid(dsp_phase_valid),
    .trigger_pin(trigger),
    .seg_valid,
    .seg_data,
    .seg_pop,
    .desc_valid,
    .desc_data,
    .desc_pop,
    .desc_flush,
    .armed_dsp,
    .sram_ready_dsp,
    .playing_dsp,
    .reference_loss(loss_dsp),
    .rearm(rearm_dsp),
    .frame_lost,
    .armed(dsp_armed),
    .playing(dsp_playing),
    .waiting(dsp_waiting),
    .error_summary(dsp_error_summary),
    .reg_req(dsp_reg_req),
    .reg_write(dsp_reg_write),
    .reg_addr(dsp_reg_addr),
    .reg_wdata(dsp_reg_wdata),
    .reg_ack(dsp_reg_ack),
    .reg_rdata(dsp_reg_rdata),
    .reg_error(dsp_reg_error),
    .cap_clk(ctl_clk),
    .cap_rst(ctl_rst),
    .cap_req,
    .cap_addr,
    .cap_ack,
    .cap_rdata,
    .ring_we,
    .ring_slot,
    .ring_tag,
    .ring_status,
    .ring_i,
    .ring_q
  );

  // Markers
  // The output register sits in each pin's I/O cell (ODDRX1F with D0 = D1),
  // so the delay to the pad is the cell's and does not move with placement.
  // A fabric copy holds the current value, because the cell has no enable.
  logic [1:0] marker_q, marker_next;

  assign marker_next = dsp_rst ? 2'b00
                     : ring_we ? {ring_status.gate_active, ring_status.frame_start}
                     : marker_q;

  always_ff @(posedge dsp_clk) begin
    marker_q <= marker_next;
  end

  for (genvar k = 0; k < 2; k++) begin : g_marker
    ODDRX1F u_register (.SCLK(dsp_clk), .RST(1'b0), .D0(marker_next[k]), .D1(marker_next[k]),
                        .Q(marker[k]));
  end

  // link sides
  logic [4:0] lane_q [LINKS];
  logic [LINKS-1:0] tag_misaligned, tag_error;

  link_side u_side_l (
    .dsp_clk,
    .ring_we,
    .ring_slot,
    .ring_tag,
    .ring_status,
    .ring_i(ring_i[3:0]),
    .ring_q(ring_q[3:0]),
    .link_clk(link_l_clk),
    .link_rst(link_l_rst),
    .eclk(eclk_l),
    .serializer_reset(serializer_reset_l),
    .link_cycle(link_l_cycle),
    .link_slot(link_l_slot),
    .phase_valid(link_l_phase_valid),
    .lanes_a(lane_q[0]),
    .lanes_b(lane_q[1]),
    .tag_misaligned(tag_misaligned[1:0]),
    .tag_error(tag_error[1:0])
  );

  link_side u_side_r (
    .dsp_clk,
    .ring_we,
    .ring_slot,
    .ring_tag,
    .ring_status,
    .ring_i(ring_i[7:4]),
    .ring_q(ring_q[7:4]),
    .link_clk(link_r_clk),
    .link_rst(link_r_rst),
    .eclk(eclk_r),
    .serializer_reset(serializer_reset_r),
    .link_cycle(link_r_cycle),
    .link_slot(link_r_slot),
    .phase_valid(link_r_phase_valid),
    .lanes_a(lane_q[2]),
    .lanes_b(lane_q[3]),
    .tag_misaligned(tag_misaligned[3:2]),
    .tag_error(tag_error[3:2])
  );

  for (genvar k = 0; k < LINKS; k++) begin : g_link_pins
    assign link_data[4*k +: 4] = lane_q[k][3:0];
    assign link_clk[k] = lane_q[k][4];
  end

  link_regs u_link_regs_l (
    .clk(link_l_clk),
    .rst(link_l_rst),
    .reg_req(link_l_reg_req),
    .reg_write(link_l_reg_write),
    .reg_addr(link_l_reg_addr),
    .reg_wdata(link_l_reg_wdata),
    .reg_ack(link_l_reg_ack),
    .reg_rdata(link_l_reg_rdata),
    .reg_error(link_l_reg_error),
    .aligned(aligned_l),
    .align_slips(align_slips_l),
    .phase_valid(link_l_phase_valid),
    .phase_mismatch(link_l_mismatch),
    .tag_misaligned(tag_misaligned[1:0]),
    .tag_error(tag_error[1:0]),
    .misaligned(link_l_misaligned),
    .tag_error_seen(link_l_tag_error_seen)
  );

  link_regs u_link_regs_r (
    .clk(link_r_clk),
    .rst(link_r_rst),
    .reg_req(link_r_reg_req),
    .reg_write(link_r_reg_write),
    .reg_addr(link_r_reg_addr),
    .reg_wdata(link_r_reg_wdata),
    .reg_ack(link_r_reg_ack),
    .reg_rdata(link_r_reg_rdata),
    .reg_error(link_r_reg_error),
    .aligned(aligned_r),
    .align_slips(align_slips_r),
    .phase_valid(link_r_phase_valid),
    .phase_mismatch(link_r_mismatch),
    .tag_misaligned(tag_misaligned[3:2]),
    .tag_error(tag_error[3:2]),
    .misaligned(link_r_misaligned),
    .tag_error_seen(link_r_tag_error_seen)
  );

  // status lights, led[3] blinks with the host port state
  assign led = {host_led, dsp_playing, frame_lost, ref_good};

endmodule
