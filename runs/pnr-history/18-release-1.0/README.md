# Run 18: release 1.0

The place and route step of the release run (`make release` in a clean clone
of commit bca3725 with an empty build folder and an empty HOME, record in
`runs/release/`), which ran `make pnr-seeds PNR_JOBS=4` beside the other
steps: static placer, router1, no allow-fail or allow-unconstrained option,
the epoch and divcheck synchronizers beside their PLLs and each ion's
multipliers on one stretch of a middle multiplier row. The RTL adds to run
17 the registered lane data words of the framer.

Every seed passes every clock, every bounded crossing row (40 on each, with
the clock plan's assumed skew term of 0.50 ns), the hold check and the
packing, so the release rule of the committed seed and one of three others
is met with all four.

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 110.00 | 111.45 | 103.65 | 108.14 |
| sram | 120.00 | 132.31 | 137.63 | 125.42 | 137.49 |
| sram_rd | 120.00 | 266.10 | 295.51 | 322.16 | 303.03 |
| link_l | 150.01 | 173.88 | 191.20 | 176.52 | 167.50 |
| link_r | 150.01 | 164.88 | 160.26 | 159.54 | 170.71 |
| eth | 125.00 | 144.76 | 139.14 | 143.12 | 139.43 |
| rgmii_rx | 125.00 | 168.63 | 170.21 | 186.60 | 177.84 |
| ctl | 50.00 | 122.70 | 132.42 | 125.75 | 131.10 |

| Crossing row | Bound (ns) | Term (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|---:|
| PLL A, epoch_a | 5.06 | 0.50 | 0.64 | 0.64 | 0.64 | 0.64 |
| PLL B and C, epoch_b and epoch_c | 2.83 | 0.50 | 0.89 | 0.78 | 0.64 | 0.68 |
| PLL B and C, divcheck | 1.17 | 0.50 | 0.37 | 0.58 | 0.37 | 0.58 |
| sram_rd to sram, SRAM read data | 5.90 | 0.50 | 1.65 | 1.83 | 1.62 | 1.84 |
| dsp to link, sample ring | 17.28 | 0.50 | 5.63 | 5.64 | 5.76 | 5.34 |
| eth to rgmii_rx, receive enable | 8.00 | 0.50 | 0.94 | 1.21 | 0.97 | 0.94 |

The divcheck row keeps the least margin, 0.09 ns on seeds 2 and 4. The
trigger window at the pins (see "Reference and trigger pins" in each seed's
summary) runs from 3.67 to 32.84 ns after a sample start on seed 1, 3.07 to
32.24 on seed 2, 3.27 to 32.44 on seed 3 and 2.11 to 31.28 on seed 4.

The design takes 40,115 LUT4 and carry cells (48 %), 44,556 flip-flops, 102
of 208 block RAMs, 104 of 156 multipliers, all four PLLs and 117 I/O pins.

What limits each clock on the committed seed (the seed records give the
others):

| Clock | From | To | Logic and routing (ns) |
|---|---|---|---|
| dsp | sequencer frame start | frame unit discarded-update count | 2.91 and 6.18 |
| sram | core reset flop | write entry enable of a segment cache FIFO | 0.94 and 6.62 |
| link_l, link_r | framer's tag copy | framer's tag state | 1.65 and 4.10, 1.48 and 4.59 |
| eth | receive frame FIFO valid | network layer word count | 1.48 and 5.43 |
| rgmii_rx | receive MAC length | receive MAC write flag | 1.58 and 4.35 |
| ctl | bus offset | REARM register | 1.40 and 6.75 |

Seed 1 took 3108 s, most of it in router1, whose count of arcs left stayed
near 22,000 for about ten minutes before it finished; seeds 2 to 4 took
1741 to 1783 s. The runs shared the machine with the release run's other
steps. Each seed's folder has its summary, the crossing check, excerpts of
the log and a placement picture.
