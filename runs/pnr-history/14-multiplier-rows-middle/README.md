# Run 14: each ion's multipliers on the two middle rows

`make pnr-seeds PNR_JOBS=4` on the RTL of commit 4be293d with the flow of
commit 3a09ac9: the synchronizer regions of run 12, and each ion's 13
multipliers kept to a stretch of exactly 13 sites of the rows at y 34 and
58 (ions 0, 1, 4 and 5 on y 34, ions 2, 3, 6 and 7 on y 58), so that the top
row, where run 13 had displaced the SRAM prefetcher, stays free. The
netlist is that of run 12, copied as in run 13.

dsp stays above 100 MHz on every seed and the runs take under 1750 s, but
sram is now the clock with the least margin. Seeds 3 and 4 pass every
check. The committed seed misses sram by a few picoseconds, and seed 2
fails the SRAM read-data crossing row, so this run does not meet the
release rule, while run 12 does.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 104.55 | 100.42 | 101.15 | 100.90 |
| sram | 120.00 | **119.99** | 128.24 | 133.19 | 120.06 |
| link_l | 150.01 | 184.06 | 172.59 | 187.02 | 182.68 |
| link_r | 150.01 | 164.91 | 161.03 | 162.79 | 163.13 |
| eth | 125.00 | 145.35 | 139.37 | 142.69 | 150.72 |
| rgmii_rx | 125.00 | 166.28 | 185.22 | 167.53 | 175.28 |
| ctl | 50.00 | 123.09 | 128.34 | 127.37 | 127.78 |

| Crossing row | Bound (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| sram_rd to sram, SRAM read data | 2.43 | 2.06 | **2.57** | 2.08 | 2.10 |
| PLL B and C, epoch_b and epoch_c | 2.83 | 0.85 | 0.85 | 0.69 | 0.62 |
| PLL B and C, divcheck | 1.17 | 0.45 | 0.45 | 0.45 | 0.45 |

The sram limit of seed 1 is the one of run 13, from the read-data
registers in the I/O cells at the top edge into the prefetcher, which now
sits around row 44 between the ions of the middle rows and the SRAM pins:

```
Info:   clk-to-q  0.40  0.40 Source u_sram.u_io.read_data_TRELLIS_FF_Q_25.Q
Info:    routing  5.05  5.44 Net u_sram.cache_word[31] (99,9) -> (28,44)
Info:      setup  0.29  8.33 Source u_sram.u_core.u_prefetcher.progress_duration_TRELLIS_FF_Q_6.LSR
Info: 1.54 ns logic, 6.79 ns routing
```

The prefetcher decodes a segment's duration straight from the read-data
registers. A register stage between the two, with the prefetcher's
schedule moved by one sram cycle, lets the multiplier rows be used without
this path. Run 15 (`runs/pnr/`) adds it and passes on every seed.
