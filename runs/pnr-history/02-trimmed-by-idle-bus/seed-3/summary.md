# Place and route, seed 3

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, seed 3, one thread. Run time 937 s (place, route and report). nextpnr exit status 0, ecppack ok.

## Utilization

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 20453 | 83640 | 24.5% |
| flip-flops (TRELLIS_FF) | 23486 | 83640 | 28.1% |
| distributed RAM (TRELLIS_RAMW) | 87 | 10455 | 0.8% |
| block RAM (DP16KD) | 60 | 208 | 28.8% |
| multipliers (MULT18X18D) | 80 | 156 | 51.3% |
| ALU54B | 0 | 78 | 0.0% |
| PLLs (EHXPLLL) | 4 | 4 | 100.0% |
| I/O pins (TRELLIS_IO) | 117 | 365 | 32.1% |
| DDR I/O cells (IOLOGIC) | 20 | 224 | 8.9% |
| DDR I/O cells (SIOLOGIC) | 77 | 141 | 54.6% |
| edge clocks (ECLKSYNCB) | 2 | 10 | 20.0% |
| clock dividers (CLKDIVF) | 2 | 4 | 50.0% |
| global buffers (DCCA) | 10 | 56 | 17.9% |

## Clocks

Worst setup slack is the constraint period minus the period at the achieved Fmax.

| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |
|---|---:|---:|---:|---|
| ctl_clk | 50.00 | 276.85 | 16.388 | PASS |
| divcheck_l | 150.01 | 243.07 | 2.552 | PASS |
| divcheck_r | 150.01 | 211.33 | 1.934 | PASS |
| dsp_clk | 90.00 | 105.24 | 1.609 | PASS |
| eth_clk | 125.00 | 186.43 | 2.636 | PASS |
| link_l_clk | 150.01 | 154.44 | 0.191 | PASS |
| link_r_clk | 150.01 | 166.20 | 0.649 | PASS |
| sram_core_clk | 120.00 | 126.66 | 0.438 | PASS |

Constrained clock nets without a register-to-register path of their own: eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_clk (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge eth_clk | 5.82 | `ref_clk$tr_io` | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q` |
| posedge ctl_clk | <async> | 2.79 | `heartbeat_TRELLIS_FF_Q_25` | `led[3]$tr_io` |
| posedge ctl_clk | posedge dsp_clk | 0.92 | `u_resets.u_dsp_reset.request_TRELLIS_FF_Q` | `u_resets.u_dsp_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge eth_clk | 1.53 | `u_resets.u_eth_reset.request_TRELLIS_FF_Q` | `u_resets.u_eth_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge link_l_clk | 0.91 | `u_resets.u_link_l_reset.request_TRELLIS_FF_Q` | `u_resets.u_link_l_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge link_r_clk | 0.97 | `u_resets.u_link_r_reset.request_TRELLIS_FF_Q` | `u_resets.u_link_r_reset.chain_TRELLIS_FF_Q_1` |
| posedge ctl_clk | posedge sram_core_clk | 0.91 | `u_resets.u_dsp_reset.request_TRELLIS_FF_Q` | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_l | <async> | 1.39 | `u_link_clocking_l.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_l.u_eclksync` |
| posedge divcheck_l | posedge link_l_clk | 1.05 | `u_link_clocking_l.running_TRELLIS_FF_Q` | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge divcheck_r | <async> | 1.08 | `u_link_clocking_r.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_r.u_eclksync` |
| posedge divcheck_r | posedge link_r_clk | 1.43 | `u_link_clocking_r.running_TRELLIS_FF_Q` | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1` |
| posedge dsp_clk | <async> | 5.36 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q` | `led[2]$tr_io` |
| posedge dsp_clk | posedge eth_clk | 0.94 | `u_phase_dsp.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4` |
| posedge dsp_clk | posedge link_l_clk | 2.46 | `u_side_l.u_ring.slots[1]_TRELLIS_FF_Q_69` | `u_side_l.u_ring.read_i_TRELLIS_FF_Q_49` |
| posedge dsp_clk | posedge link_r_clk | 2.64 | `u_side_r.u_ring.slots[0]_TRELLIS_FF_Q_128` | `u_side_r.u_ring.read_status_TRELLIS_FF_Q` |
| posedge dsp_clk | posedge sram_core_clk | 1.40 | `u_sram.g_cache[3].u_cache.u_fifo.reader_request_TRELLIS_FF_Q` | `u_sram.g_cache[3].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1` |
| posedge eth_clk | <async> | 3.40 | `u_monitor.period_ok_TRELLIS_FF_Q` | `led[0]$tr_io` |
| posedge eth_clk | posedge dsp_clk | 1.38 | `u_monitor.state_TRELLIS_FF_Q` | `u_loss_sync.meta_TRELLIS_FF_Q` |
| posedge link_l_clk | <async> | 1.13 | `u_link_clocking_l.align_word_TRELLIS_FF_Q` | `u_link_clocking_l.u_clkdiv` |
| posedge link_l_clk | posedge eth_clk | 1.12 | `u_phase_link_l.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5` |
| posedge link_r_clk | <async> | 1.30 | `u_link_clocking_r.align_word_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge link_r_clk | posedge eth_clk | 1.16 | `u_phase_link_r.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q` |
| posedge sram_core_clk | posedge dsp_clk | 1.81 | `u_sram.u_core.reset_applied_TRELLIS_FF_Q` | `u_sram.u_ready.meta_TRELLIS_FF_Q` |
| posedge sram_rd_clk | posedge sram_core_clk | 3.37 | `sram_dq[29]$tr_io$IOL` | `u_sram.u_io.read_data_TRELLIS_FF_Q_3` |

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
| green | `u_side_r` |
| red | `u_side_l` |
| purple | `u_phase_link_l` |
| cyan | `u_phase_link_r` |
| olive | `u_monitor` |
| pink | `u_resets` |
| light brown | `u_link_clocking_r` |
| navy | `u_link_clocking_l` |
| pale lilac | other or unnamed logic |
| grey | I/O |
| dark brown | block RAM |
| black | multiplier |
| magenta | clock |

## Result

PASS: every clock meets its constraint, the bitstream packs, no hold violation reported.
