# Clock crossings

Run `build/flow/pnr/seed-1`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.45 | 8.33 | 7.88 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.41 | 8.33 | 7.92 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.62 | 8.33 | 7.71 | PASS | `u_sram.g_cache[5].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.66 | 8.33 | 7.67 | PASS | `u_sram.g_cache[3].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.40 | 8.33 | 6.93 | PASS | `u_sram.g_cache[4].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 5.18 | 20.00 | 14.82 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.17 | 11.10 | 9.93 | PASS | `u_sram.u_armed.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.48 | 8.33 | 6.85 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.25 | 6.67 | 5.42 | PASS | `u_bus.u_dsp_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 3.34 | 12.80 | 9.46 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.48 | 20.00 | 18.52 | PASS | `u_bus.u_link_l_bridge.u_ready_sync.meta_TRELLIS_FF_Q.M from link_l` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 6.69 | 40.00 | 33.31 | PASS | `u_bus.u_dsp_bridge.timer_TRELLIS_FF_Q.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 3.60 | 17.28 | 13.68 | PASS | `u_side_r.u_ring.read_q_TRELLIS_FF_Q.DI from mixed` |
| eth to dsp, reference loss | sync delay | 1.12 | 11.10 | 9.98 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.44 | 11.10 | 9.66 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.04 | 20.00 | 17.96 | PASS | `u_error_sync.meta_TRELLIS_FF_Q_6.M from link_l` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 0.96 | 8.00 | 7.04 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.40 | 40.00 | 38.60 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_31.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.42 | 6.67 | 5.25 | PASS | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 0.64 | 5.06 | 4.42 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 0.79, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 0.69 | 2.83 | 2.14 | PASS | `u_phase_link_l.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_b.CLKOS 1.09, u_plls.u_pll_b.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 0.45 | 1.17 | 0.72 | PASS | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 0.85, u_plls.u_pll_c.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.91 | 6.67 | 5.76 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 3.76 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| ref pin to eth, reference, sampled as data | none | 6.33 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.88 | 2.43 | 0.55 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_33.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 0.96 | 20.00 | 19.04 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.42 | 40.00 | 38.58 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_25.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 6.66 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_29.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 1.02 | 8.00 | 6.98 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_5.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.72 | 8.00 | 6.28 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.DI from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 5.92 | 20.00 | 14.08 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_4.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 3.64 | 8.00 | 4.36 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_3.DI from mixed` |

30 rows pass, 0 fail, 6 carry no bound or are not routed.

Result: PASS
