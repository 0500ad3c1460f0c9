# Run 35: the frame class of net_rx registered

Place and route of commit 8a7816d: run 34's RTL (release 1.5 with the
framer's stale-ring rule) with the class flags and header checksum check
of `net_rx` registered at the end of DRAIN, the fix for run 34's eth miss
on the committed seed. `make pnr-seeds PNR_JOBS=4` in a clean clone with an
empty build folder, beside a `make sim sim-unit sim-host` of the same tree
(91, 10 and 35 passed). The table of the seeds is in `seeds.md`.

| Seed | BUILD_ID | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---|---:|---:|---:|---|
| 1 (committed) | 0x1557c571 | 614 | 1,558 | 73,664 | PASS |
| 2 | 0x1f9b53bd | 629 | 1,584 | 74,949 | PASS |
| 3 | 0x510378cc | 643 | 1,561 | 74,367 | PASS |
| 4 | 0x6864d522 | 886 | 1,962 | 42,212 | PASS |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 34, seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 106.5 | 99.1 | 101.0 | 104.9 | 99.9, 105.1, 93.8, 105.5 |
| sram | 120.00 | 152.0 | 153.8 | 153.2 | 152.2 | 139.6, 148.7, 143.5, 144.8 |
| eth | 125.00 | 149.2 | 146.2 | 149.1 | 146.4 | **121.9**, 153.7, 142.2, 133.3 |
| link_l | 150.01 | 197.9 | 189.1 | 198.4 | 204.4 | 188.2, 196.2, 177.6, 189.5 |
| link_r | 150.01 | 159.1 | 166.0 | 161.4 | 170.4 | 164.7, 160.9, 167.6, 159.0 |

Every seed met every clock and passed the hold check, the bounded crossing
rows (phase valid 2.77 to 3.63 ns against 8.0 ns less the skew term), the
D and bound-route checks, the global network checks, the bitstream clock
trace (48,226 loads of 14 clocks) and the USERCODE and flash image checks.
No worst eth path starts at the header fold any more. The release run of
release 1.5.1 places the same netlists again (`runs/pnr/`).
