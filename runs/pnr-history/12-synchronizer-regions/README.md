# Run 12: synchronizers of the PLL outputs placed beside their PLLs

`make pnr-seeds PNR_JOBS=4` in a clean clone of commit f41455d (static
placer, router1, no allow-fail or allow-unconstrained option). The RTL is
that of commit 4be293d, which adds to run 10 a copy of every multiplier
operand per multiplier, the stale tag of the framers kept as a flop, and the
link register read decode over two registered steps. The flow adds a
pre-place hook (`flow/regions.py`) that confines the epoch and divcheck
synchronizers to the 4 by 4 logic tiles beside their PLL. Run 11 is the
same RTL without the hook.

Seeds 1 (committed) and 4 pass every check, so the release rule of the
committed seed and one of three others is met by this run. Seeds 2 and 3
miss dsp.

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 94.72 | **82.84** | **90.00** | 106.55 |
| sram | 120.00 | 140.55 | 145.79 | 133.44 | 132.93 |
| link_l | 150.01 | 191.98 | 181.00 | 198.06 | 192.27 |
| link_r | 150.01 | 171.67 | 187.93 | 181.16 | 150.42 |
| eth | 125.00 | 145.75 | 143.14 | 132.50 | 143.74 |
| rgmii_rx | 125.00 | 151.88 | 142.09 | 141.22 | 151.72 |
| ctl | 50.00 | 108.99 | 110.20 | 116.96 | 110.36 |

Seed 3 reaches 90.00 MHz against 90.00 with a negative slack below the
printed precision. No seed reports a hold violation, and the bitstream packs
on all four. Seeds 1 to 4 took 2322, 2621, 2232 and 3760 s on a machine
shared with two other runs. Seed 1 uses 39,756 LUT4 and carry cells, 43,830
flip-flops, 101 block RAMs and 104 multipliers.

Every crossing row passes on every seed. The three rows that failed in run
10 now read:

| Row | Bound (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 10, seed 1 |
|---|---:|---:|---:|---:|---:|---:|
| PLL A, epoch_a | 5.06 | 0.64 | 0.64 | 0.64 | 0.64 | 3.29 |
| PLL B and C, epoch_b and epoch_c | 2.83 | 0.69 | 0.62 | 0.76 | 0.85 | 3.61 |
| PLL B and C, divcheck | 1.17 | 0.45 | 0.45 | 0.58 | 0.45 | 1.74 |

```
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 0.45 | 1.17 | 0.72 | PASS | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 0.85, u_plls.u_pll_c.CLKOP 0.40)` |
```

These are figures of nextpnr's delay model, whose global network has no
delay (see the clock plan, "Checking the routed crossings").

What limits each clock on seed 1 (logic and routing in ns):

| Clock | From | To | Logic | Routing |
|---|---|---|---:|---:|
| dsp | `u_datapath.select_ion_index` | `u_datapath.local_rdata` | 2.02 | 8.54 |
| sram | `u_core.write_pending` | `u_core.holding` (CE) | 1.29 | 5.82 |
| link_l | `u_framer_b.expected_tag` | `u_framer_a.ring_stale` (CE) | 1.48 | 3.73 |
| link_r | `u_ring.read_tag` | `u_framer_a.ring_stale` (CE) | 1.65 | 4.17 |
| eth | `u_net_tx.s3_lane` | `u_net_tx.fifo[2]` | 1.48 | 5.39 |
| rgmii_rx | `u_mac_rx.in_byte` | `u_mac_rx.bad` (LSR) | 1.58 | 5.00 |
| ctl | `u_bus.offset` | `u_host.u_regs.reg_rdata` | 2.31 | 6.86 |

The dsp misses of seeds 2 and 3 are the multiplier placement again. On seed
2 a tone's correction multiplier sits at column 114 while both of its
registers are at columns 19 and 21:

```
Info:    routing  4.39  4.78 Net u_dsp.u_datapath.g_tone[6].u_tone.residual[4] (19,59) -> (114,58)
Info:      logic  3.07  7.85 Source u_dsp.u_datapath.g_tone[6].u_tone.slope_base_MULT18X18D_A9.P16
Info:    routing  4.22  12.07 Net u_dsp.u_datapath.g_tone[6].u_tone.slope_base_MULT18X18D_A9_P9[16] (114,58) -> (21,59)
```

and on seed 3 a mixer multiplier at column 45 sits between operand and
product registers at column 109. A register next to a multiplier cannot
help when the placer puts the multiplier itself far from everything it
connects to. Runs 13 and 14 kept each ion's 13 multipliers to one stretch
of one multiplier row, which took dsp above 100 MHz on every seed but moved
the SRAM prefetcher away from the SRAM pins, so that sram missed on the
committed seed of both. Run 15 adds a register stage to the SRAM return
path and uses the multiplier rows.
