# sram_subsystem out of context

`sram_subsystem` synthesized alone (yosys `read_slang`, `synth_ecp5 -nowidelut`)
and placed and routed with nextpnr-ecp5 on the LFE5U-85F, CABGA756, grade 8,
out of context, seed 1. Each clock is constrained a third above its rate.

    make -f flow/ooc/sram.mk BUILD=build/sram ooc-sram

The I/O cells need pins, so this run builds the I/O registers from fabric
flops (`AMBER_FABRIC_IO`) and leaves the DQ tristate out. The IDDRX1F to
sram transfer and the pin paths are therefore not timed here. Their budget is
in the SRAM I/O timing budget document.

## Result

Run 12 meets 160 MHz on sram with seed 1, by 0.02 ns. dsp and ctl pass.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| sram | 160 | 160.38 |
| dsp | 120 | 156.57 |
| ctl | 67 | 159.49 |

| Resource | Used |
|---|---|
| LUT4 (TRELLIS_COMB, with carry and RAM cells) | 3,925 (2,605 LUT4 after synthesis) |
| Flip-flops | 7,565 |
| DP16KD | 28 (16 caches, 2 command FIFO, 8 tone, 1 duration, 1 sequence) |
| TRELLIS_DPR16X4 | 87 (descriptor FIFO, staging entry, tone state) |
| MULT18X18D | 0 |

The make target still exits with an error after nextpnr has passed: the
summary step's f-string has a backslash inside, which Python 3.11 rejects,
and `report.json` has no `sram_rd_clk` entry in this build (no timed path on
that clock with fabric I/O), which the step counts as a failure too. The
figures here are from `pnr.log` and `report.json`.

## Runs

| Run | sram (MHz) | Critical path |
|---|---|---|
| 1 | 108.93 | ARM decode to the flush of every cache and the prefetcher |
| 2 | 136.80 | sequence RAM read through yosys read-write bypass logic |
| 3 | 139.35 | command decode to the sequence RAM write port |
| 4 | 131.35 | controller ready to the read grant and tone state update |
| 5 | 133.23 | the same (run 4 RTL, rebuilt): controller word to the grant and `in_flight` |
| 6 | 152.09 | return tag to the cache write strobes and the cache write pointer |
| 7 | 143.02 | cache fill count to the armed pass counter |
| 8 | 154.87 | command FIFO head decode to the pop and the FIFO read enable |
| 9 | 154.61 | duration table RAM output to its register, 2.2 ns of routing |
| 10 | 157.04 | staged command through `take` to the stage load |
| 11 | 155.21 | gate walk step to the directory landing enables |
| 12 | 160.38 (pass) | descriptor FIFO count to the gate walk state and table owner |

Run 1 also showed the `armed` crossing fed from LUTs (`u_armed.d`), a
glitch hazard. Between runs 1 and 2 the flush, the armed flag and the
reader's decoded write pointer were registered. Run 3 added `no_rw_check` to
the tables, which the table owner makes safe. Run 4 registered the table
writes, and the remaining path was the grant itself:

    clk-to-q  0.40  0.40 Source u_core.u_controller.active_TRELLIS_FF_Q.Q
    ...
    logic     0.18  4.29 Source u_core.u_prefetcher.read_grant_LUT4_Z.F

An earlier synthesis also mapped the cache word select (`landed_word*36`) to
16 multipliers, and the select was rewritten as a loop.

Run 5 is run 4's RTL rebuilt in this tree, eight LUTs from the controller's
word counter through ready, the write grant and the read grant to
`in_flight` (7.51 ns). For run 6 the prefetcher picks the next request a
cycle ahead (`pick_read`, `pick_write`, `pick_tone`, `pick_segment`), and
the grant is only the ready, the pick, the hold and the flush. The
controller's ready became a flop, and its 144-bit burst data register loads
in every free slot instead of on the grant. A grant keeps the controller
busy for three cycles, so a pick from the cycle before never repeats one.

Run 7 gives the controller a per-tone copy of `return_valid`
(`return_strobe`), decoded from the tag stage before, so the cache write
strobes leave from flops with the same timing. Run 8 registers the per-tone
ready flags of the armed logic together with the fetch state, so armed
rises one sram cycle later. Run 9 puts a command stage in `sram_core`: the
FIFO head moves into a register with its decode, a spare entry takes the
head while the stage waits, and the FIFO pop is the FIFO's valid and the
spare flag. A command now executes one sram cycle later.

Run 10 is run 9 after a source-only rewrite of the ready flags (a generate
loop, for Icarus), with a different placement; seed 2 of the same RTL gave
154.77 MHz. Run 11 decodes three command classes into the stage, so `take`
is two LUT levels, and the posted segment register follows the stage while
no write is pending instead of loading on `take`. Run 12 flags the
directory landing a step ahead of the gate walk:

    clk-to-q  0.40  0.40 Source u_descriptors.u_fifo.write_entry_TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.24 Source u_core.owner_TRELLIS_FF_Q.DI

Lint, the 23 cases, the unit benches and the four-state run pass on the run
12 RTL. We also ran the cases with checks bound to the controller and the
prefetcher (ready against `!active || word == 3`, strobes against the tags,
every read grant to an eligible tone not in flight with its current
segment, every write grant with a write pending, landing against the step),
and none fired.

## Not yet done

Run 12 passes with 0.02 ns to spare on seed 1. The same RTL with seed 2
reaches 166.72 MHz (pass) and with seed 3 159.72 MHz (fail), limited there
by the sequence table RAM to its output register in `gate_tables` (4.26 ns
clock-to-out, the rest routing). The other paths near the limit are the
descriptor FIFO count to the gate walk (`desc_ready` into the state and the
table owner) and the duration table RAM to its register, so the tables'
read registers are the next thing to look at.

## Registered return in the prefetcher

In runs 13 and 14 of the full design the prefetcher was placed 35 to 60 rows
below the SRAM pins, and the path from the read-data registers in the I/O
cells through the duration clamp into `progress_duration` limited sram
(116.48 MHz). The prefetcher now registers the returned tone, duration and
first-word flag before the progress step, which moves its state update one
sram cycle later, to the edge at which the tone's in-flight flag clears on
the fourth word. `make -f flow/ooc/sram.mk ooc-sram` on commit 01f628e,
seeds 1 to 3 side by side:

| Seed | sram_clk (MHz) | Limit |
|---|---:|---|
| 1 | 168.5 | |
| 2 | 159.69 (fail) | duration table RAM output into its register, 4.10 ns of clock-to-out |
| 3 | 158.55 (fail) | descriptor FIFO write entry into the prefetcher state enable, 1.76 ns logic, 4.54 ns routing |

The limits of seeds 2 and 3 are the table and FIFO paths named above, which
the change does not touch, and out of context the read-data path was never
the limit, because the I/O registers sit next to the logic there. In the
full run 15 sram passes on every seed with 127.96 MHz or more.

## Segment assembly, ordered reads and the new write port

The command FIFO now takes its entries from `post_arbiter` (bus posts and
segment block entries), gives room and empty flags as flops, and block 1
reads wait until the command stage is idle; `sram_core` posts a segment only
when SEG_DATA0 to 3 have been written since the last SEG_ADDR, post or reset
and counts the others in SEGMENTS_DROPPED. Same flow, seeds 1 to 3 side by
side, against the figures of the section above (commit 01f628e):

    make -f flow/ooc/sram.mk BUILD=build/sram-sN ooc-sram OOC_SRAM_SEED=N

The first version fell short on two seeds and lost ctl margin:

| Seed | sram_clk (MHz) | Limit |
|---|---:|---|
| 1 | 156.74 (fail) | descriptor FIFO write entry through the latch request into the table owner, 4.44 ns routing |
| 2 | 166.25 | |
| 3 | 145.75 (fail) | the same path, 4.83 ns routing |

A second version registered the latch request and reached 150.78, 159.64 and
166.75 MHz, with seed 1 limited by the new read path (`read_held` through
five LUTs into the enable of `reg_rdata`, 5.16 ns routing) and ctl down to
128.01 MHz on seed 2, from the FIFO's count through its full check into the
block RAM write port. The changes that followed:

- The prefetcher's latch request is registered before the table owner
  (`latch_wanted`), and the grant needs the registered request too, so the
  tables stay owned in every cycle of a latch. A latch starts a cycle later
  and the tables are released a cycle after it ends.
- A block 1 read is answered from flat flops (`local_answer`,
  `table_answer`): the acknowledge and the read data no longer pass a
  priority chain, and a local register answers one sram cycle later.
- The write port takes the arbiter's register straight, without the full
  check. The arbiter takes entries only while eight are free, which covers
  what it can have promised on a room flag two cycles old.

| Clock | Seed 1 before | after | Seed 2 before | after | Seed 3 before | after |
|---|---:|---:|---:|---:|---:|---:|
| sram | 168.5 | 160.85 | 159.69 (fail) | 159.64 (fail) | 158.55 (fail) | 165.45 |
| dsp | not recorded | 157.08 | not recorded | 155.69 | not recorded | 159.13 |
| ctl | not recorded | 206.44 | not recorded | 209.03 | not recorded | 217.77 |

The before figures of dsp and ctl were recorded for run 12 on seed 1 only
(156.57 and 159.49 MHz). Every seed is now limited by the duration table RAM
output into its register (4.10 to 4.26 ns clock to output, 1.95 to 2.00 ns
routing), a path the change does not touch:

    clk-to-q  4.26  4.26 Source u_core.u_tables.duration_ram.0.0.DOB5
    setup     0.00  6.22 Source u_core.u_tables.duration_TRELLIS_FF_Q_21.M

The worst of the three seeds rose from 158.55 to 159.64 MHz, and seed 1
fell from 168.5 to 160.85 MHz on that unchanged path. The subsystem takes
4114 TRELLIS_COMB, 7657 FF, 87 TRELLIS_RAMW and 28 DP16KD on seed 1 (3925,
7565, 87 and 28 in run 12). The full place and route was not rerun.

## Table output registers and a registered descriptor FIFO ready

The RTL of commit 93d5476 (that of 01f628e) rebuilt in a clean copy gives the
figures of the section above exactly: 168.52, 159.69 and 158.55 MHz on seeds
1 to 3. Seed 2 is limited by the duration table and seed 3 by the descriptor
FIFO:

    clk-to-q  4.10  4.10 Source u_core.u_tables.duration_ram.0.0.DOA2
    routing   2.16  6.26 Net u_core.u_tables.duration_read[2] (46,46) -> (46,19)

    clk-to-q  0.40  0.40 Source u_descriptors.u_fifo.write_entry_TRELLIS_FF_Q_3.Q
    ...
    setup     0.00  6.31 Source u_core.u_prefetcher.state_TRELLIS_FF_Q.CE
    1.76 ns logic, 4.54 ns routing

The table path is the block RAM's own clock-to-out. Without its output
register a DP16KD drives its data 4.10 ns after the clock, which leaves about
2 ns to reach any flop, and the block RAMs sit on their own rows away from
the prefetcher. A second fabric register behind the RAM did not help: nextpnr
placed it beside the table users, 29 rows from the RAM, and the sequence
table then limited seed 1 (4.26 ns plus 2.05 ns). Yosys never maps a read
register into the DP16KD output register, so the three tables are now built
from instantiated DP16KD in their 1024 x 18 shape with REGMODE OUTREG
(`table_ram`). The Trellis timing database gives 0.74 ns clock-to-out in
that mode. Each table read now takes three cycles, block RAM, output register
and the table register, where it took two, and the prefetcher's latch of a
gate takes 24 sram cycles instead of 22. Nothing the testbench sees moves.

The descriptor FIFO path ran from its write pointer through the count
(a subtraction) and the full compare into `desc_ready` and the gate walk.
The ready flag is now a flop in `async_fifo`, formed from the writer's next
state and pointer. A push in the same cycle only selects one of two compares,
and the read pointer is taken from the decoded copy, so the flag sees a pop a
cycle later than the count does, which only holds off the next latch by a
cycle after a full FIFO. The prefetcher also flags the last latch step a
cycle ahead, so the push leaves a flop.

Between these runs two more paths showed up and were cut: the prefetcher's
arm lock (from the ARM refusal of the same branch) into the flush, now a
flop, and the arbiter's in-flight mask, which the winner stage applied after
the caches at the lowest level were registered. The mask now goes into that
register with the grant of the same cycle, which gives the same winner in
every cycle, because a tone whose in-flight flag clears has left the arbiter
stages four cycles before.

`make -f flow/ooc/sram.mk ooc-sram` with `OOC_SRAM_SEED` 1, 2 and 3 side by
side, on commit 2c40ddd (after) and on a clean copy of 93d5476 (before):

| Seed | sram before (MHz) | sram after (MHz) | Limit after |
|---|---:|---:|---|
| 1 | 168.52 | 171.59 | command FIFO block RAM output into its read register, 4.26 ns clock-to-out |
| 2 | 159.69 (fail) | 174.13 | command FIFO read entry into the block RAM's clock enable, 1.55 ns logic, 4.19 ns routing |
| 3 | 158.55 (fail) | 174.06 | command FIFO block RAM output into its read register |

| Clock | Target (MHz) | Before, seeds 1 to 3 | After, seeds 1 to 3 |
|---|---:|---|---|
| dsp | 120 | 155.93, 153.42, 160.13 | 150.53, 157.90, 155.57 |
| ctl | 67 | 136.22, 151.38, 138.58 | 197.78, 205.09, 203.87 |

| Resource | Before | After |
|---|---:|---:|
| TRELLIS_COMB | 3,997 | 4,113 |
| TRELLIS_FF | 7,607 | 7,634 |
| TRELLIS_RAMW | 87 | 87 |
| DP16KD | 28 | 29 (the duration table takes two 18-bit lanes) |

The next limit on every seed is the command FIFO's block RAM, the same 4.26
ns clock-to-out, with about 0.4 ns to spare. Its read side is the
`async_fifo` that the caches also use, so an output register there changes
the FIFO's read timing and was left for later.

The DP16KD model for the RTL simulations (`tb/models/DP16KD.sv`) and the
OUTREG mode added to the netlist model follow the primitive's description
and the timing database. Neither has been checked against the vendor's model
or the part. Lint, the 34 cases, the unit benches, the host cases and the
four-state run pass on commit 2c40ddd, and `make synth` and `make pack` take
the instantiated block RAMs (102 DP16KD in the whole design, 11 of them with
OUTREG). One full place and route on the committed seed of the same RTL
(`make pnr` with its record kept in the build folder, 1708 s) passes every
clock with no hold violation and packs: sram 126.20 MHz against 120, limited
by the segment bookkeeping from `gate_duration` into `done` (1.48 ns logic,
6.45 ns routing), and dsp 101.70 MHz against 90. Its 30 crossing rows pass,
the SRAM read data at 2.10 ns against 2.43. The other three seeds were not
run, so run 15 stays the current full run. `make sim-netlist` passes
`wait_trigger` on the synthesized netlist of the same RTL, whose table block
RAMs run on the OUTREG mode of the netlist model.

## Falling-edge read register

The read word now passes a register on the falling edge of sram_rd between
the IDDRX1F and sram, and the read delay is six cycles ("SRAM I/O timing
budget", section "Read capture and the sram_rd phase"). With fabric I/O the
capture is a fabric flop on sram_rd, so sram_rd now has a register path of
its own and the summary step checks it too. `make -f flow/ooc/sram.mk
ooc-sram BUILD=build` with seed 1 and `BUILD=build/ooc-seed2
OOC_SRAM_SEED=2` with seed 2:

| Seed | sram_clk (MHz) | sram_rd_clk (MHz) | dsp_clk (MHz) | ctl_clk (MHz) | negedge sram_rd to sram (ns) |
|---:|---:|---:|---:|---:|---:|
| 1 | 159.72 (fail) | 423.01 | 153.52 | 151.52 | 1.45 |
| 2 | 166.44 | 375.09 | 160.26 | 159.87 | not read |

Seed 1 misses 160 MHz by 0.01 ns on the sequence table RAM output into its
register (`u_core.u_tables.sequence_ram` to `sequence_entry`, 4.26 ns
clock-to-out and 2.00 ns of routing), the table path named above, which the
change does not touch. The new paths are far from the limit. Resources on
seed 2: 3982 LUT4 and carry cells, 7650 flip-flops, 87 distributed RAM
cells and 28 DP16KD.

## Release RTL

The RTL of commit bca3725, with the segment block write port, the ordered
reads, the table output registers, the registered descriptor FIFO ready and
the falling-edge sram_rd register all together, same flow, seeds 1 to 3 side
by side (`make -f flow/ooc/sram.mk BUILD=build/sram-sN ooc-sram
OOC_SRAM_SEED=N`, at low priority beside the release run):

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|
| sram | 160.0 | 164.3 | 166.8 | 178.6 |
| sram_rd | 160.0 | 356.9 | 430.7 | 367.9 |
| dsp | 120.0 | 147.9 | 161.8 | 162.5 |
| ctl | 67.0 | 232.5 | 228.5 | 224.2 |

Every clock passes on every seed. The subsystem takes 4239 TRELLIS_COMB,
7726 FF, 87 TRELLIS_RAMW and 29 DP16KD.
Seed 1 is limited by the command FIFO's read side, from the decoded write
pointer into the block RAM's read enable (1.55 ns logic, 4.53 ns routing).

## Release 1.4: registered paths to the caches

In release 1.3 the controller's word strobes, the word, the flush and the
reset went from the core at the top edge to the sixteen caches in one sram
cycle, and each cache's fill came back the same way into the arbiter's
compare. The full design missed sram on some seeds on that structure (known
issue 16), with 1.12 ns of logic and 7.31 ns of routing from the reset
through the flush and the landing decode into the cache count enables. Now
every one of these signals leaves from a send register in `sram_core` and
lands in a register at the cache, the fills come back through a register at
the cache and one at the prefetcher, and the arbiter adds a credit per
granted burst until the returned fill counts it ("Design specification",
section "SRAM and prefetch"). The ready flag for dsp takes the reset through
two registers of its own.

`flow/ooc/sram.mk` now also gives nextpnr `--freq 160`, the target that
`clocks.py` already sets for sram. The run synthesizes `sram_subsystem`
whole, so the sixteen caches (16 of the 29 DP16KD) and the descriptor FIFO
(in the 87 distributed RAM cells) are part of it, as before. Out of context
nextpnr places the caches wherever it likes, near the core, so this run
cannot show the distance across the die that the full design has. It shows
that the new logic at either end meets the target.

    make -f flow/ooc/sram.mk BUILD=build/ooc-b-sN ooc-sram OOC_SRAM_SEED=N

for seeds 1 and 2 side by side, on commit ed23614 (after) and on an export of
commit 08f2f74, release 1.3's RTL, with the same make file (before):

| Clock | Target (MHz) | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---:|---:|---:|---:|---:|
| sram | 160 | 164.31 | 165.34 | 166.78 | 169.00 |
| sram_rd | 160 | 356.89 | 349.16 | 430.66 | 352.11 |
| dsp | 120 | 147.93 | 149.72 | 161.81 | 151.45 |
| ctl | 67 | 232.50 | 226.86 | 228.52 | 226.24 |

Every clock passes on both seeds, before and after. The before figures equal
those of the section "Release RTL" above. Seed 1 is now limited by the gate
walk, from the latched gate duration through the segment bookkeeping into
`done`, and seed 2 by the flush through the read grant and the tone decode,
which the credit update now shares with the arbiter's last stage:

    clk-to-q  0.40  0.40 Source u_core.u_prefetcher.gate_duration_TRELLIS_FF_Q_14.Q
    ...
    setup     0.00  6.05 Source u_core.u_prefetcher.done_TRELLIS_FF_Q.DI
    1.48 ns logic, 4.57 ns routing

    clk-to-q  0.40  0.40 Source u_core.u_prefetcher.flush_TRELLIS_FF_Q.Q
    routing   1.13  1.52 Net u_core.flush (44,19) -> (56,21)
    logic     0.18  1.71 Source u_core.u_prefetcher.read_grant_LUT4_Z.F
    ...
    setup     0.00  5.92 Source u_core.u_prefetcher.after_3_TRELLIS_FF_Q_2.DI
    1.48 ns logic, 4.44 ns routing

Before, seed 1 was limited by the command FIFO's decoded write pointer into
its block RAM's read enable (1.55 ns logic, 4.53 ns routing) and seed 2 by the
directory commit flag into the reset of the command stage's spare entry. dsp
is limited on seed 1 by a cache's block RAM output into its assembly
register (4.26 ns clock to output, 2.42 ns routing) and on seed 2 by a
cache's decoded write pointer into its read pointer enable, paths on the
read side that the change does not touch.

An earlier version of the same RTL, without the credits in the gate walk's
end of gate (see below), gave 166.1 and 171.6 MHz on sram for seeds 1 and 2.

Yosys `stat` of the synthesized subsystem (the `synth.log` of each run):

| Cell | Before | After |
|---|---:|---:|
| LUT4 | 2,793 | 2,930 |
| CCU2C | 313 | 361 |
| TRELLIS_FF | 7,726 | 8,759 |
| TRELLIS_DPR16X4 | 87 | 87 |
| DP16KD | 29 | 29 |

nextpnr packs these into 4,239 and 4,536 TRELLIS_COMB. The 1,033 new
flip-flops are mostly the landing registers (39 per cache, 624 in all), the
cache's return registers and their copies at the prefetcher (112 each), the
send registers (54), the arbiter's registered fills (80) and the credits
(48). The landing, send and ready-flag registers are marked keep. A
synthesis of the same RTL with the attribute taken out gave 8,185 flip-flops,
574 fewer, because yosys merges the landing copies of each sent net into one
register, which would sit beside one cache and route to the other fifteen.

The first version of the RTL armed no pass in the cases: the gate walk left
a gate once nothing was in flight, a few cycles before the last credit was
released, so the armed check never saw every tone ready while the walk was
still in that gate. The walk now also waits until no credit is held.

Lint, the 52 cases (`make sim`), the host cases (`make sim-host`, 35), the
unit benches (`make sim-unit`, 9) and the four-state run (`make sim-x`) pass
on commit ed23614.

We also placed and routed the whole design of commit ed23614 on seeds 1 and
3 side by side, with the records kept in the build folder (`make -j2
pnr-seed-1 pnr-seed-3 PNR_RECORDS=build/pnr-records`), because seed 3 was
the one that missed sram in the release run (118.33 MHz, known issue 16 of release 1.3):

| Seed | sram (MHz) | sram slack (ns) | Limit on sram | Other clocks |
|---:|---:|---:|---|---|
| 1 | 124.24 | 0.284 | gate duration into `done`, 1.48 ns logic, 6.57 ns routing | all pass, 1101 s |
| 3 | 138.24 | 1.100 | gate duration into `done`, 1.65 ns logic, 5.58 ns routing | rx_clk 119.98 MHz against 125 (fail), 1244 s |

Neither seed is limited on sram by a path between the core and a cache. The
remaining sram limit is the prefetcher's own gate bookkeeping, whose logic
nextpnr spread from row 9 to row 73 on seed 1:

    clk-to-q  0.40  0.40 Source u_sram.u_core.u_prefetcher.gate_duration_TRELLIS_FF_Q_17.Q
    routing   1.92  4.69 Net ... (55,9) -> (55,47)
    routing   1.13  6.00 Net ... (55,47) -> (55,73)
    routing   1.57  7.75 Net ... (55,73) -> (55,48)
    setup     0.00  8.05 Source u_sram.u_core.u_prefetcher.done_TRELLIS_FF_Q_15.DI

Seed 3 misses rx_clk in the host port's receive MAC, from `verdict` into
the reset of one `rx_events` flip-flop that the placer put 65 rows away
(4.84 ns of routing to (34,80)), a path that this change does not touch.
Seeds 2 and 4 were not run, and these two runs are not a release record.

## Pipelined gate walk (release 1.5)

The walk now reads the sequence list and the gate durations as a pipeline
and pushes gates without segments as they are decided, with a reservation
per stage in the descriptor FIFO ("Design specification", section
"Prefetching and play"). Same make file, seeds 1 and 2 side by side, on the
RTL of commit 7a3bbea:

    make -f flow/ooc/sram.mk BUILD=<folder>-sN OOC_SRAM_SEED=N ooc-sram

The first version drove the FIFO's write enable from a LUT (`latch_end ||
fast_push`) and seed 2 missed at 148.57 MHz on that path (run 32 record in
`runs/pnr-history/32-walk-pipeline/`). With the push as a flop of its own:

| Clock | Target (MHz) | Seed 1, release 1.4 | Seed 1 | Seed 2, release 1.4 | Seed 2 |
|---|---:|---:|---:|---:|---:|
| sram | 160 | 165.34 | 182.4 | 169.00 | 174.8 |
| dsp | 120 | 149.72 | 157.6 | 151.45 | 155.9 |
| ctl | 67 | 226.86 | 217.2 | 226.24 | 215.1 |

Seed 1 is limited by the walk's own room compare into the issue and the
entry counter (1.98 ns logic, 3.51 ns routing), seed 2 by the flush through
the read grant into the arbiter's last stage, as in release 1.4. The
subsystem takes 4,809 TRELLIS_COMB, 8,957 FF, 87 TRELLIS_RAMW and 29 DP16KD
on seed 2 (the duration table's segment bit fits the existing block RAM).

The descriptor FIFO then moved to block RAM with 512 entries, the walk
learned to yield the tables to host reads and commands, and the arm waits
for the pass's first gate with segments (commit 8c060d2). Same make file and
seeds:

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---:|---:|---:|
| sram | 160 | 176.7 | 178.0 |
| dsp | 120 | 152.8 | 147.9 |
| ctl | 67 | 234.0 | 231.5 |

Seed 1 is limited on sram by the walk's room compare into the entry
counter again (2.02 ns logic, 3.64 ns routing), seed 2 by the command
FIFO's block RAM output into its register. On dsp both seeds are limited by
a cache reader's decoded write pointer into its read pointer enable, a path
the change does not touch. The subsystem now takes 4,500 TRELLIS_COMB,
8,777 FF, 24 TRELLIS_RAMW and 36 DP16KD: the descriptor FIFO's 63
distributed RAM cells became seven block RAMs.
