# Run 31: place and route of release 1.4

The pnr-seeds step of the release run, `make release` in a clean clone of
commit 31c828c with an empty build folder and HOME, on 15 cores beside the
release's other steps (`runs/release/README.md`). Its placements and routes
are those of run 30 (`runs/pnr-history/30-host-port-stages/`): the two
commits differ in the flow's clock trace and in records only, and the new
BUILD_IDs change only the INIT values of the BUILD_ID LUTs, so every seed
gives run 30's figures to the last digit.

| Seed | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---:|---:|---:|---|
| 1 (committed) | 492 | 1,424 | 83,886 | PASS |
| 2 | 517 | 1,459 | 77,665 | PASS |
| 3 | 508 | 1,535 | 86,614 | PASS |
| 4 | 522 | 1,414 | 69,440 | PASS |

Every seed meets every clock with no hold violation reported, passes every
bounded crossing row, the D and bound-route checks, the global network
checks (12 of 12 promoted clocks on global networks, no net without a
wire), the USERCODE and flash image checks and the packing, and the clock
trace of its bitstream traces 48,452 loads of 14 clocks to their sources.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.3, seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 105.4 | 108.3 | 103.9 | 103.4 | 96.4, 101.7, 103.5, 100.4 |
| sram | 120.00 | 140.8 | 151.3 | 147.6 | 141.6 | 121.2, 124.4, 118.3, 126.4 |
| sram_rd | 120.00 | 311.5 | 349.2 | 168.2 | 200.0 | 367.9, 358.2, 301.2, 301.8 |
| link_l | 150.01 | 190.3 | 167.4 | 183.2 | 178.8 | 191.4, 190.6, 165.5, 175.6 |
| link_r | 150.01 | 172.4 | 171.9 | 166.2 | 179.0 | 156.0, 162.1, 171.1, 165.5 |
| eth | 125.00 | 152.1 | 152.5 | 145.0 | 145.1 | 136.4, 146.8, 144.0, 142.6 |
| rgmii_rx | 125.00 | 164.8 | 167.6 | 163.3 | 178.2 | 132.0, 148.2, 140.2, 174.5 |
| ctl | 50.00 | 107.2 | 110.2 | 109.5 | 110.9 | 110.2, 113.2, 120.4, 116.0 |

The sram margin comes from the registered pipeline between the SRAM core
and the caches and from the SRAM core's region under its pins (runs 28 and
29), and eth's from the host port's register stages (run 30). Seed 1 uses
42,834 TRELLIS_COMB (release 1.3: 42,452) and 47,476 TRELLIS_FF (46,371),
162 TRELLIS_RAMW (162), 102 of 208 block RAMs, 104 of 156 multipliers, 12
DCCA, all four PLLs and 120 I/O pins. The placement of seed 1 is in
`seed-1/placement.png`.

Each seed's `summary.md` holds the fmax table, the critical path excerpts,
the clock trace table, the reference legs and the identity and image
checks, and `crossings.md` the routed crossing table.
