# Full run with the host port and its receive clock constrained

`make pnr-seeds PNR_JOBS=4` in a clean clone of commit af235cd: the host
port, every synchronizer fed by a flop, and the receive clock through its
own DCCA with `FREQUENCY NET "rx_clk" 125 MHZ`. Each record now carries the
routed crossing check (`crossings.md`).

| Seed | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | rx_clk (125) | ctl (50) | Clocks |
|---|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | 95.78 | 130.77 | 167.79 | 163.72 | 124.05 | 118.78 | 99.38 | eth and rx_clk miss |
| 2 | 91.68 | 139.96 | 171.76 | 175.32 | 140.33 | 125.87 | 108.84 | every clock met |
| 4 | 95.13 | 132.45 | 191.24 | 159.18 | 128.16 | 119.75 | 98.39 | rx_clk misses |
| 3 | | | | | | | | router1 stalled, about 56,000 arcs left after 2890 s, stopped |

No seed reports a hold violation. Seeds 1, 2 and 4 took 2895, 2967 and
2876 s. With rx_clk constrained at last, the host port's receive side shows
its real margin, and on the committed seed it misses by 0.42 ns. eth misses
by 0.06 ns on the same seed.

What limits each clock on seed 1 (the last timing report of the log, logic
and routing in ns):

| Clock | From | To | Logic | Routing |
|---|---|---|---:|---:|
| rx_clk | `u_host.u_mac_rx.length` | `u_host.u_mac_rx.unicast` (CE) | 1.84 | 6.58 |
| eth_clk | `u_monitor.u_ref_sync.q` | `u_monitor.settle_count` (CE) | 1.65 | 6.41 |
| dsp_clk | `g_tone[3].u_tone.residual` | `g_tone[3].u_tone.product_sine` | 3.46 | 6.98 |
| sram_core_clk | `u_sram.u_io.read_data` | `u_prefetcher.progress_duration` (LSR) | 1.60 | 6.05 |
| link_l_clk | `u_link_l_bridge.reg_addr` | `u_link_regs_l.reg_rdata` | 1.65 | 4.30 |
| link_r_clk | `u_framer_a.send` | `u_framer_a.shift` | 1.29 | 4.81 |
| ctl_clk | `u_bus.offset` | `u_host.u_regs.reg_rdata` | 2.26 | 7.80 |

Both failing paths were pipelined at their cause in commit ebc326c. The
receiver compared each destination byte against a byte of our address
chosen by the frame's length counter, a six-way select feeding the clock
enable of the unicast flag; it now shifts a copy of the address one byte a
data byte and compares against its top byte. The reference monitor's state
machine took the period error straight from the synchronized reference and
the period compares into its counter enables; it now takes it one eth
cycle later. The next run is in `runs/pnr/`.

## Crossings

Every record fails its crossing check. On seed 2, with the host port's rows
given their bounds (`seed-2/crossings-with-host-rows.md`, the clock plan of
the commit after this run), 28 rows pass and two fail:

| Crossing | Figure | Bound | Worst |
|---|---:|---:|---|
| PLL B, C epoch outputs sampled as data | 3.65 ns skew | 2.83 | `u_phase_link_r.u_epoch_sync.meta` (PLL C CLKOS 4.05, CLKOP 0.40) |
| PLL B, C divcheck sampled as data | 1.93 ns skew | 1.17 | `u_link_clocking_l.u_divcheck_sample.meta` (PLL B CLKOS2 2.33, CLKOP 0.40) |

Both figures rest on nextpnr's model of the PLL outputs and the global
network, which puts 3.65 ns between PLL C's CLKOS and CLKOP at the sampling
flops. Whether the part shows that skew has not been measured.
