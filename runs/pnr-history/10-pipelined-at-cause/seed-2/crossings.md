# Clock crossings

Run `build/flow/pnr/seed-2`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.37 | 8.33 | 7.96 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.63 | 8.33 | 7.70 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.67 | 8.33 | 7.66 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 1.04 | 8.33 | 7.29 | PASS | `u_sram.g_cache[5].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.76 | 8.33 | 6.57 | PASS | `u_sram.g_cache[3].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 3.81 | 20.00 | 16.19 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.01 | 11.10 | 10.09 | PASS | `u_sram.u_armed.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.27 | 8.33 | 7.06 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.11 | 6.67 | 5.56 | PASS | `u_bus.u_sram_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 2.44 | 12.80 | 10.36 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_B_Z_TRELLIS_FF_DI_1.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.53 | 20.00 | 18.47 | PASS | `u_bus.u_sram_bridge.u_ack_sync.meta_TRELLIS_FF_Q.M from sram` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 5.62 | 40.00 | 34.38 | PASS | `u_bus.u_link_l_bridge.timer_TRELLIS_FF_Q_9.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 4.05 | 17.28 | 13.23 | PASS | `u_side_r.u_ring.read_tag_TRELLIS_FF_Q_1.DI from mixed` |
| eth to dsp, reference loss | sync delay | 1.20 | 11.10 | 9.90 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.45 | 11.10 | 9.65 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.33 | 20.00 | 17.67 | PASS | `u_error_sync.meta_TRELLIS_FF_Q_6.M from link_l` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 1.12 | 8.00 | 6.88 | PASS | `u_monitor.u_figures.u_request_sync.meta_TRELLIS_FF_Q.M from eth` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.43 | 40.00 | 38.57 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_28.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.32 | 6.67 | 5.35 | PASS | `u_resets.u_eth_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 3.70 | 5.06 | 1.36 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 3.85, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 2.29 | 2.83 | 0.54 | PASS | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 2.69, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 1.52 | 1.17 | -0.35 | FAIL | `u_link_clocking_l.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_b.CLKOS2 1.92, u_plls.u_pll_b.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.91 | 6.67 | 5.76 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 2.50 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| ref pin to eth, reference, sampled as data | none | 7.20 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.82 | 2.43 | 0.61 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_22.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 1.12 | 20.00 | 18.88 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.42 | 40.00 | 38.58 | PASS | `u_jtag_bridge.m_addr_TRELLIS_FF_Q_1.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 8.30 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_40.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 0.96 | 8.00 | 7.04 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_7.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.86 | 8.00 | 6.14 | PASS | `u_host.u_mac_rx.station_TRELLIS_FF_Q_16.M from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 6.36 | 20.00 | 13.64 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_3.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 3.76 | 8.00 | 4.24 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_1.DI from mixed` |

29 rows pass, 1 fail, 6 carry no bound or are not routed.

## Failures

- PLL B, C to link_l, link_r, divcheck, sampled as data:
  - 1.52 ns, not below 1.17 ns

Result: FAIL
