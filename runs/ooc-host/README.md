# Host port blocks out of context

Each block of the host port was synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <block>.json \
      --out-of-context --freq 166 --placer <placer> --seed 1

against 166 MHz, a third above eth and rgmii_rx (125 MHz), and 67 MHz for
ctl. The RTL is that of commits be4992d and 3540c08; the later changes to
these files (conditional operators rewritten for Icarus, the transmit data
register reset) leave the logic as it was. Logs were not kept.

| Block | Clock | Fmax (MHz) | Placer | Cells |
|---|---|---:|---|---|
| `mac_rx` | rgmii_rx | 196.0 | heap | 289 LUT4, 59 CCU2C, 382 FF, 3 DPR16X4, 2 DP16KD |
| `mac_rx` | eth | 174.4 | heap | |
| `mac_tx` | eth | 260.8 | static | 141 LUT4, 6 CCU2C, 83 FF |
| `net_rx` | eth | 176.8 | static | 472 LUT4, 113 CCU2C, 665 FF, 1 DP16KD |
| `net_tx` | eth | 208.0 | static | 858 LUT4, 76 CCU2C, 661 FF |
| `proto_engine` | eth | 178.3 | heap | 622 LUT4, 54 CCU2C, 826 FF, 24 DPR16X4, 4 DP16KD |
| `proto_engine` | ctl | 161.4 | heap | |
| `host_mgmt` | eth | 194.7 | static | 367 LUT4, 43 CCU2C, 528 FF |
| `host_regs` | ctl | 204.0 | static | 603 LUT4, 228 CCU2C, 1675 FF |
| `host_regs` | eth, rgmii_rx | 268.1, 306.5 | static | |

Every block meets its target. The static placer did not finish for
`mac_rx` (25 minutes, and 15 with a time limit) or for `proto_engine` (20
minutes): it could not place their block RAMs on separate sites of the small
out-of-context region, so those two were placed with the heap placer. The
first runs fell short and were fixed at their causes before these figures:

| Block | First run (MHz) | Cause | Fix |
|---|---:|---|---|
| `mac_rx`, eth | below 166 | block RAM output into its first flop, 4.26 ns | the FIFO split into two banks, each with its own output flop |
| `net_rx` | 158.2 | byte compares and classification in one cycle | compares a byte ahead, classification a cycle early, one shared checksum adder |
| `net_tx` | 157.2 | header byte select | a two-step select |
| `proto_engine`, eth | 147.5 | head multiplexer and sequence subtraction | check over three cycles, length check at the request's end |
| `host_mgmt` | 166.8 | EEPROM quarter-count compare | the compare and the MDC one registered |

The whole host port synthesized alone (all of `rtl/host` but the JTAG
bridge) takes 3294 LUT4, 579 CCU2C, 27 DPR16X4, 4754 flip-flops and 7 DP16KD
(yosys `stat` on commit 68136ca).
