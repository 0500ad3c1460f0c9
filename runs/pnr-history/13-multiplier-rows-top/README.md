# Run 13: each ion's multipliers on one stretch of a row, top row used

`make pnr-seeds PNR_JOBS=4` on the RTL of commit 4be293d with the flow of
commit 786ab64: the synchronizer regions of run 12, and each ion's 13
multipliers kept to one stretch of one multiplier row (ions 0 and 4 on the
top row at y 10, ions 1, 2 and 5 on y 34, ions 3, 6 and 7 on y 58). The
netlist is that of run 12, copied into the clone because the RTL and the
synthesis script are the same, to save the 10 minutes of synthesis.

The multiplier placement was the cause of every dsp miss of runs 11 and
12, and keeping each ion's multipliers together removes it: dsp reaches
105.4 to 109.7 MHz on every seed, and the runs take 1500 to 1850 s instead
of 2200 to 3800. But no seed passes, because sram misses on every seed and
rgmii_rx on seed 3.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 109.65 | 105.43 | 105.36 | 109.60 |
| sram | 120.00 | **116.48** | **117.70** | **119.22** | **111.27** |
| link_l | 150.01 | 190.08 | 184.47 | 180.05 | 178.92 |
| link_r | 150.01 | 164.53 | 171.47 | 159.80 | 162.47 |
| eth | 125.00 | 139.08 | 142.03 | 146.74 | 149.05 |
| rgmii_rx | 125.00 | 166.50 | 149.79 | **109.59** | 148.83 |
| ctl | 50.00 | 123.99 | 131.49 | 134.70 | 135.76 |

Every crossing row passes on every seed (epoch 0.62 to 0.85 ns, divcheck
0.43 to 0.58 ns).

The sram misses all run from the SRAM read-data registers in the I/O cells
at the top edge to the prefetcher, which the placer moved 50 to 60 rows
down, because the two ions on the top row took the tiles that it used in the
runs before:

```
Info:   clk-to-q  0.40  0.40 Source u_sram.u_io.read_data_TRELLIS_FF_Q_35.Q
Info:    routing  6.01  6.41 Net u_sram.cache_word[30] (97,6) -> (27,66)
Info:      setup  0.29  8.59 Source u_sram.u_core.u_prefetcher.progress_duration_TRELLIS_FF_Q_7.LSR
Info: 1.54 ns logic, 7.04 ns routing
```

Seed 3's rgmii_rx miss is the receive MAC spread between (30,72) and
(71,53), 7.36 ns of routing (`writing` into its own reset logic). Run 14 keeps the top row free and puts four ions on each of the two
middle rows, 13 sites each.
