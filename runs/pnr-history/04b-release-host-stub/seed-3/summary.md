# Place and route, seed 3

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, router1, seed 3, one thread. Run time 2715 s (place, route and report). nextpnr exit status 143, ecppack skipped.

Note added after the run: router1 had not finished after about 45 minutes of routing, with about 150,000 arcs unrouted and the count no longer falling, and the run was stopped (exit status 143). The clock figures below are the placer's estimates before routing, not routed results.


## Clocks

Worst setup slack is the constraint period minus the period at the achieved Fmax.

| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |
|---|---:|---:|---:|---|
| ctl_clk | 50.00 | 98.18 | 9.815 | PASS |
| divcheck_l | 150.01 | 258.40 | 2.796 | PASS |
| divcheck_r | 150.01 | 290.53 | 3.224 | PASS |
| dsp_clk | 90.00 | 63.50 | -4.637 | FAIL |
| eth_clk | 125.00 | 120.55 | -0.295 | FAIL |
| jtck | 25.00 | 211.46 | 35.271 | PASS |
| link_l_clk | 150.01 | 197.43 | 1.601 | PASS |
| link_r_clk | 150.01 | 137.87 | -0.587 | FAIL |
| sram_core_clk | 120.00 | 93.27 | -2.388 | FAIL |

Constrained clock nets without a register-to-register path of their own: eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_clk (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge eth_clk | 6.63 | `-` | `-` |
| <async> | posedge jtck | 6.42 | `-` | `-` |
| posedge ctl_clk | <async> | 2.63 | `-` | `-` |
| posedge ctl_clk | posedge dsp_clk | 2.81 | `-` | `-` |
| posedge ctl_clk | posedge eth_clk | 0.89 | `-` | `-` |
| posedge ctl_clk | posedge jtck | 1.69 | `-` | `-` |
| posedge ctl_clk | posedge link_l_clk | 1.51 | `-` | `-` |
| posedge ctl_clk | posedge link_r_clk | 2.19 | `-` | `-` |
| posedge ctl_clk | posedge sram_core_clk | 1.63 | `-` | `-` |
| posedge divcheck_l | <async> | 2.26 | `-` | `-` |
| posedge divcheck_l | posedge link_l_clk | 1.07 | `-` | `-` |
| posedge divcheck_r | <async> | 1.82 | `-` | `-` |
| posedge divcheck_r | posedge link_r_clk | 1.07 | `-` | `-` |
| posedge dsp_clk | <async> | 9.32 | `-` | `-` |
| posedge dsp_clk | posedge ctl_clk | 5.56 | `-` | `-` |
| posedge dsp_clk | posedge eth_clk | 1.82 | `-` | `-` |
| posedge dsp_clk | posedge link_l_clk | 2.86 | `-` | `-` |
| posedge dsp_clk | posedge link_r_clk | 2.74 | `-` | `-` |
| posedge dsp_clk | posedge sram_core_clk | 1.76 | `-` | `-` |
| posedge eth_clk | <async> | 8.94 | `-` | `-` |
| posedge eth_clk | posedge ctl_clk | 2.24 | `-` | `-` |
| posedge eth_clk | posedge dsp_clk | 1.75 | `-` | `-` |
| posedge jtck | <async> | 3.00 | `-` | `-` |
| posedge jtck | posedge ctl_clk | 1.95 | `-` | `-` |
| posedge link_l_clk | <async> | 2.94 | `-` | `-` |
| posedge link_l_clk | posedge ctl_clk | 4.52 | `-` | `-` |
| posedge link_l_clk | posedge eth_clk | 0.89 | `-` | `-` |
| posedge link_r_clk | <async> | 3.31 | `-` | `-` |
| posedge link_r_clk | posedge ctl_clk | 6.57 | `-` | `-` |
| posedge link_r_clk | posedge eth_clk | 0.89 | `-` | `-` |
| posedge sram_core_clk | <async> | 6.53 | `-` | `-` |
| posedge sram_core_clk | posedge ctl_clk | 5.01 | `-` | `-` |
| posedge sram_core_clk | posedge dsp_clk | 5.04 | `-` | `-` |
| posedge sram_rd_clk | posedge sram_core_clk | 2.30 | `-` | `-` |

## Clock resources

- edge clock `eclk_l` promoted to bank 6 ECLK0
- edge clock `eclk_r` promoted to bank 3 ECLK0

## Result

FAIL

- nextpnr exited with status 143
- ecppack skipped
- report: no report build/flow/pnr/seed-3/report.json
- clock dsp_clk fails: 63.50 MHz at 90.00 MHz
- clock eth_clk fails: 120.55 MHz at 125.00 MHz
- clock link_r_clk fails: 137.87 MHz at 150.01 MHz
- clock sram_core_clk fails: 93.27 MHz at 120.00 MHz
- no placement dump (nextpnr stopped before the end of routing)
