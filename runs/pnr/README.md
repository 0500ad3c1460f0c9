# Run 36: place and route of release 1.5.1

The pnr-seeds step of the release run, `make release` in a clean clone of
commit dd06ee5 with an empty build folder and HOME, on 15 cores beside the
release's other steps (`runs/release/README.md`). Its netlists are those
of run 35 (`runs/pnr-history/35-net-rx-class/`): the framer's stale-ring
rule and the registered frame class of `net_rx` on release 1.5. Every
seed gave run 35's Fmax figures and bitstream SHA-256 again. Only the run
times and router1's falls per window differ, because they are wall time
on a busier machine.

| Seed | BUILD_ID | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---|---:|---:|---:|---|
| 1 (committed) | 0x1557c571 | 759 | 2,323 | 41,554 | PASS |
| 2 | 0x1f9b53bd | 805 | 2,381 | 45,844 | PASS |
| 3 | 0x510378cc | 798 | 2,352 | 45,914 | PASS |
| 4 | 0x6864d522 | 1,102 | 2,805 | 41,758 | PASS |

Every seed meets every clock with no hold violation reported, passes every
bounded crossing row, the D and bound-route checks, the global network
checks (12 of 12 promoted clocks on global networks), the USERCODE and
flash image checks and the packing, and the clock trace of its bitstream
traces 48,226 loads of 14 clocks to their sources.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 33 (release 1.5), seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 106.5 | 99.1 | 101.0 | 104.9 | 102.1, 95.6, 102.7, 98.8 |
| sram | 120.00 | 152.0 | 153.8 | 153.2 | 152.2 | 146.8, 151.6, 146.3, 142.6 |
| sram_rd | 120.00 | 334.4 | 264.4 | 293.8 | 234.1 | 167.3, 279.2, 319.1, 275.2 |
| link_l | 150.01 | 197.9 | 189.1 | 198.4 | 204.4 | 164.9, 185.5, 175.2, 175.8 |
| link_r | 150.01 | 159.1 | 166.0 | 161.4 | 170.4 | 158.4, 173.0, 167.0, 154.8 |
| eth | 125.00 | 149.2 | 146.2 | 149.1 | 146.4 | 148.2, 142.4, 155.2, 156.9 |
| rgmii_rx | 125.00 | 172.6 | 178.5 | 165.9 | 156.5 | 182.3, 168.9, 169.8, 171.6 |
| ctl | 50.00 | 110.8 | 108.3 | 107.4 | 110.1 | 106.2, 115.6, 110.5, 112.9 |

dsp keeps the least margin, 1.023 ns on seed 2, on a register read of the
frame unit, with 3.36 ns of its 8.07 ns of routing on one hop from (51,49)
to (83,80). The header fold of `net_rx`, which limited eth on three seeds
of run 34, is on no seed's worst eth path. The phase-valid row takes 3.17,
2.77, 3.63 and 2.98 ns on seeds 1 to 4 against 8.0 ns less the 0.50 ns
skew term. Seed 1 uses 42,936 TRELLIS_COMB (run 33: 42,949), 47,488
TRELLIS_FF (47,482), 99 TRELLIS_RAMW, 109 of 208 block RAMs, 104 of 156
multipliers, 12 DCCA, all four PLLs and 120 I/O pins. The placement of
seed 1 is in `seed-1/placement.png`.

Each seed's `summary.md` holds the fmax table, the clock trace table, the
reference legs and the identity and image checks, and `crossings.md` the
routed crossing table.
