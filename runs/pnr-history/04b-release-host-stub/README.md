# Release run with the host port idle (commit fcc077f)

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

`seeds.md` has every seed side by side.

| Seed | Result |
|---|---|
| 1 | every clock met |
| 2 | routing stopped after about 45 minutes with 152,000 arcs left and the count no longer falling |
| 3 | likewise, 149,000 arcs left |
| 4 | routed in 2492 s; every clock met but dsp, 81.24 MHz |

Seed 4's dsp path starts at the dsp sample-phase counter, goes through a
decode of the cycle placed 34 columns away and the ring write enable, and
ends in the gate sequencer, 10.5 ns of its 12.3 ns in routing:

    clk-to-q  0.40  0.40 Source u_phase_dsp.cycle_TRELLIS_FF_Q.Q
    routing  3.30  4.80 Net u_phase_dsp.cycle_LUT4_C_Z[2] (28,65) -> (61,35)
    routing  2.15  7.14 Net ring_we (61,35) -> (27,28)
    routing  1.62  8.94 Net u_dsp.u_sequencer.pop_planned_LUT4_C_Z[2] (27,28) -> (22,41)
    setup    0.00 12.31 Source u_dsp.u_sequencer.gate_last_TRELLIS_FF_Q.DI

The dsp core decodes its plan, prepare and step flags from the finder's
counter with logic, while the datapath units already register their own.
Registering the core's flags a cycle ahead is the fix that follows.

The stalled routes of seeds 2 and 3 mean that the release rule (every clock
met on the committed seed and on at least one of three others) is not met by
this run.
