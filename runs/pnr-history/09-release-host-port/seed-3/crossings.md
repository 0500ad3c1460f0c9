# Clock crossings

Run `build/flow/pnr/seed-3`, checked against the crossing table of the clock and reset plan. Figures are in ns.

| Crossing | Figure | Value | Bound | Margin | Result | Worst |
|---|---|---:|---:|---:|---|---|
| ctl to sram, posted command FIFO, write pointer | pointer skew | 0.50 | 8.33 | 7.83 | PASS | `u_sram.u_command_fifo.u_fifo.u_write_pointer (10 bits)` |
| sram to ctl, posted command FIFO, read pointer | pointer skew | 0.52 | 8.33 | 7.81 | PASS | `u_sram.u_command_fifo.u_fifo.u_read_pointer (10 bits)` |
| sram to dsp, segment caches, descriptor FIFO, write pointers | pointer skew | 0.74 | 8.33 | 7.59 | PASS | `u_sram.g_cache[4].u_cache.u_fifo.u_write_pointer (5 bits)` |
| dsp to sram, segment caches, descriptor FIFO, read pointers | pointer skew | 0.94 | 8.33 | 7.39 | PASS | `u_sram.g_cache[2].u_cache.u_fifo.u_read_pointer (5 bits)` |
| ctl, sram, dsp to ctl, sram, dsp, FIFO flush request and acknowledge | sync delay | 1.69 | 8.33 | 6.64 | PASS | `u_sram.g_cache[4].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1.M from dsp` |
| sram to ctl, sram in reset, command FIFO | sync delay | 3.42 | 20.00 | 16.58 | PASS | `u_sram.u_command_fifo.u_in_reset.meta_TRELLIS_FF_Q.M from sram` |
| sram to dsp, armed, sram ready | sync delay | 1.18 | 11.10 | 9.92 | PASS | `u_sram.u_armed.meta_TRELLIS_FF_Q.M from sram` |
| dsp to sram, playing | sync delay | 1.17 | 8.33 | 7.16 | PASS | `u_sram.u_playing.meta_TRELLIS_FF_Q.M from dsp` |
| ctl to dsp, sram, link_l, link_r, register bridges, request toggle | sync delay | 1.69 | 6.67 | 4.98 | PASS | `u_bus.u_link_r_bridge.u_req_sync.meta_TRELLIS_FF_Q.M from ctl` |
| ctl to dsp, sram, link_l, link_r, register bridges, address and write data | data delay | 5.09 | 12.80 | 7.71 | PASS | `u_bus.u_dsp_bridge.req_addr_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.DI from mixed` |
| dsp, sram, link_l, link_r to ctl, register bridges, acknowledge toggle and target ready | sync delay | 1.95 | 20.00 | 18.05 | PASS | `u_bus.u_link_r_bridge.u_ack_sync.meta_TRELLIS_FF_Q.M from link_r` |
| dsp, sram, link_l, link_r to ctl, register bridges, read data and status | data delay | 5.94 | 40.00 | 34.06 | PASS | `u_bus.u_link_r_bridge.timer_TRELLIS_FF_Q_4.CE from mixed` |
| dsp to ctl, capture buffer | none | - | - | - | no bound | `-` |
| dsp to link_l, link_r, sample ring | data delay | 5.57 | 17.28 | 11.71 | PASS | `u_side_r.u_ring.read_tag_TRELLIS_FF_Q.DI from mixed` |
| eth to dsp, reference loss | sync delay | 0.97 | 11.10 | 10.13 | PASS | `u_loss_sync.meta_TRELLIS_FF_Q.M from eth` |
| ctl to dsp, re-arm | sync delay | 1.40 | 11.10 | 9.70 | PASS | `u_rearm_sync.u_sync.meta_TRELLIS_FF_Q.M from ctl` |
| any to ctl, STATUS levels and sticky error sources | sync delay | 1.92 | 20.00 | 18.08 | PASS | `u_error_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| eth, ctl to ctl, eth, REF_PERIOD and REF_COUNT request and acknowledge | sync delay | 0.85 | 8.00 | 7.15 | PASS | `u_monitor.u_figures.u_ack_sync.meta_TRELLIS_FF_Q.M from ctl` |
| eth to ctl, REF_PERIOD, REF_COUNT | data delay | 1.41 | 40.00 | 38.59 | PASS | `u_monitor.u_figures.dst_data_TRELLIS_FF_Q_23.M from eth` |
| ctl to every domain, domain resets | sync delay | 2.62 | 6.67 | 4.05 | PASS | `u_resets.u_sram_reset.chain_TRELLIS_FF_Q_1.M from ctl` |
| async to ctl, eth, dsp, divcheck, PLL locks | none | - | - | - | no bound | `-` |
| PLL A to dsp, epoch_a, sampled as data | clock skew | 3.91 | 5.06 | 1.15 | PASS | `u_phase_dsp.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_a.CLKOS3 4.06, u_plls.u_pll_a.CLKOP 0.15)` |
| PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data | clock skew | 4.35 | 2.83 | -1.52 | FAIL | `u_phase_link_r.u_epoch_sync.meta_TRELLIS_FF_Q.M (u_plls.u_pll_c.CLKOS 4.75, u_plls.u_pll_c.CLKOP 0.40)` |
| PLL B, C to link_l, link_r, divcheck, sampled as data | clock skew | 1.52 | 1.17 | -0.35 | FAIL | `u_link_clocking_l.u_divcheck_sample.meta_TRELLIS_FF_Q.M (u_plls.u_pll_b.CLKOS2 1.92, u_plls.u_pll_b.CLKOP 0.40)` |
| divcheck to link_l, link_r, divider sequencer running | sync delay | 0.85 | 6.67 | 5.82 | PASS | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q_1.M from divcheck` |
| dsp, link_l, link_r to eth, phase valid | none | 1.16 | - | - | no bound | `u_monitor.u_status_sync.meta_TRELLIS_FF_Q_4.M from dsp` |
| ref pin to eth, reference, sampled as data | none | 4.56 | - | - | no bound | `u_monitor.u_ref_sync.meta_TRELLIS_FF_Q.M from async` |
| eth to PLL A, B, C input, holdover select | none | - | - | - | no bound | `-` |
| sram_rd to sram, SRAM read data | data delay | 1.68 | 2.43 | 0.75 | PASS | `u_sram.u_io.read_data_TRELLIS_FF_Q_15.M from sram_rd` |
| jtck to ctl, JTAG bridge request toggle | sync delay | 1.03 | 20.00 | 18.97 | PASS | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q.M from jtck` |
| jtck to ctl, JTAG bridge command | data delay | 1.66 | 40.00 | 38.34 | PASS | `u_jtag_bridge.m_wdata_TRELLIS_FF_Q_6.M from jtck` |
| ctl to jtck, JTAG bridge result | none | 5.51 | - | - | no bound | `u_jtag_bridge.shift_TRELLIS_FF_Q_22.DI from mixed` |
| rgmii_rx to eth, host port frame FIFO, publish pointer | not routed | 1.12 | - | - | FAIL | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_3.M from rgmii_rx` |
| eth to rgmii_rx, host port receive enable and MAC address | not routed | 2.08 | - | - | FAIL | `u_host.u_mac_rx.station_TRELLIS_FF_Q_18.M from eth` |
| eth, ctl to ctl, eth, host port protocol engine handshakes | not routed | 4.32 | - | - | FAIL | `u_host.u_engine.reply_length_TRELLIS_FF_Q_5.DI from mixed` |
| rgmii_rx, eth to ctl, host port counter snapshots | not routed | 7.45 | - | - | FAIL | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_4.DI from mixed` |

24 rows pass, 6 fail, 6 carry no bound or are not routed.

## Failures

- PLL B, C to link_l, link_r, epoch_b, epoch_c, sampled as data:
  - 4.35 ns, not below 2.83 ns
- PLL B, C to link_l, link_r, divcheck, sampled as data:
  - 1.52 ns, not below 1.17 ns
- rgmii_rx to eth, host port frame FIFO, publish pointer:
  - 14 routed endpoints, but the row is marked as not routed
- eth to rgmii_rx, host port receive enable and MAC address:
  - 63 routed endpoints, but the row is marked as not routed
- eth, ctl to ctl, eth, host port protocol engine handshakes:
  - 78 routed endpoints, but the row is marked as not routed
- rgmii_rx, eth to ctl, host port counter snapshots:
  - 576 routed endpoints, but the row is marked as not routed
- unlisted crossing ctl to rgmii_rx: u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.u_rx_snapshot.acknowledge_TRELLIS_FF_Q
- unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_1
- unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_1.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_2
- unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_2.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_3
- unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_3.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q_4
- unlisted crossing ctl to eth: u_host.u_regs.mdio_register_TRELLIS_FF_Q_4.M from u_host.u_regs.mdio_command_register_TRELLIS_FF_Q
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_1
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_1.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_2
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_10.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_11
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_11.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_12
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_12.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_13
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_13.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_14
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_14.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_15
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_15.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_2.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_3
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_3.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_4
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_4.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_5
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_5.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_6
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_6.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_7
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_7.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_8
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_8.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_9
- unlisted crossing ctl to eth: u_host.u_regs.mdio_wdata_TRELLIS_FF_Q_9.M from u_host.u_regs.mdio_data_TRELLIS_FF_Q_10
- unlisted crossing ctl to eth: u_host.u_regs.mdio_write_TRELLIS_FF_Q.M from u_host.u_regs.mdio_command_write_TRELLIS_FF_Q
- unlisted crossing ctl to eth: u_host.u_regs.u_eth_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.u_eth_snapshot.acknowledge_TRELLIS_FF_Q
- unlisted crossing ctl to eth: u_host.u_regs.u_go_sync.meta_TRELLIS_FF_Q.M from u_host.u_regs.mdio_go_TRELLIS_FF_Q

Result: FAIL
