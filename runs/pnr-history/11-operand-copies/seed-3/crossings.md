# Clock crossings

Run `build/flow/pnr/seed-3`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.66 | 8.33 | 7.67 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.55 | 8.33 | 7.78 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.71 | 8.33 | 7.62 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.64 | 8.33 | 7.69 | PASS | `u_sram.g_cache[11].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.38 | 8.33 | 6.95 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 3.51 | 20.00 | 16.49 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.32 | 11.10 | 9.78 | PASS | `u_sram.u_ready.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.87 | 8.33 | 6.46 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.39 | 6.67 | 5.28 | PASS | `u_bus.u_link_r_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 4.87 | 12.80 | 7.93 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 2.10 | 20.00 | 17.90 | PASS | `u_bus.u_dsp_bridge.u_ack_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 7.11 | 40.00 | 32.89 | PASS | `u_bus.u_dsp_bridge.timer_TRELLIS_FF_Q_11.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 3.75 | 17.28 | 13.53 | PASS | `u_side_r.u_ring.read_q_TRELLIS_FF_Q_14.DI from mixed` |
| eth to dsp, reference loss | sync delay | 0.97 | 11.10 | 10.13 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.20 | 11.10 | 9.90 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.48 | 20.00 | 17.52 | PASS | `u_error_sync.meta_TRELLIS_FF_Q_2.M from link_r` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 1.12 | 8.00 | 6.88 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.16 | 40.00 | 38.84 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_30.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.57 | 6.67 | 5.10 | PASS | `u_resets.u_rx_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 1.65 | 5.06 | 3.41 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 1.80, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 3.50 | 2.83 | -0.67 | FAIL | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 3.90, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 2.42 | 1.17 | -1.25 | FAIL | `u_link_clocking_r.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS2 2.82, u_plls.u_pll_c.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.94 | 6.67 | 5.73 | PASS | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 2.25 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5.M from link_l` |
| ref pin to eth, reference, sampled as data | none | 4.38 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.68 | 2.43 | 0.75 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_31.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 1.21 | 20.00 | 18.79 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.40 | 40.00 | 38.60 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_4.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 8.01 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_2.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 1.13 | 8.00 | 6.87 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_9.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.46 | 8.00 | 6.54 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.DI from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 5.66 | 20.00 | 14.34 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_5.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 3.44 | 8.00 | 4.56 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q_3.DI from mixed` |

28 rows pass, 2 fail, 6 carry no bound or are not routed.

## Failures

- PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data:
  - 3.50 ns, not below 2.83 ns
- PLL B, C to link_l, link_r, divcheck, sampled as data:
  - 2.42 ns, not below 1.17 ns

Result: FAIL
