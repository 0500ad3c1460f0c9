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

## Reset copy, registered commit and registered decodes

The full run of commit ebc326c (`runs/pnr-history/09-release-host-port/`) missed rgmii_rx on every seed
on one path, from the top-level `rx_rst` flop through the verdict logic of
`mac_rx` (8 LUT levels, 6.42 ns of routing) into the enable of the FIFO's
write pointer, and eth on seed 2 from `period_ok` of the reference monitor
into the enable of `relock_count` (covered in `runs/ooc-link/`), with the
`net_rx` path from `offset` through the header decode into the enable of
`arp_match` as the eth limit of seed 1 (8 LUT levels). The changes:

- `mac_rx`: `rx_rst` now resets only the frame state machine, `in_data`
  and the enable synchronizer, straight into their reset inputs, and one
  local flop `rst` (kept), which resets the verdict and the events and
  drives a second kept flop `wr_rst`, the FIFO's reset. The commit and the
  rewind are flops set from the verdict and act a cycle after it, and
  `in_data`, a flop equal to `state == S_DATA`, keeps the state decode out
  of the write enable.
- `net_rx`: the header positions are a one-hot shift register, one flop per
  offset up to 41, and the byte ranges and the expected ARP or own IP byte
  are registered a byte ahead, so the field enables no longer decode
  `offset`.

Figures with the RTL of commit 63cc00a, before and with the changes of this
record, same commands as above (heap placer for `mac_rx`, static for
`net_rx`, `--seed 1`; `mac_rx` also with `--seed 2`). LUT levels are LUT4
and CCU2C cells between flops in the yosys netlist of the block, counted
with a script over its JSON.

| Block | Clock | Before (MHz) | After (MHz) | Path | LUT levels before | after |
|---|---|---:|---:|---|---:|---:|
| `mac_rx` | rgmii_rx | 209.5 (seed 2: 211.9) | 205.0 (seed 2: 216.6) | `rx_rst` into the write pointer enable | 2 (9 in the whole design) | none: `rx_rst` feeds only reset inputs and the `rst` flop |
| | | | | verdict flags into the write pointer enable | 4 (8 to 9 in the whole design) | commit and rewind are flops, 1 |
| | | | | any flop into the write pointer enable | 4 | 3 |
| `mac_rx` | eth | 172.6 (seed 2: 172.0) | 172.2 (seed 2: 167.1) | unchanged: block RAM output into its flop, 4.26 ns plus 1.5 to 1.8 ns of routing | 0 | 0 |
| `net_rx` | eth | 176.1 | 182.3 | `offset` into the enable of `arp_match` and `destination_match` | 7 | 4, from the data byte and `expected_byte` |

`mac_rx` now takes 298 LUT4, 59 CCU2C, 435 FF, 3 DPR16X4 and 2 DP16KD (286,
59, 430 before in the same run), `net_rx` 483 LUT4, 98 CCU2C, 719 FF and 1
DP16KD (469, 118, 665 before). Out of context the rgmii_rx limit of
`mac_rx` before and after is the room compare of the FIFO (write pointer
minus read pointer through a carry chain into `wr_room`, 2.0 to 2.2 ns of
logic), and that of `net_rx` after is the echo length check in FOLD
(`total_length` into `echo_possible`). The eth figure of `mac_rx` moves by
placement alone: its limit is the same unchanged block RAM path in all four
runs, and a first run of an intermediate version on seed 1 reached only
165.7 MHz on it, with 1.77 ns of routing.

In the whole design (`make synth`, yosys netlist of the changed RTL, against
the netlist of the ebc326c run in the same way) `rx_rst` now feeds only
reset inputs in `mac_rx` and the `rst` flop (9 LUT levels into the write
pointer enable before), the write pointer enable is at most 3 levels from
flops and the commit pointer enable 1, `arp_match` and
`destination_match` 4 (8 before), and `relock_count` of the monitor 3 (6
before). The design then takes 24,300 LUT4, 4686 CCU2C and 40,400 FF
(24,293, 4682 and 40,338 before). The full place and route has not been
rerun.

Behaviour: a frame's event still comes two cycles after RX_DV falls and
comes with its commit or rewind, which is a cycle later than before; the
FIFO's reset lags `rst` by the same cycle, so a reset that arrives between
an event and its commit cannot cut the frame from the FIFO. A frame that
ended in the last cycle before the reset is now committed and counted
rather than dropped without an event. An intermediate version that also put
the state machine on the local copy failed `host_reset_rgmii_rx` (the
request at the pins in the first cycle after the reset was not answered),
which is why the state machine keeps `rx_rst`.

## Segment blocks in the protocol engine

The engine now executes segment blocks (request kind 3), writing their
entries into the command FIFO's arbiter without the register bus. We timed
`proto_engine` with the new flow file, on the RTL of commit 93d5476 (before)
and of this change (after), seeds 1 and 2 side by side, heap placer:

    make -f flow/ooc/host.mk ooc-host OOC_HOST_SEED=1
    make -f flow/ooc/host.mk ooc-host OOC_HOST_SEED=2

The flow sets eth to 166 MHz and ctl to 67 MHz with `ctx.addClock` before
packing, as the SRAM flow does, instead of the small LPF of the first runs.
Without `--timing-allow-fail` a missed clock fails the target.

| Clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---:|---:|---:|---:|
| eth | 166.7 | 179.2 | 178.9 | 176.9 |
| ctl | 159.6 | 163.5 | 162.2 | 166.7 |

The first version of the blocks failed eth on seed 2 (162.89 MHz, then
160.21 MHz after a first fix) and lost up to 20 MHz on ctl:

    ERROR: Max frequency for clock 'eth_clk': 160.21 MHz (FAIL at 166.00 MHz)
    clk-to-q  4.26  4.26 Source g_rx_buffer[1].u_buffer.mem.0.0.DOB13
    ...
    setup     0.00  7.14 Source u_execute.direct_data_TRELLIS_FF_Q_31.DI

| Path | Cause | Fix |
|---|---|---|
| fill state through `request_free` into the expected length and `rx_state` (eth) | the block's length arithmetic sat per buffer behind the fill enables, and `fill_free` gated every capture | one `fill_expected` register for the request being written; the request pulses are no longer gated by `fill_free`, because net_rx writes only into a buffer it saw free |
| receive buffer output through the buffer select and a queue select (ctl, 140.0 MHz) | two LUTs after the 4.26 ns block RAM output | the block RAM's own output register holds a word until the port takes it, so no queue; both receive buffers share one 1024 x 32 memory, so no select either |
| block count compare into the read enable (ctl, 145.6 MHz) | the end of the block was a compare in front of `rx_read` | a flop, set with the last word |

The engine takes 683 LUT4, 75 CCU2C, 866 FF, 24 TRELLIS_DPR16X4 and 4
DP16KD (638, 54, 826, 24 and 4 before). The limits after the change are
existing paths: on eth the judgement's first step (5.58 and 5.65 ns, about
4.1 ns of it routing), on ctl the fetch start into the receive buffer's read
enable (seed 1, 6.11 ns) and the receive buffer output straight into the
data register (seed 2, 4.26 ns clock to output and 1.74 ns routing). The
whole host port was not timed out of context, and the record's other blocks
were not rerun, because their RTL did not change.

## Management with the RGMII delay set-up

`host_mgmt` gained five set-up steps (page select, read, write and read-back
of the PHY's delay register, page restore), the mismatch flag and its event.
It was run out of context as above, synthesized with `read_slang` of
`amber_pkg`, `sync_bit`, `mgmt_mdio`, `mgmt_eeprom` and `host_mgmt` and
placed with the static placer against 166 MHz on seeds 1 and 2, once from
the RTL before the change and once after. The first run reproduces the
figure of the table above.

| `host_mgmt`, eth | Seed 1 (MHz) | Seed 2 (MHz) | Cells |
|---|---:|---:|---|
| before | 194.70 | 206.87 | 367 LUT4, 43 CCU2C, 528 FF |
| after | 214.78 | 212.09 | 393 LUT4, 43 CCU2C, 536 FF |

The limit after the change on seed 1 runs from the step register through
five LUT levels of the poll decision into the link poll timer (1.29 ns of
logic, 3.36 ns of routing). The gain is placement, since the path does not
pass the new logic. `host_regs`, which now counts 20 eth events and carries
a 464-bit snapshot, was not rerun. The input delays added to `rgmii_io`
sit in the I/O cells between pad and IDDRX1F and leave every fabric path
and the RXC clocking as they were, so the other host port blocks were not
rerun either.

## Protocol engine and management on the release 1.2 RTL

We reran `proto_engine` and `host_mgmt` on the RTL of commit 2254924 with
the flow of commit 7d4b613, which runs `host_mgmt` through
`flow/ooc/host.mk` (it was run by hand before: its clock port `clk` at
166 MHz, static placer as in its earlier runs) and gives nextpnr one thread.
The four runs went side by side, each in its own folder under
`build/ooc-host/`:

    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=proto_engine OOC_HOST_SEED=1
    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=proto_engine OOC_HOST_SEED=2
    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=host_mgmt OOC_HOST_SEED=1
    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=host_mgmt OOC_HOST_SEED=2

To separate the RTL from the flow, the same commands ran on exported copies
of the earlier RTL: commit a1aee0e for `proto_engine` (the previous record)
and commit 51d8e78 for `host_mgmt` (just before the kept PHY page). Both
reproduce the earlier figures to the last digit, so one thread and the
makefile change nothing. Each run takes 6 to 11 s.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Earlier RTL, seed 1 | seed 2 |
|---|---|---:|---:|---:|---:|---:|
| `proto_engine` | eth | 166 | 179.15 | 176.93 | 179.15 | 176.93 |
| `proto_engine` | ctl | 67 | 163.53 | 166.72 | 163.53 | 166.72 |
| `host_mgmt` | eth | 166 | 208.51 | 212.81 | 214.78 | 212.09 |

Every clock meets its target on both seeds, without `--timing-allow-fail`.

    Info: Max frequency for clock 'ctl_clk': 163.53 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'eth_clk': 179.15 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'clk': 208.51 MHz (PASS at 166.00 MHz)

The read-only rule (commit 069b0e3) lives in `reg_bus` and `frame_unit`,
outside the protocol engine, and no file of the engine has changed since the
previous record. It keeps 683 LUT4, 75 CCU2C, 866 FF, 24 TRELLIS_DPR16X4 and
4 DP16KD, and its limits are the paths named above: on eth the judgement's
first step (5.58 and 5.65 ns, 4.11 and 4.18 ns of it routing), on ctl the
execute stage's count into the receive buffer's read enable (seed 1,
6.11 ns) and the receive buffer
output into the data register (seed 2, 4.26 ns clock to output and 1.74 ns
routing).

The kept PHY page (commit 740762a, with the steps chosen by `if` in commit
ecfc5e7) adds the kept page register and two poll steps to `host_mgmt`,
which now takes 421 LUT4, 43 CCU2C and 554 FF (393, 43 and 536 before). On
both seeds the limit is now the MDIO turnaround compare in `mgmt_mdio`, from
`bit_index` through the carry chain of `bit_index + 1 >= TURNAROUND` into
`mdio_oe`:

    Info:   clk-to-q  0.40  0.40 Source u_mdio.bit_index_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  4.80 Source u_mdio.mdio_oe_TRELLIS_FF_Q.DI
    Info: 2.12 ns logic, 2.67 ns routing

`mgmt_mdio` has not changed since the first host port runs, so the loss of
6.3 MHz on seed 1 is placement. Seed 2 gains 0.7 MHz, and its limit is the
same path (4.70 ns, 2.52 ns of it routing). Before the change the seed 1
limit was the step register into the link poll timer.

`host_regs` (one more counted eth event since its run above), the MAC and
network blocks and the whole host port were not rerun.

## Whole host port, release 1.3

The receive MAC of release 1.3 gives the frame FIFO's write enable its own
kept copy of `writing` (commit 7e74d26). We ran the whole host port out of
context for the first time (`make -f flow/ooc/host.mk ooc-host
OOC_HOST_TOP=host_port OOC_HOST_SEED=1`, heap placer, eth and rgmii_rx at
166 MHz, ctl at 67 MHz): 3,450 LUT4, 4,979 flip-flops and 7 DP16KD.

| Clock | Target (MHz) | Fmax (MHz) |
|---|---:|---:|
| rgmii_rx | 166 | 188.89 |
| ctl | 67 | 177.71 |
| eth | 166 | 143.51 (FAIL) |

rgmii_rx keeps its third. eth does not: its worst path runs from the
frame-ready flag of the receive FIFO through the payload decode of
`net_rx` into `word_count` (7 LUT levels, 1.48 ns of logic and 5.49 ns of
routing), a path between blocks that the block runs above could not see.
In the full design eth passes at 125 MHz on every seed of the release run,
with less than the third this record asks of a unit, and the miss is
listed in the README's known issues. Only seed 1 was run.

## Whole host port at 166 MHz, release 1.4

We ran the whole host port out of context on seeds 1 and 2 side by side,
eth and rgmii_rx at 166 MHz and ctl at 67 MHz, with the flow file as in the
previous section (heap placer, one thread, no `--timing-allow-fail`):

    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=host_port OOC_HOST_SEED=1
    make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=host_port OOC_HOST_SEED=2

The first pair ran on commit 08f2f74 and the last on the committed RTL of
this change. Each run takes one to three minutes. Seed 1 before the change
reproduces the figures of release 1.3 for eth and rgmii_rx to the last
digit. Its ctl figure is 181.29 MHz, where the release 1.3 run gave
177.71 MHz.

| Clock | Target (MHz) | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after |
|---|---:|---:|---:|---:|---:|
| eth | 166 | 143.51 (FAIL) | 155.93 (FAIL) | 177.78 | 182.95 |
| rgmii_rx | 166 | 188.89 | 193.99 | 190.84 | 190.08 |
| ctl | 67 | 181.29 | 179.60 | 180.96 | 185.80 |

Both seeds now meet every clock, and the flow exits with status 0:

    fmax eth_clk 177.8 MHz (target 166.0)
    fmax ctl_clk 181.0 MHz (target 67.0)
    fmax rx_clk 190.8 MHz (target 166.0)

The limits before, on eth:

    ERROR: Max frequency for clock 'eth_clk': 143.51 MHz (FAIL at 166.00 MHz)
    clk-to-q  0.40  0.40 Source rx_frame_ready_TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.97 Source u_net_rx.word_count_TRELLIS_FF_Q_5.DI
    1.48 ns logic, 5.49 ns routing

    ERROR: Max frequency for clock 'eth_clk': 155.93 MHz (FAIL at 166.00 MHz)
    clk-to-q  0.40  0.40 Source u_engine.job_valid_TRELLIS_FF_Q.Q
    ...
    setup     0.29  6.41 Source u_engine.rec_session[0]_TRELLIS_FF_Q_16.LSR
    1.58 ns logic, 4.83 ns routing

and after:

| Clock | Seed | Path | Delay (ns) | Logic / routing (ns) |
|---|---:|---|---:|---|
| eth | 1 | head of the receive buffers through the session compare into `pre_current` (the judgement's first step) | 5.62 | 1.29 / 4.33 |
| eth | 2 | `arp_valid` of `net_rx` through the job choice of `net_tx` into its state | 5.47 | 1.48 / 3.99 |
| rgmii_rx | 1, 2 | `writing` of `mac_rx` through the write decision and the address filter into the reset input of its FIFO copy `writing_fifo` | 5.24, 5.26 | 1.76 / 3.48, 3.50 |
| ctl | 1 | execute's `read_phase` into `segments_left` | 5.53 | 1.48 / 4.05 |
| ctl | 2 | execute's request synchronizer into `result_addr` | 5.38 | 1.76 / 3.62 |

### Causes and fixes

Each fix below moved the limit to the next path, so we ran both seeds again
after each one. Nine pairs were run in all (a tenth was stopped when its RTL
was superseded). Every path that missed was on eth. The figures are eth in
MHz, and every run not marked met rgmii_rx and ctl.

| Run | Change | Seed 1 | Seed 2 | Limit of the run |
|---|---|---:|---:|---|
| 0 | none (commit 08f2f74) | 143.51 | 155.93 | frame-ready flag into `word_count` (seed 1), freed buffer into the clear of `rec_session` (seed 2) |
| 1 | `net_rx` payload stage, delayed record clear | 156.13 | 156.40 | `host_mgmt` link timer into `frame_start` (seed 1, 6.41 ns), `request_waddr` into the reset input of `rec_seq` (seed 2, 6.39 ns) |
| 2 | timer end on a sign bit, record clear placed last | 166.11 | 169.23 | FOLD length arithmetic into `echo_possible` (seed 1, 6.02 ns), `net_tx` byte select into its FIFO (seed 2, 5.91 ns) |
| 3 | FOLD length arithmetic from flops | 160.41 | 158.55 | FIFO block RAM output into `stage_high` (seed 1, 4.26 ns clock to output and 1.97 ns routing), `net_tx` byte select (seed 2, 6.31 ns) |
| 4 | FIFO output register, one-hot byte select | 164.47 | 166.86 | `request_wdata` through the reserved-bit checks into `rec_reserved` (seed 1, 6.08 ns) |
| 5 | header capture a cycle behind, `session_zero` | 167.28 | 165.86 | job choice of `net_tx` into `destination_mac` (seed 2, 6.03 ns) |
| 6 | job fields loaded in IDLE | 173.10 | 154.99 | EEPROM tick through the symbol end into the enable of `record` (seed 2, 1.29 ns logic and 5.16 ns routing) |
| 7 | symbol end registered | 166.75 | 167.42 | reply buffer output through its select into `buffer_word` (seed 1, 6.00 ns), echo buffer output through yosys's collision bypass into `echo_byte` (seed 2, 5.97 ns) |
| 8 | one reply memory, echo buffer without collision logic | 177.78 | 182.95 | the paths of the table above |

Run 5 kept `session_zero` only on its own transitions. The protocol bench
sets the session from outside for one of its cases, so `session_zero` is now
recomputed from the session in every cycle in which the session holds, which
runs 6 to 8 include.

| Block | Path | Cause | Fix |
|---|---|---|---|
| `net_rx` | frame-ready flag through the payload decode into `word_count` | the handshake, `request_free` and the word assembly in one cycle, six LUTs on the path | payload bytes go into flops (`payload_valid`, `payload_data`, `payload_lane`, `payload_end`), and words are packed a cycle later |
| `net_rx` | `total_length` into `echo_possible` and `udp_length_ok` | subtract and compare in FOLD | `length_short`, `echo_fits` and `ip_payload_length` are flops updated every cycle and read in FOLD |
| `proto_engine` | judgement and job register through `free_head` into the clear of every record flop | the clear of the freed record in the same cycle as the decision | the record is cleared a cycle later (`release_valid`), after the capture, so the write address stays out of the reset inputs |
| `proto_engine` | `request_wdata` and `request_waddr` into `rec_reserved`, `rec_request`, `rec_seq` | address decode, 32-bit compares and the field select in one cycle | the word's position and compares go into flops as it is written, and the record takes them a cycle later |
| `proto_engine` | `session` into `start_session` and the compare enables | 32-bit zero compare in front of the check | `session_zero`, a flop equal to `session == 0` |
| `proto_engine` | reply buffer output into `net_tx` | a two-way select after the 4.26 ns block RAM output | both reply buffers in one 1024 x 32 memory, the buffer in the top address bit |
| `mac_frame_fifo` | block RAM output into the stage flops | 4.26 ns clock to output | two instantiated DP16KD with the output register (0.72 ns), which replaces the stage flops |
| `net_tx` | byte source into the output FIFO | ten sources through a chain of multiplexers | the source is registered one-hot and the byte is an AND-OR |
| `net_tx` | job choice into the 256 job field flops | the choice drove every field's enable and select | the fields load in every IDLE cycle from the preferred source, so the last load is the job taken |
| `net_rx` | echo buffer output into `echo_byte` | yosys emulates read-before-write across the ports with a bypass multiplexer | `no_rw_check` on the echo memory, since a read never meets a write there |
| `host_mgmt` | link timer into `frame_start` and the steps | 23-bit zero compare | the timer holds one less than the cycles left, and its sign bit is the end |
| `mgmt_eeprom` | quarter timing into the enables of `record`, `mac` and `ip` | `symbol_end` decoded from the tick | `symbol_end` registered in the cycle before the tick, whose inputs change only in tick cycles |

The host port now takes 3,513 LUT4, 608 CCU2C, 5,024 flip-flops, 27
DPR16X4 and 7 DP16KD (3,450, 593, 4,979, 27 and 7 before, yosys `stat` of
the same runs).

### Behaviour

Only one change moves a signal between the blocks: `net_rx` writes each
request word a cycle later, in the cycle after its fourth byte or the last
payload byte, so the last word is written at least two cycles before
`request_done` or `request_abort`. The engine's header capture and the
clear of a freed record run a cycle later inside the engine, and check reads
the record only after `request_done`. A write that comes with
`request_abort` is not captured, and an abort in the cycle after a write
wins over its capture, as the abort did over the write before. Every other
change keeps each flop's value in every cycle. The FIFO's output registers
take over from the stage flops cycle for cycle, the timer, the symbol end
and `session_zero` equal the compares they replace, the `net_tx` job
fields hold the taken job's values from the cycle after the choice as
before, and the echo buffer is never read and written at one address in the
same cycle, because `net_rx` writes it only when it was free at the start
of the frame.

### Tests and what was not run

`make lint`, `make sim-unit`, `make sim-host` and `make sim` (`TB_JOBS=4`)
ran on the committed RTL and passed: lint without a warning, 9 of 9 unit
benches (the MAC, network, protocol engine and management benches among
them), 35 of 35 host port cases and 52 of 52 cases. The unit benches of the
changed blocks also ran after each fix above, and two intermediate versions
failed them: the first `session_zero`, as described, and a `net_tx` that
copied the job fields in the first PREPARE cycle, which failed the network
bench because its engine model drops the reply fields at the clock edge
that ends the `reply_taken` cycle. The stopped run was of that version. `make synth` of the whole design passed (28,880
LUT4, 5,186 CCU2C, 46,416 flip-flops, 102 DP16KD), and the two FIFO block
RAMs appear in the host port netlist with `REGMODE_B` set to `OUTREG`.
The Icarus four-state run (`make sim-x`), which takes the FIFO through the
project's DP16KD model, passed:

    X PASS 2740 samples of every output from 60 us on

The host client session against the full design (`make client-rtl`) also
passed (`client-rtl: PASS in 114.6 s of wall time`), and `make mutation`
caught 16 of 16 planted faults, among them the three in `host_regs` and
`host_mgmt`, with the unmutated baseline passing.

The full place and route and the netlist simulation were not run. In context the near-critical paths out of the
block RAMs that `net_tx` reads on eth remain: the reply memory and the echo
buffer give their data 4.26 ns after the clock, and the one-cycle reads of
their interfaces leave only routing after them.

## Whole host port, release 1.5.1

Run 34 (the full design with the framer's stale-ring rule) missed eth at
121.91 MHz on the committed seed, on the path from `net_rx`'s header fold
through seven LUT levels into `outcome`. Commit 8a7816d registers the
frame's class flags and the header checksum check at the end of DRAIN, so
FOLD chooses among flops. The same two runs as above on that commit:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Release 1.4 RTL, seeds 1 and 2 |
|---|---:|---:|---:|---|
| eth | 166 | 181.2 | 182.8 | 177.78, 182.95 |
| rgmii_rx | 166 | 188.5 | 194.3 | 190.84, 190.08 |
| ctl | 67 | 185.6 | 177.0 | 180.96, 185.80 |

The worst eth paths are now the payload fold into `echo_valid` (seed 1,
5.52 ns, 1.48 ns logic and 4.05 ns routing) and the management step into
its timer (seed 2, 5.47 ns). Neither starts at the header fold. The port
takes 5,269 LUT4 and carry cells, 5,038 flip-flops and 7 block RAMs.
