# Run 27: place and route of release 1.3

The pnr-seeds step of the release run, `make release` in a clean clone of
commit 8cefac4 with an empty build folder and HOME, on 15 cores beside the
release's other steps (`runs/release/README.md`). Its netlists are those of
run 26 (commit 7e74d26, the same BUILD_ID on every seed), and it gives run
26's figures to the last digit, so the results repeat from committed files.

| Seed | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---:|---:|---:|---|
| 1 (committed) | 634 | 1,314 | 67,812 | PASS |
| 2 | 506 | 1,172 | 91,914 | PASS |
| 3 | 578 | 1,206 | 75,943 | FAIL, sram_core_clk 118.33 MHz against 120 |
| 4 | 507 | 1,150 | 80,998 | PASS |

Every seed routes to the end. In release 1.2 (run 22) seed 2 stalled and
was stopped by hand, and seeds 1, 3 and 4 took 1,100 s and more of router1.
The cause was the dsp reset, a single net of 9,258 loads that took 79 % of
router1's arc routes in the stall (`runs/pnr-stall/`), and it now goes out
as 49 local copies. All 12 clocks are routed on global networks on every
seed, the post-route list of nets without a wire is empty, and every seed
passes the crossing rows, the hold check, D (1.143 to 1.170 ns), the bound
routes, the USERCODE check and both flash image checks. Seed 3 misses sram,
whose prefetcher control reaches the 16 caches across the die; it is listed
in the README's known issues with the three attempts of runs 24 to 26 in
`runs/pnr-history/`.

## Worst margin per clock

| Clock | Constraint (MHz) | Release 1.3, worst of four seeds | Release 1.2 (run 22), worst of seeds 1, 3, 4 |
|---|---:|---:|---:|
| dsp | 90.00 | 96.4 (seed 1) | 95.68 |
| sram | 120.00 | 118.33 (seed 3, FAIL); 121.2 of the passing seeds | 122.29 |
| sram_rd | 120.00 | 301.2 | 278.24 |
| link_l | 150.01 | 165.5 | 175.44 |
| link_r | 150.01 | 156.0 | 157.13 |
| eth | 125.00 | 136.4 | 128.06 |
| rgmii_rx | 125.00 | 132.0 | 153.21 |
| ctl | 50.00 | 110.2 | 104.89 |

## Utilization, seed 1

| Resource | Release 1.3 | Release 1.2 | Device |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 42,452 | 42,466 | 83,640 |
| flip-flops | 46,371 | 46,282 | 83,640 |
| distributed RAM | 162 | 162 | 10,455 |
| block RAM | 102 | 102 | 208 |
| multipliers | 104 | 104 | 156 |
| global buffers (DCCA) | 12 | 12 | 56 |
| I/O | 120 | 120 | 365 |

The flip-flops grow by the 49 reset copies, the frame unit's request stage
and the receive MAC's second `writing` flop.

## Images

Each seed's bitstream is 2,164,161 bytes, its slot image 2,164,413 bytes
and its factory image 16 MB; the manifests beside the summaries give their
SHA-256. Seed 1, BUILD_ID 0x4a9028ea:

    bitstream 6127fd0ea8a9e11ae88fd9dfd88a53e43b71f786712f81c0db4c2646d379a281
    slot      0d3591a53795be544f9827e9d73a4152225b089dc00721882faab7393bd4a99b
    factory   64b6afa14ad715accdaefb4e79acc51aafbea83414707d6785ed23a6d2a971e1

The placement of seed 1 is `seed-1/placement.png`.
