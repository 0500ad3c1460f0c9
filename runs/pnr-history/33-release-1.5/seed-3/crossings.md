# Clock crossings

Run `build/release/pnr-seeds/flow/pnr/seed-3`, checked against the crossing table of the clock and reset plan. Figures are in ns. Each bound takes its skew term, a multiple of the clock network skew T = 0.50 ns, on top of the figure.

| Crossing | Figure | Value | Skew term | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.56 | 1.00 | 8.33 | 6.77 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.30 | 1.00 | 8.33 | 7.03 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.81 | 1.00 | 8.33 | 6.52 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.89 | 1.00 | 8.33 | 6.44 | PASS | `u_sram.u_descriptors.u_fifo.u_read_pointer (10 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.82 | 0.50 | 8.33 | 6.01 | PASS | `u_sram.g_cache[2].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 1.85 | 0.50 | 20.00 | 17.65 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.11 | 0.50 | 11.10 | 9.49 | PASS | `u_sram.u_ready.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing, held through a flush asked for by dsp | sync delay | 0.97 | 0.50 | 8.33 | 6.86 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.28 | 0.50 | 6.67 | 4.89 | PASS | `u_bus.u_link_l_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 2.35 | 0.50 | 12.80 | 9.95 | PASS | `u_bus.u_dsp_bridge.reg_wdata_TRELLIS_FF_Q_5.M from ctl` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.65 | 0.50 | 20.00 | 17.85 | PASS | `u_bus.u_dsp_bridge.u_ready_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 6.46 | 0.50 | 40.00 | 33.04 | PASS | `u_bus.u_link_l_bridge.rdata_TRELLIS_FF_Q_28.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 5.20 | 0.50 | 17.28 | 11.58 | PASS | `u_side_r.u_ring.g_copy[0].tag_copy_TRELLIS_FF_Q_7.M from mixed` |
| eth to dsp, reference loss | sync delay | 1.90 | 0.50 | 11.10 | 8.70 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.14 | 0.50 | 11.10 | 9.46 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.21 | 0.50 | 20.00 | 17.29 | PASS | `u_ctl_regs.u_status_sync.meta_TRELLIS_FF_Q_9.M from dsp` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 1.14 | 0.50 | 8.00 | 6.36 | PASS | `u_monitor.u_figures.u_request_sync.meta_TRELLIS_FF_Q.M from eth` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.76 | 0.50 | 40.00 | 37.74 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_29.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.40 | 0.50 | 6.67 | 4.77 | PASS | `u_resets.u_dsp_reset.chain_TRELLIS_FF_Q.M from ctl` |
| async to ctl, dsp, divcheck, PLL locks | none | - | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 0.21 | 0.50 | 5.06 | 4.35 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 0.36, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 0.22 | 0.50 | 2.83 | 2.10 | PASS | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 0.62, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 0.22 | 0.50 | 1.17 | 0.44 | PASS | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 0.62, u_plls.u_pll_c.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.92 | 0.50 | 6.67 | 5.25 | PASS | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | sync delay | 3.04 | 0.50 | 8.00 | 4.46 | PASS | `u_monitor.u_phase_sync.meta_TRELLIS_FF_Q.M from link_r` |
| async to eth, PLL A, B and C locks into the reference monitor | none | - | - | - | - | no bound | `-` |
| ref pin to eth, reference, sampled as data | none | 0.40 | - | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.58 | 0.50 | 5.90 | 3.82 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_4.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 0.99 | 0.50 | 20.00 | 18.51 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.59 | 0.50 | 40.00 | 37.91 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_13.M from jtck` |
| ctl to jtck, JTAG bridge done toggle | sync delay | 1.47 | 0.50 | 40.00 | 38.03 | PASS | `u_jtag_bridge.u_done_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to jtck, JTAG bridge result | none | 7.94 | - | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_48.DI from mixed` |
| eth to rgmii_rx, host port receive enable | sync delay | 1.41 | 0.50 | 8.00 | 6.09 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.M from eth` |
| eth to rgmii_rx, host port frame FIFO flush request | sync delay | 1.26 | 0.50 | 8.00 | 6.24 | PASS | `u_host.u_mac_rx.u_fifo.u_flush_request.meta_TRELLIS_FF_Q.M from eth` |
| eth to rgmii_rx, host port frame FIFO read pointer | pointer skew | 0.32 | 1.00 | 8.00 | 6.68 | PASS | `u_host.u_mac_rx.u_fifo.u_read_pointer (13 bits)` |
| rgmii_rx to eth, host port frame FIFO flush acknowledge | sync delay | 0.91 | 0.50 | 8.00 | 6.59 | PASS | `u_host.u_mac_rx.u_fifo.u_flush_acknowledge.meta_TRELLIS_FF_Q.M from rgmii_rx` |
| rgmii_rx to eth, host port frame FIFO publish pointer | pointer skew | 0.26 | 1.00 | 8.00 | 6.74 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer (13 bits)` |
| ctl to rgmii_rx, host port receive counter snapshot, acknowledge | sync delay | 0.97 | 0.50 | 8.00 | 6.53 | PASS | `u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from ctl` |
| rgmii_rx to ctl, host port receive counter snapshot, request | sync delay | 0.98 | 0.50 | 20.00 | 18.52 | PASS | `u_host.u_regs.u_rx_snapshot.u_request_sync.meta_TRELLIS_FF_Q.M from rgmii_rx` |
| eth to ctl, host port execute request, MDIO finished, transmit counter snapshot request | sync delay | 1.72 | 0.50 | 20.00 | 17.78 | PASS | `u_host.u_engine.u_execute.u_request.meta_TRELLIS_FF_Q.M from eth` |
| ctl to eth, host port execute state, MDIO go, transmit counter snapshot acknowledge | sync delay | 1.38 | 0.50 | 8.00 | 6.12 | PASS | `u_host.u_regs.u_go_sync.meta_TRELLIS_FF_Q.M from ctl` |
| MDIO and EEPROM SDA pins to eth, host port management inputs | pin sync | 2.52 | - | - | - | PASS | `u_host.u_mgmt.u_eeprom.u_sda_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to rgmii_rx, host port MAC address | data delay | 1.36 | 0.50 | 8.00 | 6.14 | PASS | `u_host.u_mac_rx.station_TRELLIS_FF_Q_4.M from eth` |
| eth, rgmii_rx to ctl, host port execute job fields, MDIO result, counter snapshots | data delay | 6.46 | 0.50 | 20.00 | 13.04 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_1.DI from mixed` |
| ctl to eth, host port reply fields and MDIO command | data delay | 4.64 | 0.50 | 8.00 | 2.86 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_2.DI from mixed` |

41 rows pass, 0 fail, 6 carry no bound or are not routed.

Result: PASS
