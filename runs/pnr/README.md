# Current full run

`make pnr-seeds` on the RTL, constraints and flow of commit fcc077f, which
later commits leave unchanged (they touch documents, run records and the
out-of-context summary script only). The committed seed is 1.

## Result

Seed 1 meets every clock with no hold violation, and the bitstream packs.
The record is in `seed-1/`. Seeds 2 to 4 are summarized below.

| Clock | Constraint (MHz) | Run 3, dsp short | Run 4, sram short | This run, seed 1 | Slack (ns) |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 88.79 | 98.61 | 97.73 | 0.879 |
| sram | 120.00 | 124.56 | 107.34 | 140.94 | 1.238 |
| link_l | 150.01 | 189.07 | 196.54 | 180.18 | 1.116 |
| link_r | 150.01 | 158.58 | 189.72 | 185.29 | 1.269 |
| eth | 125.00 | 152.49 | 157.83 | 153.47 | 1.484 |
| ctl | 50.00 | 125.16 | 120.86 | 118.57 | 11.566 |

Utilization: 31,303 LUT4 and carry cells (37 %), 35,498 flip-flops, 94 of
208 block RAMs, 104 of 156 multipliers, all 4 PLLs, 117 I/O pins. Place,
route and report took 1943 s on one thread.

The fix between run 4 and this one was the SRAM subsystem's pipelining (grant
picked a cycle ahead, staged command decode, registered ready and cache write
strobes), which moved sram from 107.34 to 140.94 MHz on seed 1. dsp is now
limited by the tone engines' 48-bit adders and the multiplier register pairs
(0.879 ns of slack).

## Crossings in the routed design

nextpnr lists the worst path of every pair of clocks and checks none of them.
We compared the list in `seed-1/summary.md` by hand with the bounds of the
clock plan: every one is below its bound. The ones closest to theirs:

| Crossing | Routed (ns) | Bound (ns) |
|---|---:|---:|
| sram_rd to sram, SRAM read data | 1.77 | 2.43, from the 255° capture phase |
| dsp to link_l and link_r, sample ring | 2.64, 2.71 | 16.78 |
| dsp to ctl, bridge read data | 6.33 | 40 |
| sram to dsp, ready flag | 3.29 | 11.1 |

Gray-pointer skew and the epoch and divcheck skew to their sampling clocks
are not in the report and were not extracted.

## Other seeds

SEEDS_PLACEHOLDER
