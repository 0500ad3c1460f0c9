# Clock crossings

Run `build/release/pnr-seeds/flow/pnr/seed-2`, checked against the crossing table of the clock and reset plan. Figures are in ns. Each bound takes its skew term, a multiple of the clock network skew T = 0.50 ns, on top of the figure.

| Crossing | Figure | Value | Skew term | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.38 | 1.00 | 8.33 | 6.95 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.61 | 1.00 | 8.33 | 6.72 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.69 | 1.00 | 8.33 | 6.64 | PASS | `u_sram.g_cache[0].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.67 | 1.00 | 8.33 | 6.66 | PASS | `u_sram.g_cache[7].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.48 | 0.50 | 8.33 | 6.35 | PASS | `u_sram.g_cache[2].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 2.26 | 0.50 | 20.00 | 17.24 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 2.12 | 0.50 | 11.10 | 8.47 | PASS | `u_sram.u_ready.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing, held through a flush asked for by dsp | sync delay | 0.94 | 0.50 | 8.33 | 6.89 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.18 | 0.50 | 6.67 | 4.99 | PASS | `u_bus.u_link_r_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 2.42 | 0.50 | 12.80 | 9.88 | PASS | `u_bus.u_link_l_bridge.reg_addr_TRELLIS_FF_Q_13.M from ctl` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 2.07 | 0.50 | 20.00 | 17.43 | PASS | `u_bus.u_dsp_bridge.u_ack_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 6.89 | 0.50 | 40.00 | 32.61 | PASS | `u_bus.u_link_l_bridge.rdata_TRELLIS_FF_Q_6.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 5.26 | 0.50 | 17.28 | 11.52 | PASS | `u_side_r.u_ring.g_copy[0].tag_copy_TRELLIS_FF_Q_1.M from mixed` |
| eth to dsp, reference loss | sync delay | 1.21 | 0.50 | 11.10 | 9.39 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.12 | 0.50 | 11.10 | 9.48 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 1.89 | 0.50 | 20.00 | 17.61 | PASS | `u_ctl_regs.u_status_sync.meta_TRELLIS_FF_Q_9.M from dsp` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 1.13 | 0.50 | 8.00 | 6.37 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.43 | 0.50 | 40.00 | 38.07 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_5.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.46 | 0.50 | 6.67 | 4.71 | PASS | `u_resets.u_dsp_reset.chain_TRELLIS_FF_Q.M from ctl` |
| async to ctl, dsp, divcheck, PLL locks | none | - | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 0.21 | 0.50 | 5.06 | 4.35 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 0.36, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 0.22 | 0.50 | 2.83 | 2.10 | PASS | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 0.62, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 0.22 | 0.50 | 1.17 | 0.44 | PASS | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 0.62, u_plls.u_pll_c.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.92 | 0.50 | 6.67 | 5.25 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | sync delay | 2.77 | 0.50 | 8.00 | 4.73 | PASS | `u_monitor.u_phase_sync.meta_TRELLIS_FF_Q.M from link_r` |
| async to eth, PLL A, B and C locks into the reference monitor | none | - | - | - | - | no bound | `-` |
| ref pin to eth, reference, sampled as data | none | 0.40 | - | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.37 | 0.50 | 5.90 | 4.03 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_22.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 1.37 | 0.50 | 20.00 | 18.13 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.36 | 0.50 | 40.00 | 38.14 | PASS | `u_jtag_bridge.m_addr_TRELLIS_FF_Q_14.M from jtck` |
| ctl to jtck, JTAG bridge done toggle | sync delay | 1.24 | 0.50 | 40.00 | 38.26 | PASS | `u_jtag_bridge.u_done_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to jtck, JTAG bridge result | none | 8.25 | - | - | - | no bound | `u_jtag_bridge.request_toggle_TRELLIS_FF_Q.CE from mixed` |
| eth to rgmii_rx, host port receive enable | sync delay | 0.98 | 0.50 | 8.00 | 6.52 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.M from eth` |
| eth to rgmii_rx, host port frame FIFO flush request | sync delay | 1.06 | 0.50 | 8.00 | 6.44 | PASS | `u_host.u_mac_rx.u_fifo.u_flush_request.meta_TRELLIS_FF_Q.M from eth` |
| eth to rgmii_rx, host port frame FIFO read pointer | pointer skew | 0.27 | 1.00 | 8.00 | 6.73 | PASS | `u_host.u_mac_rx.u_fifo.u_read_pointer (13 bits)` |
| rgmii_rx to eth, host port frame FIFO flush acknowledge | sync delay | 0.94 | 0.50 | 8.00 | 6.56 | PASS | `u_host.u_mac_rx.u_fifo.u_flush_acknowledge.meta_TRELLIS_FF_Q.M from rgmii_rx` |
| rgmii_rx to eth, host port frame FIFO publish pointer | pointer skew | 0.26 | 1.00 | 8.00 | 6.74 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer (13 bits)` |
| ctl to rgmii_rx, host port receive counter snapshot, acknowledge | sync delay | 1.13 | 0.50 | 8.00 | 6.37 | PASS | `u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from ctl` |
| rgmii_rx to ctl, host port receive counter snapshot, request | sync delay | 0.76 | 0.50 | 20.00 | 18.74 | PASS | `u_host.u_regs.u_rx_snapshot.u_request_sync.meta_TRELLIS_FF_Q.M from rgmii_rx` |
| eth to ctl, host port execute request, MDIO finished, transmit counter snapshot request | sync delay | 1.20 | 0.50 | 20.00 | 18.30 | PASS | `u_host.u_engine.u_execute.u_request.meta_TRELLIS_FF_Q.M from eth` |
| ctl to eth, host port execute state, MDIO go, transmit counter snapshot acknowledge | sync delay | 1.57 | 0.50 | 8.00 | 5.93 | PASS | `u_host.u_regs.u_go_sync.meta_TRELLIS_FF_Q.M from ctl` |
| MDIO and EEPROM SDA pins to eth, host port management inputs | pin sync | 2.89 | - | - | - | PASS | `u_host.u_mgmt.u_mdio.u_mdio_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to rgmii_rx, host port MAC address | data delay | 1.57 | 0.50 | 8.00 | 5.93 | PASS | `u_host.u_mac_rx.station_TRELLIS_FF_Q_23.M from eth` |
| eth, rgmii_rx to ctl, host port execute job fields, MDIO result, counter snapshots | data delay | 5.87 | 0.50 | 20.00 | 13.63 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_3.DI from mixed` |
| ctl to eth, host port reply fields and MDIO command | data delay | 3.89 | 0.50 | 8.00 | 3.61 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_4.DI from mixed` |

41 rows pass, 0 fail, 6 carry no bound or are not routed.

Result: PASS
