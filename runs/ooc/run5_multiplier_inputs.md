# OOC run 5: registers at the multiplier inputs

The full run of commit ebc326c (`runs/pnr-history/09-release-host-port/`) missed dsp on seed 1 at 86.56
MHz, on a path that the unit runs cannot show: a tone's output register,
placed by its own logic, drove a mixer multiplier 65 columns away, and the
product went on to a mixer register as far again.

```
Info:   clk-to-q  0.40  0.40 Source u_dsp.u_datapath.g_tone[13].u_tone.sine_TRELLIS_FF_Q.Q
Info:    routing  4.77  5.17 Net u_dsp.u_datapath.sine[234] (83,43) -> (18,10)
Info:      logic  3.07  8.23 Source u_dsp.u_datapath.g_tone[13].u_tone.sine_MULT18X18D_B9.P2
Info:    routing  3.32  11.55 Net u_dsp.u_datapath.g_tone[13].u_tone.sine_MULT18X18D_B9_P9[2] (18,10) -> (64,26)
```

Seeds 2 and 3 failed or came close on the same shape from a tone's
amplitude register, and seed 4 on a tone's cycle flag driving the spline
operand select 80 columns away. Every multiplier input now comes from a
register whose only loads are that multiplier, without moving a sample in
time:

* The tone engine registers its outputs in cycle 1 instead of cycle 2. The
  quadrant's sign is applied to the table value and to the rounded
  correction separately in cycle 0, and the two are added in cycle 1, which
  equals adding first and negating after, modulo 2^18. The amplitude's last
  delay register takes the same value a cycle earlier.
* The mixer copies its six inputs in cycle 2, next to its multipliers.
* The conditioning copies the mixer outputs in cycle 0 and runs a cycle
  later than before, so its outputs are registered in cycle 0 of the next
  sample. The rings and the capture buffer read them in cycle 2 of that
  sample, as before.
* The tone engine's spline and phase path have their own cycle flags, and
  the spline's operands are registered a cycle ahead, so only a segment
  load is selected in front of the 48-bit adder (three LUT levels before,
  one now).

All 31 top-level cases pass on this RTL (`make sim`, every sample compared
with the model).

| Unit | fmax before (MHz) | fmax after (MHz) | LUT4 | CCU2C | FF | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|
| tone_engine | 166.09 | 168.55 | 780 | 129 | 808 | 3 |
| mixer + conditioning (one ion) | 136.43 | 137.95 | 81 | 113 | 688 | 7 |

Before is run 4, after is `make ooc-tone ooc-mixer` (seed 1, 120 MHz). The
tone engine is now limited by its correction multiplier (slope register,
multiplier, product register, 5.93 ns) and the mixer unit by the
conditioning's Q sum, rounding and saturation (7.25 ns). The unit runs
cannot show whether the full run gains, because their multipliers sit next
to their registers anyway.

Run 10 of the full design (`runs/pnr-history/10-pipelined-at-cause/`)
placed the two mixer multipliers of one tone 100 columns apart, so the one
copy of the tone's amplitude that fed both could sit beside only one of
them (5.61 ns of routing to the other). Each multiplier now has its own copy
of every operand, kept apart by `(* keep *)`, and the conditioning has two
copies of the mixer's I output. Out of context the mixer unit then reaches
132.96 MHz with 742 flip-flops (seed 1, same command), limited by the same
conditioning sum.
