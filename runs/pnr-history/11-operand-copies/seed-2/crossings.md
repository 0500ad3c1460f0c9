# Clock crossings

Run `build/flow/pnr/seed-2`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.34 | 8.33 | 7.99 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.49 | 8.33 | 7.84 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.51 | 8.33 | 7.82 | PASS | `u_sram.g_cache[11].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.72 | 8.33 | 7.61 | PASS | `u_sram.g_cache[9].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.62 | 8.33 | 6.71 | PASS | `u_sram.g_cache[1].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 4.44 | 20.00 | 15.56 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.18 | 11.10 | 9.92 | PASS | `u_sram.u_ready.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 2.85 | 8.33 | 5.48 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.14 | 6.67 | 5.53 | PASS | `u_bus.u_link_r_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 4.20 | 12.80 | 8.60 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 2.14 | 20.00 | 17.86 | PASS | `u_bus.u_dsp_bridge.u_ready_sync.meta_TRELLIS_FF_Q.M from dsp` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 7.15 | 40.00 | 32.85 | PASS | `u_bus.u_dsp_bridge.rdata_TRELLIS_FF_Q_3.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 3.85 | 17.28 | 13.43 | PASS | `u_side_r.u_ring.read_i_TRELLIS_FF_Q_58.DI from mixed` |
| eth to dsp, reference loss | sync delay | 0.92 | 11.10 | 10.18 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.11 | 11.10 | 9.99 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 2.60 | 20.00 | 17.40 | PASS | `u_error_sync.meta_TRELLIS_FF_Q_6.M from link_l` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 0.94 | 8.00 | 7.06 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.33 | 40.00 | 38.67 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_23.M from eth` |
| ctl to every domain, domain resets | sync delay | 1.48 | 6.67 | 5.19 | PASS | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 3.73 | 5.06 | 1.33 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 3.88, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 2.71 | 2.83 | 0.12 | PASS | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 3.11, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 1.49 | 1.17 | -0.32 | FAIL | `u_link_clocking_l.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_b.CLKOS2 1.89, u_plls.u_pll_b.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 1.17 | 6.67 | 5.50 | PASS | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 2.47 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_5.M from link_l` |
| ref pin to eth, reference, sampled as data | none | 5.37 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.88 | 2.43 | 0.55 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_34.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 1.14 | 20.00 | 18.86 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.43 | 40.00 | 38.57 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_13.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 8.57 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_33.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer and flush acknowledge | data delay | 1.18 | 8.00 | 6.82 | PASS | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_6.M from rgmii_rx` |
| eth, ctl to rgmii_rx, host port receive enable, MAC address and flush request, counter snapshot acknowledge | data delay | 1.90 | 8.00 | 6.10 | PASS | `u_host.u_mac_rx.u_enable.meta_TRELLIS_FF_Q.DI from eth` |
| eth, rgmii_rx to ctl, host port protocol engine handshakes and the counter snapshots | data delay | 6.64 | 20.00 | 13.36 | PASS | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_6.DI from mixed` |
| ctl to eth, host port protocol engine handshakes and MDIO access | data delay | 3.49 | 8.00 | 4.51 | PASS | `u_host.u_engine.reply_length_TRELLIS_FF_Q.DI from mixed` |

29 rows pass, 1 fail, 6 carry no bound or are not routed.

## Failures

- PLL B, C to link_l, link_r, divcheck, sampled as data:
  - 1.49 ns, not below 1.17 ns

Result: FAIL
