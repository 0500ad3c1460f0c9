# Place and route, seed 2

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, router1, seed 2, one thread. Run time 2381 s (place, route and report). nextpnr exit status 0, ecppack ok.

## Ceiling and progress rule

nextpnr ran under `flow/pnr_watch.py` with a ceiling of 7200 s and the rule that router1 cuts its remaining arcs by at least 3000, or 10 % of those left at the window's start, in every 300 s of routing.
router1 ran 805 s and 336173 iterations, with 0 arcs left at its last line, and its smallest fall over a 300 s window was 45844 arcs (up to 743 s).

## Utilization

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 and carry (TRELLIS_COMB) | 42936 | 83640 | 51.3% |
| flip-flops (TRELLIS_FF) | 47488 | 83640 | 56.8% |
| distributed RAM (TRELLIS_RAMW) | 99 | 10455 | 0.9% |
| block RAM (DP16KD) | 109 | 208 | 52.4% |
| multipliers (MULT18X18D) | 104 | 156 | 66.7% |
| ALU54B | 0 | 78 | 0.0% |
| PLLs (EHXPLLL) | 4 | 4 | 100.0% |
| I/O pins (TRELLIS_IO) | 120 | 365 | 32.9% |
| DDR I/O cells (IOLOGIC) | 20 | 224 | 8.9% |
| DDR I/O cells (SIOLOGIC) | 84 | 141 | 59.6% |
| edge clocks (ECLKSYNCB) | 2 | 10 | 20.0% |
| clock dividers (CLKDIVF) | 2 | 4 | 50.0% |
| global buffers (DCCA) | 12 | 56 | 21.4% |

## Clocks

Worst setup slack is the constraint period minus the period at the achieved Fmax.

| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |
|---|---:|---:|---:|---|
| ctl_clk | 50.00 | 108.30 | 10.766 | PASS |
| dsp_clk | 90.00 | 99.13 | 1.023 | PASS |
| eth_clk | 125.00 | 146.20 | 1.160 | PASS |
| link_l_clk | 150.01 | 189.07 | 1.377 | PASS |
| link_r_clk | 150.01 | 166.03 | 0.643 | PASS |
| sram_core_clk | 120.00 | 153.85 | 1.833 | PASS |
| divcheck_clk_l | 150.01 | 247.83 | 2.631 | PASS |
| divcheck_clk_r | 150.01 | 226.86 | 2.258 | PASS |
| jtck | 25.00 | 185.56 | 34.611 | PASS |
| rx_clk | 125.00 | 178.54 | 2.399 | PASS |
| sram_rd_clk | 120.00 | 264.41 | 4.551 | PASS |

Constrained clock nets without a register-to-register path of their own: divcheck_l (150 MHz), divcheck_r (150 MHz), eclk_l (300 MHz), eclk_l$eclk6_0 (300 MHz), eclk_pll_l (300 MHz), eclk_pll_r (300 MHz), eclk_r (300 MHz), eclk_r$eclk3_0 (300 MHz), epoch_a (10 MHz), epoch_b (10 MHz), epoch_c (10 MHz), eth_txc_clk (125 MHz), eth_txc_pll (125 MHz), ref_clk (10 MHz), rgmii_rxc (125 MHz), sram_rd_pll (120 MHz), u_plls.holdover_clk (10 MHz), u_plls.pll_ref_mux (10 MHz), xo_clk (25 MHz).

Hold: 0 hold/min-time violations reported. nextpnr prints hold paths only when they violate, so no worst hold slack per clock is available.

Global networks: 12 clocks routed on them, 12 promoted.

## Cross-clock paths

nextpnr reports these paths between clock domains and does not check them. Each must be a synchronizer, a handshake payload or a static signal.

| From | To | Max delay (ns) | Start cell | End cell |
|---|---|---:|---|---|
| <async> | posedge ctl_clk | 4.67 | `flash_miso$tr_io` | `u_flash.miso_q_TRELLIS_FF_Q` |
| <async> | posedge eth_clk | 2.89 | `mdio$tr_io` | `u_host.u_mgmt.u_mdio.u_mdio_sync.meta_TRELLIS_FF_Q` |
| <async> | posedge jtck | 8.25 | `u_jtag` | `u_jtag_bridge.request_toggle_TRELLIS_FF_Q` |
| posedge ctl_clk | <async> | 5.09 | `u_flash.sck_TRELLIS_FF_Q` | `u_flash_clock` |
| posedge ctl_clk | posedge dsp_clk | 2.31 | `u_bus.u_dsp_bridge.req_write_TRELLIS_FF_Q` | `u_bus.u_dsp_bridge.reg_write_TRELLIS_FF_Q` |
| posedge ctl_clk | posedge eth_clk | 2.99 | `u_host.u_engine.u_execute.exec_results_TRELLIS_FF_Q_2` | `u_host.u_engine.reply_length_TRELLIS_FF_Q_2` |
| posedge ctl_clk | posedge link_l_clk | 2.42 | `u_bus.u_link_l_bridge.req_addr_TRELLIS_FF_Q_13` | `u_bus.u_link_l_bridge.reg_addr_TRELLIS_FF_Q_13` |
| posedge ctl_clk | posedge link_r_clk | 2.35 | `u_bus.u_link_r_bridge.req_addr_TRELLIS_FF_Q_2` | `u_bus.u_link_r_bridge.reg_addr_TRELLIS_FF_Q_2` |
| posedge ctl_clk | posedge sram_core_clk | 1.65 | `u_bus.u_sram_bridge.req_addr_TRELLIS_FF_Q_10` | `u_bus.u_sram_bridge.reg_addr_TRELLIS_FF_Q_10` |
| posedge ctl_clk | posedge jtck | 1.55 | `u_jtag_bridge.rdata_ctl_TRELLIS_FF_Q_31` | `u_jtag_bridge.shift_TRELLIS_FF_Q_45` |
| posedge ctl_clk | posedge rx_clk | 1.13 | `u_host.u_regs.u_rx_snapshot.acknowledge_TRELLIS_FF_Q` | `u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta_TRELLIS_FF_Q` |
| posedge dsp_clk | <async> | 7.04 | `u_dsp.u_sequencer.state_TRELLIS_FF_Q_1` | `led[2]$tr_io` |
| posedge dsp_clk | posedge ctl_clk | 5.57 | `u_bus.u_dsp_bridge.ack_id_TRELLIS_FF_Q_1` | `u_bus.u_dsp_bridge.rdata_TRELLIS_FF_Q_30` |
| posedge dsp_clk | posedge eth_clk | 0.77 | `u_phase_dsp.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_phase_sync.meta_TRELLIS_FF_Q_1` |
| posedge dsp_clk | posedge link_l_clk | 2.78 | `u_side_l.u_ring.slots[2]_TRELLIS_FF_Q_127` | `u_side_l.u_ring.g_copy[0].tag_copy_TRELLIS_FF_Q_6` |
| posedge dsp_clk | posedge link_r_clk | 2.58 | `u_side_r.u_ring.slots[0]_TRELLIS_FF_Q_132` | `u_side_r.u_ring.g_copy[0].tag_copy_TRELLIS_FF_Q_2` |
| posedge dsp_clk | posedge sram_core_clk | 1.48 | `u_sram.g_cache[2].u_cache.u_fifo.reader_request_TRELLIS_FF_Q` | `u_sram.g_cache[2].u_cache.u_fifo.u_write_flags.meta_TRELLIS_FF_Q_1` |
| posedge eth_clk | <async> | 5.30 | `u_monitor.ref_good_TRELLIS_FF_Q` | `led[0]$tr_io` |
| posedge eth_clk | posedge ctl_clk | 2.09 | `u_host.u_regs.mdio_result_TRELLIS_FF_Q_13` | `u_host.u_regs.mdio_data_TRELLIS_FF_Q_14` |
| posedge eth_clk | posedge dsp_clk | 1.21 | `u_monitor.loss_TRELLIS_FF_Q` | `u_loss_sync.meta_TRELLIS_FF_Q` |
| posedge eth_clk | posedge rx_clk | 1.57 | `u_host.u_mgmt.own_mac_TRELLIS_FF_Q_24` | `u_host.u_mac_rx.station_TRELLIS_FF_Q_23` |
| posedge link_l_clk | <async> | 1.28 | `u_link_clocking_l.align_word_TRELLIS_FF_Q` | `u_link_clocking_l.u_clkdiv` |
| posedge link_l_clk | posedge ctl_clk | 6.89 | `u_bus.u_link_l_bridge.ack_id_TRELLIS_FF_Q_2` | `u_bus.u_link_l_bridge.rdata_TRELLIS_FF_Q_6` |
| posedge link_l_clk | posedge eth_clk | 1.80 | `u_phase_link_l.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_phase_sync.meta_TRELLIS_FF_Q_2` |
| posedge link_r_clk | <async> | 1.35 | `u_link_clocking_r.align_word_TRELLIS_FF_Q` | `u_link_clocking_r.u_clkdiv` |
| posedge link_r_clk | posedge ctl_clk | 6.26 | `u_bus.u_link_r_bridge.ack_id_TRELLIS_FF_Q_3` | `u_bus.u_link_r_bridge.rdata_TRELLIS_FF_Q_21` |
| posedge link_r_clk | posedge eth_clk | 2.77 | `u_phase_link_r.phase_valid_TRELLIS_FF_Q` | `u_monitor.u_phase_sync.meta_TRELLIS_FF_Q` |
| posedge sram_core_clk | <async> | 5.02 | `u_sram.u_io.drive_TRELLIS_FF_Q` | `sram_dq[33]$tr_io` |
| posedge sram_core_clk | posedge ctl_clk | 5.04 | `u_bus.u_sram_bridge.ack_id_TRELLIS_FF_Q_2` | `u_bus.u_sram_bridge.stalled_TRELLIS_FF_Q` |
| posedge sram_core_clk | posedge dsp_clk | 2.12 | `u_sram.ready_TRELLIS_FF_Q` | `u_sram.u_ready.meta_TRELLIS_FF_Q` |
| posedge divcheck_clk_l | <async> | 1.47 | `u_link_clocking_l.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_l.u_eclksync` |
| posedge divcheck_clk_l | posedge link_l_clk | 0.76 | `u_link_clocking_l.stopped_TRELLIS_FF_Q` | `u_link_clocking_l.u_link_reset.chain_TRELLIS_FF_Q` |
| posedge divcheck_clk_r | <async> | 1.31 | `u_link_clocking_r.eclk_stop_TRELLIS_FF_Q` | `u_link_clocking_r.u_eclksync` |
| posedge divcheck_clk_r | posedge link_r_clk | 0.92 | `u_link_clocking_r.stopped_TRELLIS_FF_Q` | `u_link_clocking_r.u_link_reset.chain_TRELLIS_FF_Q` |
| posedge jtck | <async> | 3.90 | `jtdo1_TRELLIS_FF_Q` | `u_jtag` |
| posedge jtck | posedge ctl_clk | 1.37 | `u_jtag_bridge.request_toggle_TRELLIS_FF_Q` | `u_jtag_bridge.u_request_sync.meta_TRELLIS_FF_Q` |
| posedge rx_clk | posedge ctl_clk | 1.33 | `u_host.u_regs.u_rx_snapshot.hold_TRELLIS_FF_Q_37` | `u_host.u_regs.u_rx_snapshot.dst_data_TRELLIS_FF_Q_37` |
| posedge rx_clk | posedge eth_clk | 0.96 | `u_host.u_mac_rx.u_fifo.publish_gray_TRELLIS_FF_Q_9` | `u_host.u_mac_rx.u_fifo.u_publish_pointer.meta_TRELLIS_FF_Q_10` |
| negedge sram_rd_clk | posedge sram_core_clk | 1.37 | `u_sram.u_io.retimed_TRELLIS_FF_Q_21` | `u_sram.u_io.read_data_TRELLIS_FF_Q_22` |
| posedge sram_rd_clk | negedge sram_rd_clk | 1.89 | `sram_dq[3]$tr_io$IOL` | `u_sram.u_io.retimed_TRELLIS_FF_Q_2` |

## Clock resources

- edge clock `eclk_l` promoted to bank 6 ECLK0
- edge clock `eclk_r` promoted to bank 3 ECLK0

## Clock crossings

Every bounded crossing is within its bound, see [crossings.md](crossings.md).

## Reference and trigger pins

Routed arcs from `route_delays.tsv`. Pin to CLKI adds the LVDS input buffer (0.437 ns) and the holdover LUT (0.153 to 0.180 ns) of the Trellis database. A PLL output edge comes the feedback delay earlier than the reference at its CLKI.

| PLL | Pin buffer to LUT | LUT to CLKI | Pin to CLKI | Epoch to CLKFB | Output edge after the reference edge at the pin |
|---|---:|---:|---:|---:|---:|
| A | 0.381 | 0.788 | 1.759 to 1.786 | 0.766 | 0.993 to 1.020 |
| B | 0.381 | 4.346 | 5.317 to 5.344 | 0.699 | 4.618 to 4.645 |
| C | 0.381 | 8.873 | 9.844 to 9.871 | 0.651 | 9.193 to 9.220 |

dsp reaches the trigger registers 1.143 to 1.170 ns after the reference edge at the pin (`D`, PLL A output edge and 0.150 ns to its global buffer), in nextpnr's model.

The specification states `D` = 1.160 ± 0.020 ns, so the synchronous setup window at the trigger pins runs from 2.320 ns before to 26.840 ns after the reference edge that starts a sample. This run's `D` is inside that tolerance.

| Trigger | Capture cell | Type | Pad to cell (ns) |
|---|---|---|---:|
| `trigger[0]` | `trigger[0]$tr_io$IOL` | SIOLOGIC | 0.050 |
| `trigger[1]` | `trigger[1]$tr_io$IOL` | SIOLOGIC | 0.050 |
| `trigger[2]` | `trigger[2]$tr_io$IOL` | SIOLOGIC | 0.050 |
| `trigger[3]` | `trigger[3]$tr_io$IOL` | SIOLOGIC | 0.050 |

## Bound reference routes

Routed wires and pips of the legs that `flow/reference_route.py` binds, against `flow/reference_route.tsv`.

| Leg | Net | Wires in the table | Routed wires | Equal |
|---|---|---:|---:|---|
| feedback_a | `epoch_a` | 11 | 11 | yes |
| feedback_b | `epoch_b` | 13 | 13 | yes |
| feedback_c | `epoch_c` | 13 | 13 | yes |
| reference | `ref_clk$TRELLIS_IO_IN` | 10 | 10 | yes |
| switch | `u_plls.pll_ref_mux` | 76 | 76 | yes |

## Image identity

    usercode_check: PASS, USERCODE 0x1f9b53bd = netlist BUILD_ID LUTs = manifest build_id, release 1.5.1, seed 2, 2180387 bytes

The bitstream's manifest is kept beside this file as [amber.manifest.json](amber.manifest.json).

## Flash images

Generator and image check: ok.

    flash_image: ecpmulti --flashsize 128 --input build/release/pnr-seeds/flow/pnr/seed-2/amber.bit --address 0x800000 --input build/release/pnr-seeds/flow/pnr/seed-2/amber.bit --golden build/release/pnr-seeds/flow/pnr/seed-2/amber.bit --goldenaddr 0x400000 --output build/release/pnr-seeds/flow/pnr/seed-2/ecpmulti.bin
    flash_image: build/release/pnr-seeds/flow/pnr/seed-2/amber.flash.bin 16777216 bytes, amber.slot.bin 2180639 bytes
    flash_image: PASS, factory image build/release/pnr-seeds/flow/pnr/seed-2/amber.flash.bin: 16777216 bytes, primary preamble 0x00011D end 0x21461F BOOTADDR 0x000000, fallback preamble 0x40011D end 0x61461F BOOTADDR 0x000000, jump to 0x400000, USERCODE 0x1F9B53BD
    flash_image: PASS, slot image build/release/pnr-seeds/flow/pnr/seed-2/amber.slot.bin: 2180639 bytes, 8519 pages, preamble at 0x00011D (page 1), end 0x21461F, USERCODE 0x1F9B53BD, control0 0x40100000, BOOTADDR 0x000000

## Routed nets

Nets with loads and no routed wire: 0.

## Clock trees in the bitstream

`flow/clock_trace.py` follows every clock pin of the routed netlist up through the arcs of `amber.bit` to its source, which must be the netlist's.

| Clock | Traced loads | Failed | Source |
|---|---:|---:|---|
| ctl_clk | 2502 | 0 | DCCA X67/Y0/TDCC2.CLKO < EHXPLLL X125/Y4/EHXPLL_UR.CLKOS2 |
| divcheck_clk_l | 17 | 0 | DCCA X3/Y46/LDCC5.CLKO < EHXPLLL X2/Y94/EHXPLL_LL.CLKOS2 |
| divcheck_clk_r | 17 | 0 | DCCA X123/Y46/RDCC0.CLKO < EHXPLLL X124/Y94/EHXPLL_LR.CLKOS2 |
| dsp_clk | 35223 | 0 | DCCA X67/Y0/TDCC0.CLKO < EHXPLLL X1/Y4/EHXPLL_UL.CLKOP |
| eclk_l | 10 | 0 | TRELLIS_ECLKBUF X0/Y47/ECLKBUF0.ECLKO < ECLKSYNCB X0/Y47/ECLKSYNC0_BK6.ECLKO < EHXPLLL X2/Y94/EHXPLL_LL.CLKOP |
| eclk_r | 10 | 0 | TRELLIS_ECLKBUF X126/Y47/ECLKBUF0.ECLKO < ECLKSYNCB X126/Y47/ECLKSYNC0_BK3.ECLKO < EHXPLLL X124/Y94/EHXPLL_LR.CLKOP |
| eth_clk | 3850 | 0 | DCCA X67/Y0/TDCC9.CLKO < EHXPLLL X125/Y4/EHXPLL_UR.CLKOP |
| eth_txc_clk | 1 | 0 | DCCA X67/Y0/TDCC5.CLKO < EHXPLLL X125/Y4/EHXPLL_UR.CLKOS |
| jtck | 113 | 0 | DCCA X3/Y46/LDCC0.CLKO < JTAGG X4/Y94/JTAGG.JTCK |
| link_l_clk | 711 | 0 | DCCA X3/Y46/LDCC4.CLKO < CLKDIVF X0/Y46/CLKDIV0.CDIVX < TRELLIS_ECLKBUF X0/Y47/ECLKBUF0.ECLKO < ECLKSYNCB X0/Y47/ECLKSYNC0_BK6.ECLKO < EHXPLLL X2/Y94/EHXPLL_LL.CLKOP |
| link_r_clk | 711 | 0 | DCCA X123/Y46/RDCC4.CLKO < CLKDIVF X126/Y46/CLKDIV0.CDIVX < TRELLIS_ECLKBUF X126/Y47/ECLKBUF0.ECLKO < ECLKSYNCB X126/Y47/ECLKSYNC0_BK3.ECLKO < EHXPLLL X124/Y94/EHXPLL_LR.CLKOP |
| rx_clk | 572 | 0 | DCCA X67/Y0/TDCC1.CLKO < PIO X71/Y0/PIOA.O |
| sram_core_clk | 4417 | 0 | DCCA X67/Y0/TDCC3.CLKO < EHXPLLL X1/Y4/EHXPLL_UL.CLKOS |
| sram_rd_clk | 72 | 0 | DCCA X67/Y0/TDCC6.CLKO < EHXPLLL X1/Y4/EHXPLL_UL.CLKOS2 |

Result: PASS, 48226 loads of 14 clocks traced.

## Placement

![placement](placement.png)

One block per tile, row 0 of the device at the top. A logic tile takes the colour of the top-level instance with most cells in it.

| Colour | Cells |
|---|---|
| blue | `u_dsp` |
| orange | `u_sram` |
| green | `u_host` |
| red | `u_side_r` |
| purple | `u_side_l` |
| cyan | `u_bus` |
| olive | `u_flash` |
| pink | `u_monitor` |
| light brown | `u_jtag_bridge` |
| navy | `u_ctl_regs` |
| pale lilac | other or unnamed logic |
| grey | I/O |
| dark brown | block RAM |
| black | multiplier |
| magenta | clock |

## Result

PASS: every clock meets its constraint, the bitstream packs with its USERCODE equal to the netlist's BUILD_ID and the manifest, every clock pin of the bitstream is traced to its source, the factory and slot images pass the image check, no hold violation reported, and every bounded clock crossing is within its bound.
