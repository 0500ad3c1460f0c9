# Place and route, seed 3

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, router1, seed 3, one thread. Run time 3154 s (place, route and report). nextpnr exit status 1, ecppack ok.

## Utilization

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 36450 | 83640 | 43.6% |
| flip-flops (TRELLIS_FF) | 40338 | 83640 | 48.2% |
| distributed RAM (TRELLIS_RAMW) | 114 | 10455 | 1.1% |
| block RAM (DP16KD) | 101 | 208 | 48.6% |
| multipliers (MULT18X18D) | 104 | 156 | 66.7% |
| ALU54B | 0 | 78 | 0.0% |
| PLLs (EHXPLLL) | 4 | 4 | 100.0% |
| I/O pins (TRELLIS_IO) | 117 | 365 | 32.1% |
| DDR I/O cells (IOLOGIC) | 20 | 224 | 8.9% |
| DDR I/O cells (SIOLOGIC) | 82 | 141 | 58.2% |
| edge clocks (ECLKSYNCB) | 2 | 10 | 20.0% |
| clock dividers (CLKDIVF) | 2 | 4 | 50.0% |
| global buffers (DCCA) | 12 | 56 | 21.4% |

## Clocks

Worst setup slack is the constraint period minus the period at the achieved Fmax.

| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |
|---|---:|---:|---:|---|
| ctl_clk | 50.00 | 105.73 | 10.542 | PASS |
| divcheck_l | 150.01 | 261.85 | 2.847 | PASS |
| divcheck_r | 150.01 | 223.26 | 2.187 | PASS |
| dsp_clk | 90.00 | 94.65 | 0.546 | PASS |
| eth_clk | 125.00 | 134.32 | 0.555 | PASS |
| jtck | 25.00 | 242.72 | 35.880 | PASS |
| link_l_clk | 150.01 | 195.05 | 1.539 | PASS |
| link_r_clk | 150.01 | 164.74 | 0.596 | PASS |
| sram_core_clk | 120.00 | 126.87 | 0.451 | PASS |
| rx_clk | 125.00 | 123.41 | -0.103 | FAIL |

Constrained clock nets without a register-to-register path of their own: eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_clk (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge eth_clk | 4.56 | `ref_clk$tr_io` | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q` |
| <async> | posedge jtck | 5.51 | `u_jtag` | `u_jtag_bridge.shift_TRELLIS_FF_Q_48` |
| posedge ctl_clk | posedge dsp_clk | 1.73 | `u_bus.u_dsp_bridge.req_addr_TRELLIS_FF_Q` | `u_bus.u_dsp_bridge.reg_addr_TRELLIS_FF_Q` |
| posedge ctl_clk | posedge eth_clk | 2.92 | `u_host.u_engine.u_execute.exec_results_TRELLIS_FF_Q_2` | `u_host.u_engine.reply_length_TRELLIS_FF_Q_6` |
| posedge ctl_clk | posedge jtck | 1.47 | `u_jtag_bridge.rdata_ctl_TRELLIS_FF_Q_20` | `u_jtag_bridge.shift_TRELLIS_FF_Q_31` |
| posedge ctl_clk | posedge link_l_clk | 1.61 | `u_bus.u_link_l_bridge.req_addr_TRELLIS_FF_Q_1` | `u_bus.u_link_l_bridge.reg_addr_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge link_r_clk | 2.51 | `u_bus.u_link_r_bridge.req_addr_TRELLIS_FF_Q_7` | `u_bus.u_link_r_bridge.reg_addr_TRELLIS_FF_Q_7` |
| posedge ctl_clk | posedge sram_core_clk | 2.62 | `u_resets.u_sram_reset.request_TRELLIS_FF_Q` | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge rx_clk | 1.17 | `u_resets.u_rx_reset.request_TRELLIS_FF_Q` | `u_resets.u_rx_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_l | <async> | 1.21 | `u_link_clocking_l.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_l.u_eclksync` |
| posedge divcheck_l | posedge link_l_clk | 0.85 | `u_link_clocking_l.stopped_TRELLIS_FF_Q` | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_r | <async> | 1.42 | `u_link_clocking_r.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_r.u_eclksync` |
| posedge divcheck_r | posedge link_r_clk | 0.76 | `u_link_clocking_r.stopped_TRELLIS_FF_Q` | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge dsp_clk | <async> | 6.71 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q_1` | `led[2]$tr_io` |
| posedge dsp_clk | posedge ctl_clk | 5.30 | `u_bus.u_dsp_bridge.ack_id_TRELLIS_FF_Q` | `u_bus.u_dsp_bridge.rdata_TRELLIS_FF_Q_29` |
| posedge dsp_clk | posedge eth_clk | 1.16 | `u_phase_dsp.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4` |
| posedge dsp_clk | posedge link_l_clk | 2.60 | `u_side_l.u_ring.slots[2]_TRELLIS_FF_Q_70` | `u_side_l.u_ring.read_i_TRELLIS_FF_Q_7` |
| posedge dsp_clk | posedge link_r_clk | 2.73 | `u_side_r.u_ring.slots[0]_TRELLIS_FF_Q_46` | `u_side_r.u_ring.read_q_TRELLIS_FF_Q_41` |
| posedge dsp_clk | posedge sram_core_clk | 1.92 | `u_sram.g_cache[2].u_cache.u_fifo.read_gray_TRELLIS_FF_Q_2` | `u_sram.g_cache[2].u_cache.u_fifo.u_read_pointer.meta_TRELLIS_FF_Q_3` |
| posedge eth_clk | <async> | 5.01 | `u_host.u_mgmt.u_mdio.mdio_oe_TRELLIS_FF_Q` | `mdio$tr_io` |
| posedge eth_clk | posedge ctl_clk | 2.19 | `u_host.u_regs.mdio_result_TRELLIS_FF_Q_13` | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_14` |
| posedge eth_clk | posedge dsp_clk | 0.97 | `u_monitor.loss_TRELLIS_FF_Q` | `u_loss_sync.meta_TRELLIS_FF_Q` |
| posedge eth_clk | posedge rx_clk | 2.08 | `u_host.u_mgmt.own_mac_TRELLIS_FF_Q_18` | `u_host.u_mac_rx.station_TRELLIS_FF_Q_18` |
| posedge jtck | <async> | 2.16 | `jtdo1_TRELLIS_FF_Q` | `u_jtag` |
| posedge jtck | posedge ctl_clk | 1.66 | `u_jtag_bridge.command_TRELLIS_FF_Q_49` | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_6` |
| posedge link_l_clk | <async> | 2.23 | `u_link_clocking_l.align_word_TRELLIS_FF_Q` | `u_link_clocking_l.u_clkdiv` |
| posedge link_l_clk | posedge ctl_clk | 4.25 | `u_bus.u_link_l_bridge.ack_id_TRELLIS_FF_Q_3` | `u_bus.u_link_l_bridge.timer_TRELLIS_FF_Q_8` |
| posedge link_l_clk | posedge eth_clk | 0.97 | `u_phase_link_l.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5` |
| posedge link_r_clk | <async> | 2.29 | `u_link_clocking_r.align_word_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge link_r_clk | posedge ctl_clk | 5.32 | `u_bus.u_link_r_bridge.ack_id_TRELLIS_FF_Q` | `u_bus.u_link_r_bridge.timer_TRELLIS_FF_Q_4` |
| posedge link_r_clk | posedge eth_clk | 1.06 | `u_phase_link_r.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q` |
| posedge sram_core_clk | <async> | 4.78 | `u_sram.u_io.drive_TRELLIS_FF_Q` | `sram_dq[23]$tr_io` |
| posedge sram_core_clk | posedge ctl_clk | 4.43 | `u_bus.u_sram_bridge.ack_id_TRELLIS_FF_Q_2` | `u_bus.u_sram_bridge.timer_TRELLIS_FF_Q_1` |
| posedge sram_core_clk | posedge dsp_clk | 1.62 | `u_sram.g_cache[0].u_cache.u_fifo.write_gray_TRELLIS_FF_Q_4` | `u_sram.g_cache[0].u_cache.u_fifo.u_write_pointer.meta_TRELLIS_FF_Q_2` |
| posedge sram_rd_clk | posedge sram_core_clk | 1.68 | `sram_dq[31]$tr_io$IOL` | `u_sram.u_io.read_data_TRELLIS_FF_Q_15` |
| posedge rx_clk | posedge ctl_clk | 1.41 | `u_host.u_regs.u_rx_snapshot.hold_TRELLIS_FF_Q_81` | `u_host.u_regs.u_rx_snapshot.dst_data_TRELLIS_FF_Q_81` |
| posedge rx_clk | posedge eth_clk | 1.12 | `u_host.u_mac_rx.u_fifo.publish_gray_TRELLIS_FF_Q_2` | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_3` |

## Clock resources

- edge clock `eclk_l` promoted to bank 6 ECLK0
- edge clock `eclk_r` promoted to bank 3 ECLK0

## Clock crossings

31 crossing failures, listed in [crossings.md](crossings.md).

## Placement

![placement](placement.png)

One block per tile, row 0 of the device at the top. A logic tile takes the colour of the top-level instance with most cells in it.

| Colour | Cells |
|---|---|
| blue | `u_dsp` |
| orange | `u_sram` |
| green | `u_host` |
| red | `u_side_l` |
| purple | `u_bus` |
| cyan | `u_side_r` |
| olive | `u_monitor` |
| pink | `u_phase_link_l` |
| light brown | `u_jtag_bridge` |
| navy | `u_resets` |
| pale lilac | other or unnamed logic |
| grey | I/O |
| dark brown | block RAM |
| black | multiplier |
| magenta | clock |

## Result

FAIL

- nextpnr exited with status 1
- clock rx_clk fails: 123.41 MHz at 125.00 MHz
- crossing: PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data: 4.35 ns, not below 2.83 ns
- crossing: PLL B, C to link_l, link_r, divcheck, sampled as data: 1.52 ns, not below 1.17 ns
- crossing: rgmii_rx to eth, host port frame FIFO, publish pointer: 14 routed endpoints, but the row is marked as not routed
- crossing: eth to rgmii_rx, host port receive enable and MAC address: 63 routed endpoints, but the row is marked as not routed
- crossing: eth, ctl to ctl, eth, host port protocol engine handshakes: 78 routed endpoints, but the row is marked as not routed
- crossing: rgmii_rx, eth to ctl, host port counter snapshots: 576 routed endpoints, but the row is marked as not routed
- crossing: unlisted crossing ctl to rgmii_rx: u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.u_rx_snapshot.acknowledge_TRELLIS_FF_Q
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_1
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_1.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_2
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_2.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_3
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_3.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_4
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_4.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_1
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_1.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_2
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_10.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_11
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_11.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_12
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_12.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_13
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_13.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_14
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_14.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_15
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_15.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_2.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_3
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_3.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_4
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_4.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_5
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_5.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_6
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_6.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_7
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_7.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_8
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_8.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_9
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_9.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_10
- crossing: unlisted crossing ctl to eth: u_host.u_regs.mdio_write_TRELLIS_FF_Q.M from u_host.u_regs.mdio_command_write_TRELLIS_FF_Q
- crossing: unlisted crossing ctl to eth: u_host.u_regs.u_eth_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.u_eth_snapshot.acknowledge_TRELLIS_FF_Q
- crossing: unlisted crossing ctl to eth: u_host.u_regs.u_go_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.mdio_go_TRELLIS_FF_Q
