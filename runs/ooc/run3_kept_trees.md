# OOC run 3: broadcast trees kept apart, whole datapath synthesized

The first synthesis of the whole dsp_datapath showed that `opt_merge` had
folded the registered trees back into single registers: after flattening,
the four group copies and the sixteen leaves of the drift tree have the same
input, and one 48-bit register drove all sixteen tones. A `keep` attribute on
the signal did not stop it. We moved every group and leaf register, and each
tone's delayed frame start, into an `always_ff` block of its own marked
`(* keep *)`, which Yosys carries onto the flip-flop cells.

| Register | Flip-flops before | Flip-flops after |
|---|---|---|
| drift group copies | 48 | 192 |
| drift leaves at the tones | 48 | 768 |
| shadow bus group copies | 48 | 192 |
| commit strobe, groups and leaves | 2 | 20 |
| whole datapath, TRELLIS_FF | 18303 | 19350 |

The units were run again with `make ooc-tone ooc-frame ooc-mixer` (120 MHz,
seed 1):

| Unit | fmax (MHz) | LUT4 | CCU2C | FF | TRELLIS_COMB | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| tone_engine | 173.49 | 604 | 119 | 672 | 880 | 2 | 3 |
| frame_unit | 136.61 | 2733 | 200 | 4257 | 3179 | 2 | 0 |
| mixer + conditioning (one ion) | 176.65 | 81 | 113 | 384 | 345 | 0 | 7 |

The limiting paths are unchanged from run 2: the combinational multiplier in
the tone engine and the mixer, and the discard count into UPD_DISCARDED in
the frame unit.

`make ooc-datapath-synth` synthesizes the whole datapath (16 tone engines,
the frame unit, 8 mixers and 8 conditioning units):

| LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 13914 | 3008 | 19350 | 34 | 104 |

The 34 block RAMs are the sine and slope tables of each tone (32) and the
update payload (2). The 104 multipliers are 3 per tone and 7 per ion.
