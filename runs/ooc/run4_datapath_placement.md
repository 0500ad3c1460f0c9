# OOC run 4: whole datapath placed, multiplier registers

We placed and routed the whole dsp_datapath of run 3 out of context once
(nextpnr router1, seed 1, about 70 minutes). It reached 93.72 MHz against
the 120 MHz constraint, with a critical path that the unit runs cannot show:
a tone's correction multiplier was placed 60 columns away from the tone's
registers, because 104 of the 156 multipliers are in use and the tone sits
near its block RAMs.

```
Info:   clk-to-q  0.40  0.40 Source g_tone[15].u_tone.fraction_TRELLIS_FF_Q_7.Q
Info:    routing  2.32  2.71 Net g_tone[15].u_tone.fraction[7] (55,35) -> (105,33)
Info:    routing  1.36  4.25 Net g_tone[15].u_tone.residual[7] (105,33) -> (114,34)
Info:      logic  3.07  7.32 Source g_tone[15].u_tone.residual_MULT18X18D_B9.P24
Info:    routing  3.35  10.67 Net g_tone[15].u_tone.residual_MULT18X18D_B9_P9[24] (114,34) -> (47,33)
Info: 3.64 ns logic, 7.03 ns routing
```

We changed three things, none of which moves a sample in time:

* Every multiplier now takes its operands straight from registers with no
  logic between (the residual f - 128 is registered already inverted, and each
  tone keeps its own copy of E) and writes a register whose only load is a
  second register. Placement can then put both next to the multiplier, and
  the long wire gets a cycle of its own. The rounding of the correction moved
  into the stage that adds it, and in the mixer and the conditioning the sum,
  rounding and saturation now share cycle 2.
* Each unit decodes `cycle` into three registered flags of its own, kept
  apart by `(* keep *)`, instead of one decode enabling every register.
* The bit-exact self-check was repeated (6 × 3000 samples, no mismatch).

| Unit | fmax run 3 (MHz) | fmax run 4 (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| tone_engine | 173.49 | 162.95 | 614 | 119 | 695 | 2 | 3 |
| frame_unit | 136.61 | 143.95 | 2688 | 200 | 4264 | 2 | 0 |
| mixer + conditioning (one ion) | 176.65 | 136.65 | 81 | 113 | 544 | 0 | 7 |

The mixer lost margin because its sum, rounding and saturation now share one
cycle. All three units still meet 120 MHz (seed 1). The worst paths are:

| Unit | Path | Delay (ns) |
|---|---|---|
| tone_engine | cycle flag, spline operand select, 48-bit adder into D1 | 6.14 |
| frame_unit | submit state, discard count, 32-bit UPD_DISCARDED adder | 6.95 |
| mixer + conditioning | skew product, Q sum, offset and rounding adder, saturation | 7.32 |

`make ooc-datapath-synth` for the whole datapath:

| LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 14022 | 3138 | 21020 | 34 | 104 |
