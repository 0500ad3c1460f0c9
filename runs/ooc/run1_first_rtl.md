# OOC run 1: first complete RTL

Each unit was synthesized alone with `synth_ecp5 -nowidelut` after `read_slang`
and placed and routed with nextpnr-ecp5 out of context at 120 MHz, seed 1:

```
make ooc-tone ooc-frame ooc-mixer
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 \
  --seed 1 --timing-allow-fail --json <unit>.json --report report.json
```

| Unit | fmax (MHz) | LUT4 | CCU2C | FF | TRELLIS_COMB | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| tone_engine | 167.28 | 604 | 119 | 672 | 880 | 2 | 3 |
| frame_unit | 84.80 | 2823 | 243 | 2971 | 3363 | 2 | 0 |
| mixer + conditioning (one ion) | 176.65 | 81 | 113 | 384 | 345 | 0 | 7 |

The tone engine and the mixer are limited by a combinational MULT18X18D
between two fabric registers, 3.07 ns of the 6 ns path:

```
Info:   clk-to-q  0.40  0.40 Source fraction_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  5.98 Source product_sine_TRELLIS_FF_Q_1.M
Info: 3.64 ns logic, 2.34 ns routing
```

The frame unit failed. Its worst path ran from the spacing-check slot counter
through the 8-to-1 multiplexer of the queued commit times, the 49-bit
subtraction and both range compares into the spacing flag, all in one cycle.
The head scan and the commit-time match had the same shape, a multiplexer or
a 48-bit compare feeding a decision directly. Run 2 pipelines them.
