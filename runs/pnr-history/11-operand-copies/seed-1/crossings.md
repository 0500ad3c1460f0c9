# Clock crossings

Run `build/flow/pnr/seed-1`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.35 | 8.33 | 7.98 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.33 | 8.33 | 8.00 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.55 | 8.33 | 7.78 | PASS | `u_sram.u_descriptors.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.85 | 8.33 | 7.48 | PASS | `u_sram.g_cache[0].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.67 | 8.33 | 6.66 | PASS | `u_sram.g_cache[15].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 4.67 | 20.00 | 15.33 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.17 | 11.10 | 9.93 | PASS | `u_sram.u_armed.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.48 | 8.33 | 6.85 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.15 | 6.67 | 5.52 | PASS | `u_bus.u_sram_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 4.02 | 12.80 | 8.78 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI_2.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.66 | 20.00 | 18.34 | PASS | `u_bus.u_dsp_bridge.u_ready_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 6.41 | 40.00 | 33.59 | PASS | `u_bus.u_dsp_bridge.rdata_TRELLIS_FF_Q_7.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 3.68 | 17.28 | 13.60 | PASS | `u_side_l.u_ring.read_status_TRELLIS_FF_Q.DI from mixed` |
| eth to dsp, reference loss | sync delay | 1.18 | 11.10 | 9.92 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.10 | 11.10 | 10.00 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.27 | 20.00 | 17.73 | PASS | `u_ctl_regs.u_status_sync.meta_TRELLIS_FF_Q_10.M from dsp` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 0.99 | 8.00 | 7.01 | PASS | `u_monitor.u_figures.u_request_sync.meta_TRELLIS_FF_Q.M from eth` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.62 | 40.00 | 38.38 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_16.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.64 | 6.67 | 5.03 | PASS | `u_resets.u_link_r_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 3.72 | 5.06 | 1.34 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 3.87, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 2.85 | 2.83 | -0.02 | FAIL | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 3.25, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 1.47 | 1.17 | -0.30 | FAIL | `u_link_clocking_l.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_b.CLKOS2 1.87, u_plls.u_pll_b.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.91 | 6.67 | 5.76 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 3.51 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| ref pin to eth, reference, sampled as data | none | 5.03 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.90 | 2.43 | 0.53 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_34.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 0.91 | 20.00 | 19.09 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.20 | 40.00 | 38.80 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_2.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 8.99 | - | - | no bound | `u_jtag_bridge.request_toggle_TRELLIS_FF_Q.CE from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 0.94 | 8.00 | 7.06 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_5.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.91 | 8.00 | 6.09 | PASS | `u_host.u_mac_rx.station_TRELLIS_FF_Q_14.M from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 6.03 | 20.00 | 13.97 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_2.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 4.13 | 8.00 | 3.87 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_3.DI from mixed` |

28 rows pass, 2 fail, 6 carry no bound or are not routed.

## Failures

- PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data:
  - 2.85 ns, not below 2.83 ns
- PLL B, C to link_l, link_r, divcheck, sampled as data:
  - 1.47 ns, not below 1.17 ns

Result: FAIL
