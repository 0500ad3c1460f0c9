# Run 09: the release run with the host port

`make pnr-seeds PNR_JOBS=4` in a clean clone of commit ebc326c, the first
release run with the host port at full function. Its misses were pipelined
at their causes for run 10. The committed seed is 1. Each seed's record holds
its summary, report excerpts, placement picture and routed crossing check;
`crossings-with-host-rows.md` is the same check run again with the host
port's crossing bounds of the clock plan, which were settled after this run
started.

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| dsp | 90.00 | **86.56** | 92.27 | 94.65 | 90.50 |
| sram | 120.00 | 135.12 | 132.28 | 126.87 | 148.88 |
| link_l | 150.01 | 187.97 | 184.43 | 195.05 | 184.71 |
| link_r | 150.01 | 150.15 | **142.15** | 164.74 | 186.39 |
| eth | 125.00 | 136.46 | **121.51** | 134.32 | 133.65 |
| rgmii_rx (rx_clk) | 125.00 | **118.50** | **123.95** | **123.41** | 125.88 |
| ctl | 50.00 | 90.60 | 102.35 | 105.73 | 86.82 |

Seed 4 meets every clock, with 0.06 ns to spare on dsp and rgmii_rx, and
the committed seed does not, so the release rule (the committed seed and one
of three others) is not met. No seed reports a hold violation, and the
bitstream packs on every routed seed. Seeds 1 to 4 took 3006, 2443, 3154
and 3553 s with the machine shared.

The two fixes of commit ebc326c worked where they were aimed: the receiver's
destination compare and the monitor's period-error path no longer appear,
and eth passes on seeds 1 and 3. The host port's receive side still misses
on seeds 1 to 3, now on the fan-out of its reset:

    rx_clk:  rx_rst -> u_host.u_mac_rx.u_fifo.write_pointer (CE)   2.02 ns logic, 6.42 ns routing (seed 1)

What limits each clock on seed 1 (logic and routing in ns):

| Clock | From | To | Logic | Routing |
|---|---|---|---:|---:|
| dsp | `g_tone[13].u_tone.sine` | `g_ion[6].u_mixer.blue_q` | 3.46 | 8.09 |
| rgmii_rx | `rx_rst` | `u_mac_rx.u_fifo.write_pointer` (CE) | 2.02 | 6.42 |
| eth | `u_net_rx.offset` | `u_net_rx.arp_match` (CE) | 1.84 | 5.49 |
| sram | `u_sram.u_io.read_data` | `u_prefetcher.progress_duration` (LSR) | 1.60 | 5.80 |
| link_r | `u_link_r_bridge.reg_addr` | `u_link_regs_r.reg_rdata` | 1.65 | 5.01 |
| link_l | `u_link_l_bridge.reg_addr` | `u_link_regs_l.reg_rdata` | 1.29 | 4.03 |
| ctl | `u_bus.offset` | `u_host.u_regs.reg_rdata` | 2.49 | 8.54 |

Every limiting path is mostly routing. The dsp path runs from a tone's
sine register through a multiplier that has no registers of its own in this
flow to a mixer register (seed 1) or from a tone's amplitude register (seed
3), and the dsp margin that the run before the host port had (102.4 MHz on
seed 1 in run 06) is gone now that the host port shares the die. The next
steps are a reset tree for rgmii_rx (a local registered copy of the reset
for the FIFO's write side), a register stage at the multiplier inputs of
the tone engines, and placement regions that keep the host port in the top
right corner beside PLL D.

Crossings: with the host port's rows given their bounds, 28 rows pass and
two fail on seeds 1 to 3 (29 and one on seed 4), the skew of PLL B's and C's epoch and divcheck
outputs at their sampling flops in nextpnr's model (4.36 ns against 2.83
and 1.52 ns against 1.17 on seed 1).
