# Place and route, seed 4

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, router1, seed 4, one thread. Run time 4757 s (place, route and report). nextpnr exit status 0, ecppack ok.

## Utilization

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 36385 | 83640 | 43.5% |
| flip-flops (TRELLIS_FF) | 40273 | 83640 | 48.2% |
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
| ctl_clk | 50.00 | 107.37 | 10.686 | PASS |
| divcheck_l | 150.01 | 206.31 | 1.819 | PASS |
| divcheck_r | 150.01 | 188.15 | 1.351 | PASS |
| dsp_clk | 90.00 | 93.54 | 0.420 | PASS |
| eth_clk | 125.00 | 133.35 | 0.501 | PASS |
| jtck | 25.00 | 159.26 | 33.721 | PASS |
| link_l_clk | 150.01 | 193.16 | 1.489 | PASS |
| link_r_clk | 150.01 | 175.96 | 0.983 | PASS |
| rgmii_rxc$TRELLIS_IO_IN | 125.00 | 135.15 | 0.601 | PASS |
| sram_core_clk | 120.00 | 130.23 | 0.655 | PASS |

Constrained clock nets without a register-to-register path of their own: eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_clk (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge eth_clk | 5.80 | `ref_clk$tr_io` | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q` |
| <async> | posedge jtck | 8.65 | `u_jtag` | `u_jtag_bridge.shift_TRELLIS_FF_Q_30` |
| posedge ctl_clk | posedge dsp_clk | 1.90 | `u_bus.u_dsp_bridge.req_wdata_TRELLIS_FF_Q_12` | `u_bus.u_dsp_bridge.reg_wdata_TRELLIS_FF_Q_12` |
| posedge ctl_clk | posedge eth_clk | 2.96 | `u_host.u_engine.u_execute.exec_results_TRELLIS_FF_Q_2` | `u_host.u_engine.reply_length_TRELLIS_FF_Q_3` |
| posedge ctl_clk | posedge jtck | 1.68 | `u_jtag_bridge.rdata_ctl_TRELLIS_FF_Q_31` | `u_jtag_bridge.shift_TRELLIS_FF_Q_19` |
| posedge ctl_clk | posedge link_l_clk | 2.17 | `u_bus.u_link_l_bridge.req_addr_TRELLIS_FF_Q_15` | `u_bus.u_link_l_bridge.reg_addr_TRELLIS_FF_Q_15` |
| posedge ctl_clk | posedge link_r_clk | 2.30 | `u_bus.u_link_r_bridge.req_addr_TRELLIS_FF_Q_13` | `u_bus.u_link_r_bridge.reg_addr_TRELLIS_FF_Q_13` |
| posedge ctl_clk | posedge rgmii_rxc$TRELLIS_IO_IN | 0.94 | `u_host.u_regs.u_rx_snapshot.acknowledge_TRELLIS_FF_Q` | `u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q` |
| posedge ctl_clk | posedge sram_core_clk | 1.46 | `u_bus.u_sram_bridge.req_addr_TRELLIS_FF_Q_2` | `u_bus.u_sram_bridge.reg_addr_TRELLIS_FF_Q_2` |
| posedge divcheck_l | <async> | 2.42 | `u_link_clocking_l.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_l.u_eclksync` |
| posedge divcheck_l | posedge link_l_clk | 1.08 | `u_link_clocking_l.running_TRELLIS_FF_Q` | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_r | <async> | 1.14 | `u_link_clocking_r.divider_reset_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge divcheck_r | posedge link_r_clk | 1.24 | `u_link_clocking_r.running_TRELLIS_FF_Q` | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge dsp_clk | <async> | 6.47 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q` | `led[2]$tr_io` |
| posedge dsp_clk | posedge ctl_clk | 5.48 | `u_bus.u_dsp_bridge.ack_id_TRELLIS_FF_Q` | `u_bus.u_dsp_bridge.timer_TRELLIS_FF_Q_10` |
| posedge dsp_clk | posedge eth_clk | 1.99 | `u_phase_dsp.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4` |
| posedge dsp_clk | posedge link_l_clk | 2.71 | `u_side_r.u_ring.slots[0]_TRELLIS_FF_Q_130` | `u_side_l.u_ring.read_status_TRELLIS_FF_Q_1` |
| posedge dsp_clk | posedge link_r_clk | 2.65 | `u_side_r.u_ring.slots[0]_TRELLIS_FF_Q_90` | `u_side_r.u_ring.read_i_TRELLIS_FF_Q_25` |
| posedge dsp_clk | posedge sram_core_clk | 1.87 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q` | `u_sram.u_playing.meta_TRELLIS_FF_Q` |
| posedge eth_clk | <async> | 5.18 | `u_monitor.period_ok_TRELLIS_FF_Q` | `led[0]$tr_io` |
| posedge eth_clk | posedge ctl_clk | 2.90 | `u_monitor.period_ok_TRELLIS_FF_Q` | `u_ctl_regs.u_status_sync.meta_TRELLIS_FF_Q_1` |
| posedge eth_clk | posedge dsp_clk | 2.98 | `u_monitor.state_TRELLIS_FF_Q_1` | `u_loss_sync.meta_TRELLIS_FF_Q` |
| posedge eth_clk | posedge rgmii_rxc$TRELLIS_IO_IN | 2.17 | `u_host.u_mgmt.own_mac_TRELLIS_FF_Q_15` | `u_host.u_mac_rx.station_TRELLIS_FF_Q_15` |
| posedge jtck | <async> | 3.12 | `jtdo1_TRELLIS_FF_Q` | `u_jtag` |
| posedge jtck | posedge ctl_clk | 1.40 | `u_jtag_bridge.command_TRELLIS_FF_Q_1` | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_17` |
| posedge link_l_clk | <async> | 2.18 | `u_link_clocking_l.align_word_TRELLIS_FF_Q` | `u_link_clocking_l.u_clkdiv` |
| posedge link_l_clk | posedge ctl_clk | 5.73 | `u_bus.u_link_l_bridge.ack_id_TRELLIS_FF_Q_2` | `u_bus.u_link_l_bridge.timer_TRELLIS_FF_Q_2` |
| posedge link_l_clk | posedge eth_clk | 1.44 | `u_phase_link_l.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5` |
| posedge link_r_clk | <async> | 2.36 | `u_link_clocking_r.align_word_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge link_r_clk | posedge ctl_clk | 4.72 | `u_bus.u_link_r_bridge.ack_id_TRELLIS_FF_Q_1` | `u_bus.u_link_r_bridge.rdata_TRELLIS_FF_Q_11` |
| posedge link_r_clk | posedge eth_clk | 1.73 | `u_phase_link_r.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q` |
| posedge rgmii_rxc$TRELLIS_IO_IN | posedge ctl_clk | 1.32 | `u_host.u_regs.u_rx_snapshot.hold_TRELLIS_FF_Q_14` | `u_host.u_regs.u_rx_snapshot.dst_data_TRELLIS_FF_Q_14` |
| posedge rgmii_rxc$TRELLIS_IO_IN | posedge eth_clk | 1.37 | `u_host.u_mac_rx.u_fifo.publish_gray_TRELLIS_FF_Q_7` | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_8` |
| posedge sram_core_clk | <async> | 4.30 | `u_sram.u_io.drive_TRELLIS_FF_Q` | `sram_dq[34]$tr_io` |
| posedge sram_core_clk | posedge ctl_clk | 4.57 | `u_bus.u_sram_bridge.ack_id_TRELLIS_FF_Q_3` | `u_bus.u_sram_bridge.rdata_TRELLIS_FF_Q_4` |
| posedge sram_core_clk | posedge dsp_clk | 3.55 | `u_sram.u_core.reset_applied_TRELLIS_FF_Q` | `u_sram.u_ready.meta_TRELLIS_FF_Q` |
| posedge sram_rd_clk | posedge sram_core_clk | 1.74 | `sram_dq[23]$tr_io$IOL` | `u_sram.u_io.read_data_TRELLIS_FF_Q_21` |

## Clock resources

- edge clock `eclk_l` promoted to bank 6 ECLK0
- edge clock `eclk_r` promoted to bank 3 ECLK0

## Placement

![placement](placement.png)

One block per tile, row 0 of the device at the top. A logic tile takes the colour of the top-level instance with most cells in it.

| Colour | Cells |
|---|---|
| blue | `u_dsp` |
| orange | `u_sram` |
| green | `u_host` |
| red | `u_bus` |
| purple | `u_side_r` |
| cyan | `u_side_l` |
| olive | `u_monitor` |
| pink | `u_ctl_regs` |
| light brown | `u_phase_link_l` |
| navy | `u_phase_link_r` |
| pale lilac | other or unnamed logic |
| grey | I/O |
| dark brown | block RAM |
| black | multiplier |
| magenta | clock |

## Result

FAIL

- clock rgmii_rxc$TRELLIS_IO_IN has no constraint of its own and was timed at the nextpnr default of 125.00 MHz
