# OOC run 6: the tone engine with the phase step

The tone engine of release 1.1 adds the table angle register, which takes
bits 47:16 of the accumulator plus PHASE_STEP_A or B in cycle 2, and the
flag code latched at each segment load (commit d8744bc, `make ooc-tone
OOC_SEED=1` and `OOC_SEED=2`, 120 MHz target).

| Seed | fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | 173.82 | 816 | 145 | 832 | 2 | 3 |
| 2 | 169.87 | 816 | 145 | 832 | 2 | 3 |

Run 5 had 168.55 MHz on seed 1 with 780 LUT4, 129 CCU2C and 808 flip-flops.
The angle adder is not on the critical path, which is still the slope
correction multiplier into its product register:

```
Info:   clk-to-q  0.40  0.40 Source slope_mirror_base_TRELLIS_FF_Q_14.Q
Info:    routing  1.42  1.82 Net slope_mirror_base[15] (59,20) -> (59,10)
Info:      logic  3.07  4.88 Source slope_mirror_base_MULT18X18D_A9.P16
Info:    routing  0.87  5.75 Net slope_mirror_base_MULT18X18D_A9_P9[16] (59,10) -> (56,9)
Info: 3.46 ns logic, 2.29 ns routing
Info: Max frequency for clock 'clk': 173.82 MHz (PASS at 120.00 MHz)
```

Both seeds keep more than the third above the 90 MHz dsp clock that the
full device takes back.
