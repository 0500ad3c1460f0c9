# Place and route, seed 1

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, router1, seed 1, one thread. Run time 1943 s (place, route and report). nextpnr exit status 0, ecppack ok.

## Utilization

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 31303 | 83640 | 37.4% |
| flip-flops (TRELLIS_FF) | 35498 | 83640 | 42.4% |
| distributed RAM (TRELLIS_RAMW) | 87 | 10455 | 0.8% |
| block RAM (DP16KD) | 94 | 208 | 45.2% |
| multipliers (MULT18X18D) | 104 | 156 | 66.7% |
| ALU54B | 0 | 78 | 0.0% |
| PLLs (EHXPLLL) | 4 | 4 | 100.0% |
| I/O pins (TRELLIS_IO) | 117 | 365 | 32.1% |
| DDR I/O cells (IOLOGIC) | 20 | 224 | 8.9% |
| DDR I/O cells (SIOLOGIC) | 77 | 141 | 54.6% |
| edge clocks (ECLKSYNCB) | 2 | 10 | 20.0% |
| clock dividers (CLKDIVF) | 2 | 4 | 50.0% |
| global buffers (DCCA) | 11 | 56 | 19.6% |

## Clocks

Worst setup slack is the constraint period minus the period at the achieved Fmax.

| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |
|---|---:|---:|---:|---|
| ctl_clk | 50.00 | 118.57 | 11.566 | PASS |
| divcheck_l | 150.01 | 204.96 | 1.787 | PASS |
| divcheck_r | 150.01 | 237.93 | 2.463 | PASS |
| dsp_clk | 90.00 | 97.73 | 0.879 | PASS |
| eth_clk | 125.00 | 153.47 | 1.484 | PASS |
| jtck | 25.00 | 352.98 | 37.167 | PASS |
| link_l_clk | 150.01 | 180.18 | 1.116 | PASS |
| link_r_clk | 150.01 | 185.29 | 1.269 | PASS |
| sram_core_clk | 120.00 | 140.94 | 1.238 | PASS |

Constrained clock nets without a register-to-register path of their own: eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_clk (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge eth_clk | 2.81 | `ref_clk$tr_io` | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q` |
| <async> | posedge jtck | 4.96 | `u_jtag` | `u_jtag_bridge.shift_TRELLIS_FF_Q_28` |
| posedge ctl_clk | <async> | 1.79 | `heartbeat_TRELLIS_FF_Q_23` | `led[3]$tr_io` |
| posedge ctl_clk | posedge dsp_clk | 1.77 | `u_bus.u_dsp_bridge.req_addr_TRELLIS_FF_Q_5` | `u_bus.u_dsp_bridge.req_addr_LUT4_B_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q` |
| posedge ctl_clk | posedge eth_clk | 0.97 | `u_resets.u_eth_reset.request_TRELLIS_FF_Q` | `u_resets.u_eth_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge jtck | 1.68 | `u_jtag_bridge.rdata_ctl_TRELLIS_FF_Q_1` | `u_jtag_bridge.shift_TRELLIS_FF_Q_42` |
| posedge ctl_clk | posedge link_l_clk | 1.46 | `u_bus.u_link_l_bridge.req_addr_TRELLIS_FF_Q_2` | `u_bus.u_link_l_bridge.reg_addr_TRELLIS_FF_Q_2` |
| posedge ctl_clk | posedge link_r_clk | 1.86 | `u_bus.u_link_r_bridge.req_addr_TRELLIS_FF_Q_7` | `u_bus.u_link_r_bridge.reg_addr_TRELLIS_FF_Q_7` |
| posedge ctl_clk | posedge sram_core_clk | 1.42 | `u_bus.u_sram_bridge.req_id_TRELLIS_FF_Q_1` | `u_bus.u_sram_bridge.target_id_TRELLIS_FF_Q_1` |
| posedge divcheck_l | <async> | 1.47 | `u_link_clocking_l.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_l.u_eclksync` |
| posedge divcheck_l | posedge link_l_clk | 1.07 | `u_link_clocking_l.running_TRELLIS_FF_Q` | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_r | <async> | 1.65 | `u_link_clocking_r.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_r.u_eclksync` |
| posedge divcheck_r | posedge link_r_clk | 1.23 | `u_link_clocking_r.running_TRELLIS_FF_Q` | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge dsp_clk | <async> | 7.91 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q_1` | `led[2]$tr_io` |
| posedge dsp_clk | posedge ctl_clk | 6.33 | `u_bus.u_dsp_bridge.ack_id_TRELLIS_FF_Q_2` | `u_bus.u_dsp_bridge.rdata_TRELLIS_FF_Q_26` |
| posedge dsp_clk | posedge eth_clk | 0.94 | `u_phase_dsp.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4` |
| posedge dsp_clk | posedge link_l_clk | 2.64 | `u_side_l.u_ring.slots[1]_TRELLIS_FF_Q_94` | `u_side_l.u_ring.read_i_TRELLIS_FF_Q_51` |
| posedge dsp_clk | posedge link_r_clk | 2.71 | `u_side_r.u_ring.slots[1]_TRELLIS_FF_Q_28` | `u_side_r.u_ring.read_q_TRELLIS_FF_Q_16` |
| posedge dsp_clk | posedge sram_core_clk | 1.78 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q_1` | `u_sram.u_playing.meta_TRELLIS_FF_Q` |
| posedge eth_clk | <async> | 7.13 | `u_monitor.period_ok_TRELLIS_FF_Q` | `led[0]$tr_io` |
| posedge eth_clk | posedge ctl_clk | 2.38 | `u_monitor.state_TRELLIS_FF_Q_1` | `u_error_sync.meta_TRELLIS_FF_Q` |
| posedge eth_clk | posedge dsp_clk | 1.73 | `u_monitor.state_TRELLIS_FF_Q_1` | `u_loss_sync.meta_TRELLIS_FF_Q` |
| posedge jtck | <async> | 2.52 | `jtdo1_TRELLIS_FF_Q` | `u_jtag` |
| posedge jtck | posedge ctl_clk | 1.14 | `u_jtag_bridge.command_TRELLIS_FF_Q_37` | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_27` |
| posedge link_l_clk | <async> | 2.12 | `u_link_clocking_l.align_word_TRELLIS_FF_Q` | `u_link_clocking_l.u_clkdiv` |
| posedge link_l_clk | posedge ctl_clk | 4.48 | `u_bus.u_link_l_bridge.ack_id_TRELLIS_FF_Q` | `u_bus.u_link_l_bridge.rdata_TRELLIS_FF_Q_9` |
| posedge link_l_clk | posedge eth_clk | 0.97 | `u_phase_link_l.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5` |
| posedge link_r_clk | <async> | 2.58 | `u_link_clocking_r.align_word_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge link_r_clk | posedge ctl_clk | 4.81 | `u_bus.u_link_r_bridge.ack_id_TRELLIS_FF_Q_1` | `u_bus.u_link_r_bridge.rdata_TRELLIS_FF_Q_19` |
| posedge link_r_clk | posedge eth_clk | 1.90 | `u_phase_link_r.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q` |
| posedge sram_core_clk | <async> | 4.88 | `u_sram.u_io.drive_TRELLIS_FF_Q` | `sram_dq[32]$tr_io` |
| posedge sram_core_clk | posedge ctl_clk | 4.35 | `u_bus.u_sram_bridge.ack_id_TRELLIS_FF_Q` | `u_bus.u_sram_bridge.rdata_TRELLIS_FF_Q_6` |
| posedge sram_core_clk | posedge dsp_clk | 3.29 | `u_sram.u_core.reset_applied_TRELLIS_FF_Q` | `u_sram.u_ready.meta_TRELLIS_FF_Q` |
| posedge sram_rd_clk | posedge sram_core_clk | 1.77 | `sram_dq[31]$tr_io$IOL` | `u_sram.u_io.read_data_TRELLIS_FF_Q_31` |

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
| green | `u_bus` |
| red | `u_side_r` |
| purple | `u_side_l` |
| cyan | `u_monitor` |
| olive | `u_phase_link_l` |
| pink | `u_phase_link_r` |
| light brown | `u_ctl_regs` |
| navy | `u_jtag_bridge` |
| pale lilac | other or unnamed logic |
| grey | I/O |
| dark brown | block RAM |
| black | multiplier |
| magenta | clock |

## Result

PASS: every clock meets its constraint, the bitstream packs, no hold violation reported.
