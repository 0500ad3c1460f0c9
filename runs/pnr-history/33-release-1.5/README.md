# Run 33: place and route of release 1.5

The pnr-seeds step of the release run, `make release` in a clean clone of
commit 8e2d57b with an empty build folder and HOME, on 15 cores beside the
release's other steps (`runs/release/README.md`). It is the first full run
of the release 1.5 RTL: the pipelined gate walk (run 32 placed it alone),
the descriptor FIFO of 512 entries in seven block RAMs, the new arm rule,
the lost flag's reset values, the framer's tag rule and the phase-valid
synchronizer apart from the PLL locks.

| Seed | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---:|---:|---:|---|
| 1 (committed) | 599 | 2,247 | 89,553 | PASS |
| 2 | 548 | 2,099 | 85,141 | PASS |
| 3 | 929 | 2,380 | 6,808 | PASS |
| 4 | 593 | 2,204 | 87,648 | PASS |

Every seed meets every clock with no hold violation reported, passes every
bounded crossing row, the D and bound-route checks, the global network
checks (12 of 12 promoted clocks on global networks), the USERCODE and
flash image checks and the packing, and the clock trace of its bitstream
traces 48,220 loads of 14 clocks to their sources. The run times are about
700 s longer than run 31's, most of it before router1, with the other
release steps running beside it. Seed 3's smallest fall came in its last
window, with few arcs left, where the rule's tenth of the arcs left
applies.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 31 (release 1.4), seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 102.1 | 95.6 | 102.7 | 98.8 | 105.4, 108.3, 103.9, 103.4 |
| sram | 120.00 | 146.8 | 151.6 | 146.3 | 142.6 | 140.8, 151.3, 147.6, 141.6 |
| sram_rd | 120.00 | 167.3 | 279.2 | 319.1 | 275.2 | 311.5, 349.2, 168.2, 200.0 |
| link_l | 150.01 | 164.9 | 185.5 | 175.2 | 175.8 | 190.3, 167.4, 183.2, 178.8 |
| link_r | 150.01 | 158.4 | 173.0 | 167.0 | 154.8 | 172.4, 171.9, 166.2, 179.0 |
| eth | 125.00 | 148.2 | 142.4 | 155.2 | 156.9 | 152.1, 152.5, 145.0, 145.1 |
| rgmii_rx | 125.00 | 182.3 | 168.9 | 169.8 | 171.6 | 164.8, 167.6, 163.3, 178.2 |
| ctl | 50.00 | 106.2 | 115.6 | 110.5 | 112.9 | 107.2, 110.2, 109.5, 110.9 |

dsp keeps the least margin, 0.654 ns on seed 2, where the frame start flag
of the sequencer crosses from tile (55,20) to the frame unit at (86,77)
(4.01 ns of routing) ahead of six LUT levels and a carry chain, a path this
release does not change and whose placement moved. The phase-valid row,
bounded for the first time, takes 3.26, 2.98, 3.04 and 2.98 ns on seeds 1
to 4 against 8.0 ns less the 0.50 ns skew term. Seed 1 uses 42,949
TRELLIS_COMB (run 31: 42,834), 47,482 TRELLIS_FF (47,476), 99 TRELLIS_RAMW
(162: the descriptor FIFO's distributed RAM moved to block RAM), 109 of 208
block RAMs (102), 104 of 156 multipliers, 12 DCCA, all four PLLs and 120
I/O pins. The placement of seed 1 is in `seed-1/placement.png`.

Each seed's `summary.md` holds the fmax table, the clock trace table, the
reference legs and the identity and image checks, and `crossings.md` the
routed crossing table.
