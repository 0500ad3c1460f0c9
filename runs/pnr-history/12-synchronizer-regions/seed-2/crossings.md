# Clock crossings

Run `build/flow/pnr/seed-2`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.47 | 8.33 | 7.86 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.34 | 8.33 | 7.99 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.56 | 8.33 | 7.77 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.63 | 8.33 | 7.70 | PASS | `u_sram.g_cache[8].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.86 | 8.33 | 6.47 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_flags.meta_TRELLIS_FF_Q.M from sram` |
| sram to ctl, sram in reset, command FIFO | sync delay | 4.28 | 20.00 | 15.72 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.16 | 11.10 | 9.94 | PASS | `u_sram.u_armed.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.43 | 8.33 | 6.90 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.32 | 6.67 | 5.35 | PASS | `u_bus.u_link_l_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 4.69 | 12.80 | 8.11 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.61 | 20.00 | 18.39 | PASS | `u_bus.u_dsp_bridge.u_ack_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 7.24 | 40.00 | 32.76 | PASS | `u_bus.u_link_l_bridge.timer_TRELLIS_FF_Q_7.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 4.11 | 17.28 | 13.17 | PASS | `u_side_r.u_ring.read_i_TRELLIS_FF_Q_40.DI from mixed` |
| eth to dsp, reference loss | sync delay | 1.11 | 11.10 | 9.99 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 0.79 | 11.10 | 10.31 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 1.87 | 20.00 | 18.13 | PASS | `u_ctl_regs.u_status_sync.meta_TRELLIS_FF_Q_9.M from dsp` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 1.02 | 8.00 | 6.98 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.33 | 40.00 | 38.67 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_22.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.45 | 6.67 | 5.22 | PASS | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 0.64 | 5.06 | 4.42 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 0.79, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 0.62 | 2.83 | 2.21 | PASS | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 1.02, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 0.45 | 1.17 | 0.72 | PASS | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 0.85, u_plls.u_pll_c.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.91 | 6.67 | 5.76 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 1.87 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| ref pin to eth, reference, sampled as data | none | 5.54 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.88 | 2.43 | 0.55 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_27.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 0.77 | 20.00 | 19.23 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.36 | 40.00 | 38.64 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_12.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 8.19 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_17.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 0.96 | 8.00 | 7.04 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_6.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.75 | 8.00 | 6.25 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.DI from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 6.76 | 20.00 | 13.24 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_6.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 3.79 | 8.00 | 4.21 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_6.DI from mixed` |

30 rows pass, 0 fail, 6 carry no bound or are not routed.

Result: PASS
