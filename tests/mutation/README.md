# Planted faults

`faults.tsv` lists faults that we plant, one at a time, in copies of the
design. `make mutation` runs `flow/mutate.py run` on the table and fails
unless the check named in each row catches its fault.

## The table

A row names its line by file, by the line's text with the leading and
trailing blanks removed, and by an occurrence index counted from 1 among
the lines of that file with the same text. The runner finds the line by that
text, so a row survives lines moving around. When the line is renamed or
rewritten, the row's `original` and `mutated` cells are edited by hand so that
the same fault follows it. The runner stops with an error when it cannot find
the text, so a stale row is never skipped.

Rows are only added, by `flow/mutate.py draw`. A row leaves the table only
when its mutant does not build or its logic is deleted from the design. A
fault shown to be equivalent keeps its row with `equivalent` in the `status`
column and the argument below, and we draw another one with a new seed.

The `draw` column keeps the seed and file list of the draw that made the
row. The draw picks a line at random among those where at least one operator
applies, then one of those operators, then one of its sites on the line.
Comments and strings are never mutated.

| Operator | Files | Fault |
|---|---|---|
| `plus-minus` | RTL | a binary `+` becomes `-` or the reverse |
| `relational` | RTL | `<` and `<=`, `>` and `>=` swapped; a `<=` outside parentheses is taken as an assignment and left alone |
| `equality` | RTL | `==` and `!=` swapped |
| `and-or` | RTL | `&` and `\|`, `&&` and `\|\|` swapped |
| `bit-flip` | RTL | `1'b0` and `1'b1` swapped |
| `constant-step` | RTL | a decimal or based constant one up or down, outside bit selects |
| `drop-not` | RTL | a `~` or `!` removed |
| `io-type` | LPF | IO_TYPE changed, LVCMOS33 and LVCMOS25 swapped, LVDS to LVCMOS25 |
| `frequency` | LPF | a FREQUENCY value one MHz up or down |
| `locate-bank` | LPF | a LOCATE moved to another bonded pin of the same bank |

RTL rows are checked by `sim`, and a row whose fault only shows in a host port
scenario by `sim-host`. A file that the testbench replaces by a model
of its own would be listed in `NOT_SIMULATED` in `flow/mutate.py` and get
`lint`, but the testbench now runs every RTL file, the host port included, and
the list is empty. LPF rows are checked by `pin-check`. The runner also
accepts `sim-unit`, `model-test` and `pack`.

The current rows came from these draws:

    python3 flow/mutate.py draw --seed 1 --count 2 --files rtl/dsp/dsp_datapath.sv rtl/dsp/mixer.sv \
      rtl/dsp/tone_engine.sv rtl/dsp/conditioning.sv rtl/dsp/segment_player.sv rtl/dsp/sincos_table.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/link/link_framer.sv rtl/link/sample_ring.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/dsp/gate_sequencer.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --files constraints/amber.lpf
    python3 flow/mutate.py draw --seed 1 --count 2 --files 'rtl/host/*.sv'
    python3 flow/mutate.py draw --seed 2 --count 1 --files 'rtl/host/*.sv'
    python3 flow/mutate.py draw --seed 1 --count 2 --files rtl/host/proto_execute.sv rtl/bus/post_arbiter.sv
    python3 flow/mutate.py draw --seed 2 --count 2 --files rtl/host/proto_execute.sv rtl/bus/post_arbiter.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --changed-since e5eb152 --files rtl/dsp/tone_engine.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --changed-since e5eb152 --files rtl/dsp/dsp_datapath.sv
    python3 flow/mutate.py draw --seed 2 --count 1 --changed-since e5eb152 --files rtl/dsp/tone_engine.sv
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/bus/flash_engine.sv --match 'in_slot'
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/bus/flash_engine.sv \
      --match 'store_index|fetch_index|page_waddr|page_raddr'
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/bus/flash_engine.sv \
      --changed-since ac29d62 --match 'timed_out'
    python3 flow/mutate.py draw --seed 1 --count 1 --files rtl/bus/flash_engine.sv \
      --changed-since ac29d62 --match 'flash_status\[0\]'
    python3 flow/mutate.py draw --seed 1 --count 1 --changed-since 08f2f74 --files rtl/sram/prefetcher.sv \
      --match 'credit\[t\] <=|release_valid|release_tone|granted|released'
    python3 flow/mutate.py draw --seed 1 --count 1 --changed-since 08f2f74 --files rtl/dsp/gate_sequencer.sv \
      --match 'tone_waiting\[t\] =|start_ready <='

The host port draws take every file of `rtl/host/`. The second replaces M07,
which is equivalent. The segment block draws take the execute stage and the
command FIFO's arbiter, the two files of the path that bypasses the register
bus. The first gave M09 and M10, both equivalent, and the second replaces
them with M11 and M12.

The phase step draws take only the lines that release 1.1 added or rewrote
in the tone engine and the datapath (commit e5eb152 is the last one before
its RTL). The first gave M13 in the tone's offset path, which is
equivalent, and the third replaces it with M15. The second gave M14 in the
write rule of the step registers.

The flash engine draws take only the lines of `rtl/bus/flash_engine.sv`
that a regular expression finds, one draw among the lines of the update
slot check and one among those that address the page buffer. M16 turns the
slot check into an OR, so a program or erase anywhere in the flash is
taken. M17 fetches the same buffer word again instead of the next one while
a page is programmed. Both rows name `sim-unit`, because the engine's unit
bench writes outside the slot and reads back a full image, while the
`sim` cases touch the flash only in `flash_during_gate`.

The timed-out draws take only the lines of the engine that release 1.3
added or rewrote (commit ac29d62 is the last one before them), one among
those that name `timed_out`, which are the refusals and the state itself,
and one among those that test the flash's busy bit at the end of a poll,
which is the state's entry and exit. M18 turns the refusal of a FLASH_ADDR
write into an AND, so FLASH_ADDR is taken while busy and while timed out.
M19 turns the error set at the poll limit into an AND with the old error,
which is clear then, so a command that reaches the limit ends timed out
without error. Both rows name `sim-host`, where `flash_busy` and
`flash_timed_out` write FLASH_ADDR while the engine is busy or timed out
and read the error bit. The engine's unit bench would catch both as well,
but it fails on the unmutated design since its updates cut short were
added (a reset at a byte boundary in the preamble page's data leaves a
preamble in front of an incomplete page, "Testbench and cases", section "Unit
benches"), and the runner then reports every `sim-unit` row as an error.

The release 1.4 draws take only the lines that release 1.4 added (commit
08f2f74 is the last one before its RTL), one among the lines of the
prefetcher that form or release credits (the release pipeline, the grant and
release decodes and the credit counters) and one among the lines of the gate
sequencer that form `start_ready`. M20 stops the shift of the release
pipeline's tone a stage short, so `release_tone[3]` is never written and
every release takes its credit from tone 0 while the other tones keep
theirs. Its check is `sim-unit`, because the pipeline unit bench compares
the returned fill and the credits with the cache in every sram cycle. M21
turns the tone test of `start_ready` around, so a tone without segments in
the first gate holds the start off and a tone with segments lets it through
before its segment is shown. Its check is `sim`, where the `armed_start`
cases refuse and accept start triggers around the armed edge.

## Equivalent rows

M13 latches a segment's flag code whenever `in_cycle0 || seg_load` holds
instead of `in_cycle0 && seg_load`. `seg_words` changes only on a take, in
the step cycle, and `seg_load` is set for that same sample, so every extra
load of the mutant takes the code that is already held. After a reset the
mutant may take the code of the last segment before it, but `amp_zero` is
set until the next take loads the code again, and the step is never
applied to a zero amplitude. `make sim` passed on the mutant (144 s).

M07 changes the pad of the Ethernet event
view in `host_regs` from `2 * ETH_PAIRS > ETH_COUNTED` to `>=`, and it was
equivalent while 19 events were counted, because both conditions held for 20
against 19. Since `DELAY_MISMATCH` was added there are 20 counted events, so
the original generates no pad and the mutant assigns the reversed range
[19:20] beyond the view. Verilator's lint rejects that (SELRANGE), so the row
is now active with the `lint` check, and `flow/mutate.py run --ids M07`
caught it in 4 s. Whether a sim build, which does not stop on warnings,
would catch it was not tried.

M09 and M10 change the values that `proto_execute` gives `exec_failed` and
`exec_busy` while ctl is in reset. Only the protocol engine on eth reads
them, through a synchronizer that eth's reset holds at busy. ctl is reset
only at power-up, until PLL D has locked, and while it is the reset
sequencer asks for the eth reset too, since every request is set during
ctl's reset. The flags take their values from the execute state in the
first ctl cycle after the reset, where the state is still failed and both
flags are set as before. eth leaves its reset only after that, through its
own three-flop synchronizer, so it never sees the reset values, and both
mutants behave as the design does.

## The runner

For each check in the table the runner also runs it on an unmutated copy,
and a check that fails there fails every row that uses it. Each row then gets
a fresh copy of `Makefile`, `rtl/`, `constraints/`, `tb/`, `tests/`,
`model/`, `host/`, `flow/`, `doc/` and `formal/` under `build/mutation/<id>/`, with
exactly that row's line replaced, and the runner calls
`make <check> BUILD=<copy>/build` there. The model library is copied from the
main build instead of compiled again. A sim row first builds the simulator,
and a mutant that does not build is reported as an error, not as caught.
Every copy compiles its Verilator models through the compiler cache of the
main build (`SIM_CACHE`, when ccache is installed), so a mutant recompiles
only the generated C++ files that its fault changes, and the baseline reuses
the objects of `make sim` and `make sim-unit`. The cache is keyed on the
content of each file and its compiler options, so it cannot hand a mutant the
objects of the unmutated design.
A lint row counts as caught only through warnings, since an error means the
mutant does not build. A row counts as passed only when its check fails on
the mutant. A missed mutant, a row whose text is not found, a baseline that
fails, and a step over its time limit all count as failed, and the runner
then exits with status 1. The baseline runs beside the rows with all
`MUTATION_JOBS`, and a row is judged once both are done. The rows run side by
side with two jobs each (four rows at a time under the eight jobs of CI),
because most of a row's time is its own testbench build, much of it on one
thread, so a sim row starts its first two cases at once. The results are printed
in table order. A copy whose baseline lint failed on a syntax error turned
the lint row M07, caught on its own, into an error with exit status 1, as it
should. Sim rows run every case, and
`MUTATION_CASES` in `flow/mutation.mk` can name fewer. On a mutant the
runner stops `sim`, `sim-host` and `sim-unit` at the first `FAIL` line, since
one failing case or bench is enough to catch it. The host cases print each
result as the case ends, so the stop comes with the first failure. The baseline always runs to the end, so
a missed mutant still costs a full run.

## Results

The first run on these rows caught only M04 and closed with `1 passed,
4 failed`. None of the four misses was equivalent, and each showed a gap in
the checks:

| Row | Why the check missed it | What was added |
|---|---|---|
| M01, M02 | They set bit 18, the lowest unused bit, of the GAIN_Q and GAIN_I readback, and no case read a conditioning register. | `conditioning.case`, which plays every ion with its own gain, skew and offsets and reads every conditioning register back in full |
| M03 | The framer resumes data after three in-order tags instead of two. The top-level cases cannot pin the sample of a resume, because it follows a link's own realignment. | the unit bench `tb/unit/link_framer_tb.sv`, run by `make sim-unit`, and M03's check set to `sim-unit` |
| M05 | It moves `mdio` from F20 to A26, a free pin of bank 1, and the pin check did not compare the LPF with the pin plan. | `flow/pin_check.py` now fails when a pin or IO_TYPE differs from the table in `doc/pins.rst` |

After those additions, `make mutation` in a clean clone (the last step of
`make test` run by `.ci/run`) caught every row:

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M01 | `rtl/dsp/dsp_datapath.sv` | `constant-step` | sim | caught, `conditioning` reads 0x0005173f for 0x0001173f |
| M02 | `rtl/dsp/dsp_datapath.sv` | `constant-step` | sim | caught, `conditioning` reads 0x0004fe8b for 0x0000fe8b |
| M03 | `rtl/link/link_framer.sv` | `and-or` | sim-unit | caught, `link_framer_tb` fails |
| M04 | `rtl/dsp/gate_sequencer.sv` | `and-or` | sim | caught, every case differs from the model |
| M05 | `constraints/amber.lpf` | `locate-bank` | pin-check | caught, mdio on A26 where the plan has F20 |

It closed with `5 passed, 0 failed` in about four minutes.

### Host port rows

With the host port in the simulated design we ran `make mutation` on the
current table (M01 to M08) and, to see the new rows checked, again with
`MUTATION_CASES` naming every case except the two capture cases. Both runs
used 3 jobs on a shared machine.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M06 | `rtl/host/host_regs.sv` | `bit-flip` | sim | caught, `conditioning` reads 0x60000 with status 3 (122 s) |
| M07 | `rtl/host/host_regs.sv` | `relational` | - | equivalent, not run |
| M08 | `rtl/host/host_mgmt.sv` | `bit-flip` | sim | missed, every case passes (285 s) |

M08 leaves bit 6 of HOST_STATUS (PHY set up) clear. Nothing else in the
design reads that bit, and the bring-up of every case checks bits 0 to 4 and
7 only, so the cases pass. The unit bench `mgmt_tb.sv` requires bits 5 and 6
after the set-up, and the same fault run under `sim-unit` from a scratch
table was caught there (`FAIL mgmt_tb`). A check of bits 5 and 6 in the
bring-up of `tb/tb_top.sv` would catch it under `sim`.

Neither run closed clean, for reasons outside the host port rows:

| Finding | Effect |
|---|---|
| `capture_frame_start` and `capture_register_start` fail on the unmutated design (operations about 1.66 ms late, words past the receive buffer), and under load the first also reaches the 120 s case limit | the baseline sim fails, so every sim row of the full run is an error |
| The lines of M01, M02 and M03 were rewritten (`select_ion_index` in `dsp_datapath`, `resume` in `link_framer`) | the runner stops those rows with text not found, and their `original` and `mutated` cells need the follow-up described above |

The runner used to leave `host/` out of its copies, although the Makefile
includes `host/client.mk`, and every check then failed in under a second. The
before run had that corrected and nothing else.

| Run | Rows | Result | Time |
|---|---|---|---|
| full, before the host port rows | M01 to M05 | `1 passed, 4 failed` | 716 s |
| full, with the host port rows | M01 to M08 | `1 passed, 6 failed` | 924 s |
| without the capture cases | M01 to M08 | `3 passed, 4 failed` (M04, M05, M06 caught) | 1328 s |

The two full runs differ only by the load of the machine (baseline sim
225 s and 312 s, baseline sim-unit 489 s and 610 s), since the new sim rows
stop at the failed baseline. A caught host port row costs about two minutes,
most of it the Verilator build, because its run stops at the first failing
case. A missed row such as M08 costs the build and every case. These runs
stopped a unit bench's run at its `FAIL` line, and the two seconds given to
the lines after it were added afterwards.

### After the follow-up

The capture cases were retimed for the Ethernet path, M01 to M03 were moved
to their rewritten lines with the same fault (M01 and M02 now read
`gain_q[select_ion_index]` and `gain_i[select_ion_index]`, M03 `resume` in
place of `in_order_count != 2'd0`), and the bring-up of `tb/tb_top.sv` now
checks every HOST_STATUS bit of a good 1000 Mb/s link. `make mutation` in a
clean clone of commit ecc2fbc then caught every active row:

| Row | Check | Result |
|---|---|---|
| M01 | sim | caught, `conditioning` reads 0x0005173f for 0x0001173f (160 s) |
| M02 | sim | caught, `conditioning` reads 0x0004fe8b for 0x0000fe8b (145 s) |
| M03 | sim-unit | caught, `link_framer_tb` fails (37 s) |
| M04 | sim | caught, `capture_conditioning` differs from the model (170 s) |
| M05 | pin-check | caught, mdio on A26 where the plan has F20 (0 s) |
| M06 | sim | caught, the HOST_STATUS read returns status 3 (87 s) |
| M07 | - | equivalent, not run |
| M08 | sim | caught, HOST_STATUS 0x00000da7 fails the bring-up (92 s) |

It closed with `7 passed, 0 failed` in 18 min 11 s on the shared machine.

### Segment block rows

The segment block RTL (commit 37a6207) fails one expectation of the
testbench in every case that uploads through segment blocks: a block puts a
SEG_ADDR entry into the command FIFO only for its first segment, where the
design asks for one before every segment. The unmutated `sim` then fails,
and the runner reports every `sim` row as an error. We therefore ran `make
mutation MUTATION_JOBS=2` twice on the testbench branch merged with that
RTL: once as it is, and once in a scratch copy whose testbench expects only
the first SEG_ADDR of a block, to see the new rows checked.

| Row | Check | Scratch copy | As committed |
|---|---|---|---|
| M01, M02, M04, M06, M08 | sim | caught (73 to 134 s each) | error, sim fails on the unmutated design |
| M03 | sim-unit | caught, `link_framer_tb` fails (7 s) | caught (7 s) |
| M05 | pin-check | caught (0 s) | caught (0 s) |
| M07, M09, M10 | - | equivalent, not run | equivalent, not run |
| M11 | sim-host | caught, `host_block_fifo_full` fails (62 s) | caught, `host_block_fifo_full` fails (81 s) |
| M12 | sim | caught, `capture_conditioning` reads HOST_STATUS with status 2 (128 s) | error, as the other sim rows |

The scratch copy closed with `9 passed, 0 failed` in about 19 minutes, with
baselines of 305 s for `sim`, 82 s for `sim-host` and 28 s for `sim-unit`.
The committed testbench closed with `3 passed, 6 failed` in about 8
minutes, its baseline `sim` failing in 263 s at the first SEG_ADDR check.
Before its check was set to `sim-host`, M11 ran under `sim` in the same
scratch copy and was missed: all 34 cases passed, because the command FIFO
never fills in the top-level cases.

### Phase step rows

The phase step RTL rewrote the lines of M01 and M02 (`gain_q[read_ion_index]`
and `gain_i[read_ion_index]`, the read gather's own copy of the ion select),
and `make mutation` on the merged RTL (commit d8744bc) stopped both rows
with text not found, so their cells were moved to the new lines with the
same fault. The other rows were caught there as before (M03 17 s, M04 58 s,
M05 0 s, M06 52 s, M07 4 s, M08 53 s, M11 308 s, M12 85 s). The moved and
new rows were then run with `flow/mutate.py run --ids`:

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M01 | `rtl/dsp/dsp_datapath.sv` | `constant-step` | sim | caught, `conditioning` reads 0x0005173f for 0x0001173f (53 s) |
| M02 | `rtl/dsp/dsp_datapath.sv` | `constant-step` | sim | caught, `conditioning` reads 0x0004fe8b for 0x0000fe8b (53 s) |
| M13 | `rtl/dsp/tone_engine.sv` | `and-or` | sim | missed, equivalent (above) |
| M14 | `rtl/dsp/dsp_datapath.sv` | `bit-flip` | sim | caught, `step_reset_dsp` has its write after the dsp reset answered with status 3 (133 s) |
| M15 | `rtl/dsp/tone_engine.sv` | `drop-not` | sim | caught, `divider_phase_0` differs from the model on 968 samples (44 s) |

M14 sets the refusal flag of a step write while the datapath is in reset,
so the first request after a dsp reset is answered with error. M15 drops the
inversion of bit 7 of the table angle's residual, which every tone uses.

### Timed-out rows

We ran the two new rows with `flow/mutate.py run --ids M18 M19` (four jobs)
on the branch merged with the timed-out RTL (commit 1343ab7). The baseline
`sim-host`, every host case of `tests/cases/` with `flash_timed_out`, passed
in 103 s.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M18 | `rtl/bus/flash_engine.sv` | `and-or` | sim-host | caught, `flash_busy` has its FLASH_ADDR write during an erase answered ok (47 s) |
| M19 | `rtl/bus/flash_engine.sv` | `and-or` | sim-host | caught, `flash_timed_out` finds the program at the poll limit without error (87 s) |

It closed with `2 passed, 0 failed`. The runner stops at the first failing
case, so we kept the M18 copy (`--keep`) and ran `flash_timed_out` on it
alone: it fails on its FLASH_ADDR write while timed out, answered ok, and on
FLASH_ADDR reading the refused value 0x00090000.

`make mutation MUTATION_JOBS=3` on the same tree then ran every row in 17
min 47 s on a shared machine and closed with `13 passed, 3 failed`. The
baselines of `lint`, `pin-check`, `sim` (198 s) and `sim-host` (117 s)
passed, and `sim-unit` failed on `flash_engine_tb`, whose update cut in the
preamble page fails on the unmutated design, as above.

| Row | Check | Result |
|---|---|---|
| M01, M02 | sim | caught, `conditioning` reads 0x0005173f and 0x0004fe8b (102 and 74 s) |
| M03 | sim-unit | error, the baseline fails |
| M04, M06, M08, M15 | sim | caught, `arm_during_play` fails (29 to 41 s) |
| M05 | pin-check | caught (0 s) |
| M07 | lint | caught, SELRANGE (2 s) |
| M11 | sim-host | caught, `host_block_fifo_full` fails (108 s) |
| M12 | sim | caught, `capture_conditioning` reads HOST_STATUS with status 2 (77 s) |
| M14 | sim | caught, `step_reset_dsp` (146 s) |
| M16, M17 | sim-unit | error, the baseline fails |
| M18 | sim-host | caught, `flash_busy` fails (60 s) |
| M19 | sim-host | caught, `flash_timed_out` fails (122 s) |
| M09, M10, M13 | - | equivalent, not run |

The three `sim-unit` rows are still caught by their own checks. In the
same run the M03 mutant failed `link_framer_tb` (4 errors in 22 samples),
a bench that passes on the unmutated design. M16 and M17 were run again
with `--ids M16 M17 --no-baseline --keep` (`2 passed, 0 failed`, 92 and
95 s), and the engine bench failed on each long before its cut updates:
M16 at the program at 0x400000 answered ok, M17 at the slot's last page
with 249 bytes differing.

### Release 1.4 rows

We ran the two new rows on the tree merged with the release 1.4 RTL (commit
ed23614) and its cases (commit d251042), with `make mutation
MUTATION_TABLE=build/mutation14/faults.tsv MUTATION_JOBS=2`, the table
there holding the header and rows M20 and M21 only. The baselines built
their own testbench, since the main build had none, and passed: `sim` with
84 of 84 cases in 357 s and `sim-unit` with 10 of 10 benches in 110 s.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M20 | `rtl/sram/prefetcher.sv` | `constant-step` | sim-unit | caught, `sram_pipeline_tb` fails (115 s) |
| M21 | `rtl/dsp/gate_sequencer.sv` | `equality` | sim | caught, `armed_start_four_00` polls STATUS for bit 8 (armed) after the refused start and reads 0x000000bf for 200 µs (33 s) |

It closed with `2 passed, 0 failed`, as did a first run of the same rows
before the last change to the bench. The runner does not keep the copy of a
caught row, so M20 was applied by hand to a copy of the RTL outside the
tree and the bench run there through `tb/run_unit.sh`. Its first failure
is in the first pass of the first seed, `sram cycle 11817 tone 0: returned
fill 1 + credits 7 != writer's fill two cycles earlier 1 + bursts not yet
written 0`, where tone 0 has given back more credits than it took and its
3-bit count has wrapped. Whether `sim` would also catch M20 was not tried.

## The runner fails on a missed fault

We ran a hand-written table under `build/mutation/selftest/` with
`python3 flow/mutate.py run --table build/mutation/selftest/faults.tsv --out build/mutation/selftest/out`.

| Row | What it does | Check | Result |
|---|---|---|---|
| X01 | the `mdio` IOBUF line replaced by itself | pin-check | missed |
| X02 | `mdio` IO_TYPE LVCMOS33 to LVCMOS25 | pin-check | caught |
| X03 | original text that is not in the LPF | pin-check | error, text not found |
| X04 | marked `equivalent` | - | listed, not run |

It printed `1 passed, 2 failed` and exited with status 1. Two more runs
covered lint and a missing tool. With `rtl/host/host_port.sv` under lint,
`mdc` tied to `1'b1` instead of `1'b0` was missed, a syntax error was
reported as a mutant that does not build, and `2'b0` was caught by a width
warning (`1 passed, 2 failed`, status 1). With Verilator taken off the
`PATH`, the baseline sim could not build and the sim row failed
(`0 passed, 1 failed`, status 1).
