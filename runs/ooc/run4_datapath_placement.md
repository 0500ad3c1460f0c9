# OOC run 4: whole datapath placed, multiplier registers

We placed and routed the whole dsp_datapath out of context once, from the
first synthesis of run 3 before the trees were kept apart (nextpnr router1,
seed 1, about 70 minutes). It reached 93.72 MHz against
the 120 MHz constraint, with a critical path that the unit runs cannot show:
a tone's correction multiplier was placed 60 columns away from the tone's
registers (104 of the 156 multipliers are in use).

```
Info:   clk-to-q  0.40  0.40 Source g_tone[15].u_tone.fraction_TRELLIS_FF_Q_7.Q
Info:    routing  2.32  2.71 Net g_tone[15].u_tone.fraction[7] (55,35) -> (105,33)
Info:    routing  1.36  4.25 Net g_tone[15].u_tone.residual[7] (105,33) -> (114,34)
Info:      logic  3.07  7.32 Source g_tone[15].u_tone.residual_MULT18X18D_B9.P24
Info:    routing  3.35  10.67 Net g_tone[15].u_tone.residual_MULT18X18D_B9_P9[24] (114,34) -> (47,33)
Info: 3.64 ns logic, 7.03 ns routing
```

We changed two things, neither of which moves a sample in time:

* Every multiplier now takes its operands straight from registers with no
  logic between (the residual f - 128 is registered already inverted, and each
  tone keeps its own copy of E) and writes a register whose only load is a
  second register. Placement can then put both next to the multiplier, and
  the long wire gets a cycle of its own. The rounding of the correction moved
  into the stage that adds it, and in the mixer and the conditioning the sum,
  rounding and saturation now share cycle 2.
* Each unit decodes `cycle` into three registered flags of its own, kept
  apart by `(* keep *)`, instead of one decode enabling every register.

The bit-exact self-check was repeated (6 × 3000 samples, no mismatch).

| Unit | fmax run 3 (MHz) | fmax run 4 (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| tone_engine | 173.49 | 166.09 | 614 | 119 | 695 | 2 | 3 |
| frame_unit | 136.61 | 134.37 | 2776 | 200 | 4264 | 2 | 0 |
| mixer + conditioning (one ion) | 176.65 | 136.43 | 81 | 113 | 544 | 0 | 7 |

The figures are from the final RTL, in which the cycle flags are three
single-bit registers (an earlier run of the same logic with a 3-bit flag
vector gave 162.95, 143.95 and 136.65 MHz). The mixer lost margin because
its sum, rounding and saturation now share one cycle. All three units still meet 120 MHz (seed 1). The worst paths are:

| Unit | Path | Delay (ns) |
|---|---|---|
| tone_engine | cycle flag, spline operand select, 48-bit adder into D1 | 6.02 |
| frame_unit | submit state, discard count, 32-bit UPD_DISCARDED adder | 7.44 |
| mixer + conditioning | skew product, Q sum, offset and rounding adder, saturation | 7.33 |

`make ooc-datapath-synth` for the whole datapath:

| LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 14029 | 3098 | 21020 | 34 | 104 |

The whole datapath of run 4, in its 3-bit flag version, was placed again
(`make ooc-datapath`, router1, seed 1). The placement estimate rose from
69.91 MHz (first run 3 netlist) to 71.42 MHz, but routing was stopped after
40 minutes with 51,062 of its 94,049 arcs still queued, so no routed fmax
exists for this netlist. The only routed figure for the whole datapath is
the 93.72 MHz of the first run 3 netlist above. `make ooc-datapath` checks
the routed result against the 90 MHz dsp clock rather than the 120 MHz unit
constraint.
