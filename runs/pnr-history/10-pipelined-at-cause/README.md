# Run 10: the misses of run 09 pipelined at their causes

`make pnr-seeds PNR_JOBS=4` in a clean clone of commit fd8aef1 (static
placer, router1, no allow-fail or allow-unconstrained option). The changes
since run 09 (commit ebc326c):

* dsp: every multiplier input comes from a register next to it. The tone
  engine's outputs are registered a cycle earlier, the mixer copies them in
  cycle 2, and the conditioning copies the mixer's outputs and runs a cycle
  later. The spline's operands are registered a cycle ahead, and the spline
  and the phase path have cycle flags of their own (`runs/ooc/`, run 5).
* rgmii_rx: the receive MAC takes its reset through local flops, and the
  frame FIFO commits or rewinds from flops a cycle after the verdict.
* eth: `net_rx` decodes the header positions with a one-hot shift register,
  and the reference monitor's state machine sees one registered flag.

Every clock passes on every seed, so timing alone would meet the release
rule. Each seed still fails the routed crossing check on the divcheck row
and most on an epoch row.

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | 93.42 | 105.02 | 98.56 | 105.5 |
| sram | 120.00 | 139.14 | 146.74 | 126.3 | 123.2 |
| link_l | 150.01 | 186.64 | 164.64 | 178.1 | 160.1 |
| link_r | 150.01 | 184.03 | 151.10 | 184.8 | 179.5 |
| eth | 125.00 | 147.91 | 147.45 | 147.5 | 135.8 |
| rgmii_rx | 125.00 | 166.22 | 138.24 | 150.3 | 152.2 |
| ctl | 50.00 | 106.62 | 105.72 | 105.0 | 103.4 |

Before (run 09) the committed seed reached dsp 86.56 and rgmii_rx 118.50
MHz. No seed reports a hold violation, and the bitstream packs on all four.
Seeds 1 to 4 took 2305, 2223, 2794 and 3000 s on a shared machine. Seed 1
uses 39,814 LUT4 and carry cells and 43,360 flip-flops (36,450 and 40,338 in
run 09); the operand copies next to the multipliers account for most of the
difference.

What limits each clock on seed 1 (logic and routing in ns):

| Clock | From | To | Logic | Routing |
|---|---|---|---:|---:|
| dsp | `g_ion[6].u_mixer.red_amplitude_local` | `g_ion[6].u_mixer.red_q` | 3.46 | 7.24 |
| sram | `u_prefetcher.in_flight` | `u_prefetcher.winner_tone` | 1.84 | 5.35 |
| link_l | `u_link_l_bridge.reg_addr` | `u_link_regs_l.reg_rdata` | 1.65 | 3.70 |
| link_r | `u_framer_b.expected_tag` | `u_framer_b.tag_error` | 1.88 | 3.56 |
| eth | `u_net_rx.header_fold` | `u_net_rx.outcome` | 1.84 | 4.93 |
| rgmii_rx | `u_mac_rx.in_byte` | `u_mac_rx.state` (CE) | 1.12 | 4.90 |
| ctl | `u_bus.offset` | `u_host.u_regs.reg_rdata` | 2.49 | 6.89 |

The dsp path shows the next weakness: the mixer's one copy of a tone's
amplitude feeds two multipliers, and the placer put the two 100 columns
apart, so the copy could sit beside only one of them (5.61 ns to the other).
Seed 2's link_r path is the framers' stale-tag compare, which subtracts 3
from the expected tag in front of the compare. Both were fixed for the next
run (a copy per multiplier, the stale tag kept as a flop), together with the
link register read decode, which was written after this run started.

Crossings: the divcheck row fails on every seed (1.74, 1.52, 1.50 and 1.78
ns against 1.17), the epoch row of PLL B and C on seeds 1, 3 and 4 (3.61,
3.19 and 2.87 ns against 2.83), and PLL A's epoch row on seed 4 (5.14
against 5.06). In each case the clock side is 0.15 to 0.40 ns and the PLL
output reaches the sampling flop over general routing, because nothing
keeps the synchronizer near its PLL. The next run places those flops in the
logic tiles beside each PLL.
