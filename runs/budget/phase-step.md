Commit d8744bc, `make unit-budget` (yosys synth_ecp5 -nowidelut -noflatten, read_slang --keep-hierarchy).

LUT4 positions count a CCU2C as 2 and a TRELLIS_DPR16X4 as 6. The segment caches include their dual-clock FIFOs and pointer synchronizers, the tone engines their sin/cos tables.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| gate sequencer | 1 | 371 | 27 | 0 | 425 | 507 | 0 | 0 |
| triggers | 1 | 4 | 0 | 0 | 4 | 12 | 0 | 0 |
| segment players | 16 | 1024 | 400 | 0 | 1824 | 2816 | 0 | 0 |
| segment caches | 16 | 1216 | 144 | 0 | 1504 | 5264 | 16 | 0 |
| spline evaluators, phase accumulators and sin/cos | 16 | 13056 | 2320 | 0 | 17696 | 13312 | 32 | 48 |
| **sequencer and tone units** | | **15671** | **2891** | **0** | **21453** | **21911** | **48** | **48** |

Every other module, for the cells that a change adds outside the units:

| Module | | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| frame_unit | | 2783 | 200 | 0 | 3183 | 4264 | 2 | 0 |
| dsp_datapath | | 1350 | 0 | 16 | 1446 | 2410 | 0 | 0 |
| mixer | | 344 | 480 | 0 | 1304 | 3768 | 0 | 32 |
| conditioning | | 328 | 424 | 0 | 1176 | 2168 | 0 | 24 |
| prefetcher | | 916 | 68 | 16 | 1148 | 1047 | 0 | 0 |
| host_regs | | 623 | 236 | 0 | 1095 | 556 | 0 | 0 |
| net_tx | | 868 | 76 | 0 | 1020 | 663 | 0 | 0 |
| proto_engine | | 471 | 43 | 24 | 701 | 542 | 0 | 0 |
| net_rx | | 480 | 98 | 0 | 676 | 719 | 1 | 0 |
| sram_core | | 459 | 73 | 0 | 605 | 598 | 0 | 0 |
| async_fifo | | 153 | 24 | 63 | 579 | 668 | 2 | 0 |
| link_framer | | 504 | 32 | 0 | 568 | 712 | 0 | 0 |
| sample_ring | | 564 | 0 | 0 | 564 | 1138 | 0 | 0 |
| reg_bridge | | 488 | 24 | 0 | 536 | 792 | 0 | 0 |
| ref_monitor | | 146 | 85 | 0 | 316 | 158 | 0 | 0 |
| dsp_regs | | 228 | 35 | 0 | 298 | 147 | 0 | 0 |
| proto_execute | | 230 | 32 | 0 | 294 | 316 | 0 | 0 |
| reg_bus | | 281 | 6 | 0 | 293 | 110 | 0 | 0 |
| host_mgmt | | 193 | 26 | 0 | 245 | 223 | 0 | 0 |
| gate_tables | | 157 | 18 | 8 | 241 | 149 | 0 | 0 |
| mac_frame_fifo | | 131 | 46 | 3 | 241 | 153 | 2 | 0 |
| capture_buffer | | 204 | 6 | 0 | 216 | 311 | 32 | 0 |
| link_regs | | 124 | 32 | 0 | 188 | 158 | 0 | 0 |
| link_clocking | | 102 | 32 | 0 | 166 | 84 | 0 | 0 |
| mgmt_eeprom | | 140 | 9 | 0 | 158 | 229 | 0 | 0 |
| ctl_regs | | 140 | 4 | 0 | 148 | 66 | 0 | 0 |
| mac_rx | | 121 | 13 | 0 | 147 | 224 | 0 | 0 |
| sram_controller | | 141 | 0 | 0 | 141 | 304 | 0 | 0 |
| mgmt_mdio | | 92 | 8 | 0 | 108 | 98 | 0 | 0 |
| sample_phase_finder | | 59 | 24 | 0 | 107 | 68 | 0 | 0 |
| mac_tx | | 91 | 6 | 0 | 103 | 83 | 0 | 0 |
| post_arbiter | | 101 | 0 | 0 | 101 | 101 | 0 | 0 |
| table_ram | | 100 | 0 | 0 | 100 | 4 | 11 | 0 |
| mac_crc32 | | 98 | 0 | 0 | 98 | 0 | 0 | 0 |
| reset_sequencer | | 33 | 24 | 0 | 81 | 54 | 0 | 0 |
| jtag_bridge | | 66 | 0 | 0 | 66 | 201 | 0 | 0 |
| amber_top | | 66 | 0 | 0 | 66 | 8 | 0 | 0 |
| dsp_core | | 25 | 0 | 0 | 25 | 4 | 0 | 0 |
| command_fifo | | 6 | 3 | 0 | 12 | 2 | 0 | 0 |
| mgmt_snapshot | | 8 | 0 | 0 | 8 | 1156 | 0 | 0 |
| sram_subsystem | | 8 | 0 | 0 | 8 | 2 | 0 | 0 |
| handshake_sync | | 3 | 0 | 0 | 3 | 66 | 0 | 0 |
| sram_io | | 2 | 0 | 0 | 2 | 109 | 0 | 0 |
| pulse_sync | | 2 | 0 | 0 | 2 | 2 | 0 | 0 |
| host_port | | 1 | 0 | 0 | 1 | 1 | 0 | 0 |
| clock_plls | | 1 | 0 | 0 | 1 | 0 | 0 | 0 |
| sync_bit | | 0 | 0 | 0 | 0 | 288 | 0 | 0 |
| reset_sync | | 0 | 0 | 0 | 0 | 27 | 0 | 0 |
| **whole design** | | **29102** | **5078** | **130** | **40038** | **46862** | **102** | **104** |

Figures for the comparison:

```
units_lut4 21453
units_ff 21911
design_lut4 40038
design_ff 46862
design_dp16kd 102
design_mult 104
```

Against the baseline (every cell added anywhere in the design counts):

| Figure | Baseline units | Added | Limit (a tenth) | Within |
|---|---:|---:|---:|---|
| LUT4 positions | 20365 | 1400 | 2036 | yes |
| flip-flops | 21527 | 1472 | 2152 | yes |
| DP16KD | | 0 | reported | |
| MULT18X18D | | 0 | reported | |
