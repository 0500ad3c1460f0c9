# Run 11: a copy of every multiplier operand, no placement regions

`make pnr-seeds PNR_JOBS=4` in a clean clone of commit 4be293d. It adds to
run 10 a copy of every multiplier operand per multiplier in the mixer and
the conditioning, the framers' stale tag kept as a flop, and the link
register read decode over two registered steps. The flow is that of run 10.

No seed passes. dsp misses on seeds 2 to 4, and on every seed the divcheck
crossing row fails as in run 10, on three also the epoch row.

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 98.09 | **88.50** | **82.56** | **79.47** |
| sram | 120.00 | 128.12 | 131.93 | 124.08 | 134.26 |
| link_l | 150.01 | 179.53 | 186.81 | 183.92 | 201.05 |
| link_r | 150.01 | 189.11 | 185.49 | 181.75 | 160.67 |
| eth | 125.00 | 141.28 | 142.98 | 132.80 | 135.50 |
| rgmii_rx | 125.00 | 147.23 | 150.40 | 165.56 | 152.18 |
| ctl | 50.00 | 113.97 | 104.91 | 116.50 | 102.57 |

| Crossing row | Bound (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| PLL B and C, epoch_b and epoch_c | 2.83 | **2.85** | 2.71 | **3.50** | **3.10** |
| PLL B and C, divcheck | 1.17 | **1.47** | **1.49** | **2.42** | **1.72** |

The link_r and link_l paths of run 10 are gone (link_r 160.7 MHz and up).
The dsp misses are the multiplier placement once more, now with the
multiplier itself far from both of its registers, which a register beside
it cannot help:

```
seed 3: slope_mirror_base (17,66) -> tone 4 correction multiplier (105,58) -> product_sine (14,57), 3.46 ns logic, 8.65 ns routing
seed 4: blue_sine_local (50,74) -> ion 6 mixer multiplier (9,34) -> blue_q (62,86), 3.46 ns logic, 9.12 ns routing
```

Run 12 is the same netlist with the synchronizers placed beside their PLLs,
and runs 13 and 14 keep each ion's multipliers together.
