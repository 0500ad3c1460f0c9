# Start trigger after armed, release 1.3

These runs place the start trigger at each dsp cycle from 0 to 12 after
`armed_dsp` rises inside the design, on the RTL of release 1.3 (commit
8cefac4). They were made to see whether a trigger that comes right after
the armed flag can play a cache whose reader does not yet show its segment.

The RTL is that of 8cefac4, unchanged. The testbench, the model and the
cases are those of commit e29bb4e: `tb/tb_top.sv`,
`tb/tb_pkg.sv`, `tb/link_rx.sv`, `tb/armed_cases.py` and the 26
`tests/cases/armed_start_*.case` were copied into a detached worktree of
8cefac4, where `tb/`, `model/` and `tests/cases/` are otherwise the same as
on that branch. Verilator 5.046.

    make sim-build TB_JOBS=4
    python3 tb/run_cases.py --sim build/tb/sim/Vtb_top --logs build/tb/logs --jobs 4 \
      --timeout 900 --sram-timing doc/sram_timing.rst \
      --plusarg=+build_id=$(cut -c3- build/tb/sim/Vtb_top.build_id) tests/cases/armed_start_*.case

The same command with `--plusarg=+seed=S` ran the 26 cases again for the
PLL start phases of seeds 1 to 8 (seed 1 is the default).

## Cases

In `armed_start_four_NN` gate 0 plays ions 0 and 1 (tones 0 to 3) with one
64-sample segment per tone in a gate of 200 samples, and in
`armed_start_sixteen_NN` it plays all sixteen tones the same way. `NN` is
the number of dsp cycles from the rise of `armed_dsp` to the trigger edge,
which the testbench raises at a falling dsp edge (`+start_after_armed`,
"Testbench and cases", section "Start after armed"). An accepted trigger
must play every sample equal to the model from the sample that holds the
edge, with the trigger-to-first-sample latency of 11 samples, FRAMES_STARTED
1 and TRIGGER_REFUSED 0. A refused trigger must read FRAMES_STARTED 0 and
TRIGGER_REFUSED 1 and leave the links at zero until an ordinary start,
which then plays against the model. UNDERRUN must read 0 in both.

## Results

Every one of the 26 triggers was accepted, with no underrun. Each case
compared 600 samples of the eight ions with no mismatch, and each read
UNDERRUN 0x0000 at sample 300. No trigger played an empty cache on release
1.3.

The cache readers do see their last segment after `armed_dsp` has risen,
however. In the table, "last valid" is the tone whose reader valid flag
(`seg_valid`) rose last and the dsp cycle of that rise, counted from the
rise of `armed_dsp`, and "first pop" is the dsp cycle at which the players
took their first segment. The segments reach the caches one tone after the
other, three dsp cycles apart, and the last one becomes visible 4 dsp cycles
after `armed_dsp`. The start latency covers this, because the first pop
comes 10 or more dsp cycles after `armed_dsp` with the default seed.

Four tones (seed 1):

| N | Edge in its sample (ns) | Outcome | FRAMES_STARTED / TRIGGER_REFUSED | UNDERRUN | Underrun seen | Samples compared / mismatches | Last valid | First pop |
|---|---|---|---|---|---|---|---|---|
| 0 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 10 |
| 1 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 10 |
| 2 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 10 |
| 3 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 13 |
| 4 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 13 |
| 5 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 13 |
| 6 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 16 |
| 7 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 16 |
| 8 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 16 |
| 9 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 19 |
| 10 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 19 |
| 11 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 19 |
| 12 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 3 at 4 | 22 |

Sixteen tones (seed 1):

| N | Edge in its sample (ns) | Outcome | FRAMES_STARTED / TRIGGER_REFUSED | UNDERRUN | Underrun seen | Samples compared / mismatches | Last valid | First pop |
|---|---|---|---|---|---|---|---|---|
| 0 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 10 |
| 1 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 10 |
| 2 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 10 |
| 3 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 13 |
| 4 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 13 |
| 5 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 13 |
| 6 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 16 |
| 7 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 16 |
| 8 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 16 |
| 9 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 19 |
| 10 | 11.1 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 19 |
| 11 | 22.2 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 19 |
| 12 | 0.0 | accepted | 1 / 0 | 0x0000 | none | 600 / 0 | tone 15 at 4 | 22 |

In the sixteen-tone runs the readers of tones 0 to 14 rose 41 to 1 dsp
cycles before `armed_dsp`, at −41, −38 and so on every three cycles.

With seeds 1 to 8 all 208 runs passed in the same way, every trigger
accepted with no underrun. The seed moves the dsp clock against the sample
grid, so the edge of N = 0 falls 0.0, 11.1 or 22.2 ns into its sample, and
the first pop of N = 0 came 8, 9 or 10 dsp cycles after `armed_dsp`. The
last reader valid rose 3 or 4 cycles after it, so the smallest margin seen
was 4 dsp cycles (seeds 2, 5, 6, 7 and 8, edge 22.2 ns into its sample).

| Seed | Edge of N = 0 in its sample (ns) | Last valid | First pop at N = 0 | Cases passed |
|---|---|---|---|---|
| 1 | 0.0 | 4 | 10 | 26 of 26 |
| 2 | 22.2 | 4 | 8 | 26 of 26 |
| 3 | 0.0 | 4 | 10 | 26 of 26 |
| 4 | 11.1 | 3 | 9 | 26 of 26 |
| 5 | 22.2 | 4 | 8 | 26 of 26 |
| 6 | 22.2 | 4 | 8 | 26 of 26 |
| 7 | 22.2 (four), 11.1 (sixteen) | 4 (four), 3 (sixteen) | 8 (four), 9 (sixteen) | 26 of 26 |
| 8 | 22.2 | 4 | 8 | 26 of 26 |

Lines of `build/tb/logs/armed_start_four_00.log`:

    armed_dsp rose at 117327.778 ns, trigger 0 after 0 dsp cycles, -0.000 ns into sample 3520
    cache readers, dsp cycles from armed_dsp rising to valid and to the first pop (tone:valid/pop): 0:-5/10 1:-2/10 2:1/10 3:4/10
    start 0 dsp cycles after armed: accepted, FRAMES_STARTED 1, TRIGGER_REFUSED 0
    trigger to first sample at the pins 383.3 ns, 11 samples (expected 11)
    UNDERRUN read for sample 300 returned 0x0000 as the model
    compared 600 samples of 8 ions in 1 windows, 0 mismatches
    start after armed: accepted, 0 words with data or gate active before the frame start
    TB PASS tests/cases/armed_start_four_00.case

## The checks on bad inputs

Each new check was run once on a scratch copy of the 1.3 RTL in the same
worktree, built in a folder of its own, and the RTL was restored before
the runs above:

| Copy | Cases | Outcome |
|---|---|---|
| gate sequencer that refuses the first start edge | `four_00`, `sixteen_05` | refused path taken: FRAMES_STARTED 0, TRIGGER_REFUSED 1, ordinary start played against the model, TB PASS |
| the same, with a conditioning offset of 300 and −200 on ion 0 in a copy of `four_00` | offset copy | TB FAIL: 321 link words carried data before the first frame start |
| trigger_refused also pulsed on an accepted start, and each cache reader showing its segment 24 dsp cycles late | `four_00`, `four_12`, `sixteen_05` | TB FAIL on TRIGGER_REFUSED 1, UNDERRUN 0x000f, 0x000e and 0xfc00, and 1498 to 1590 samples against the model |

With the late reader, the testbench printed the tones that found their
cache empty, for example `underrun of tones 0x000f in dsp sample 1 of the
frame` for `four_00`.

## Not covered

These runs cover one segment per tone and an idle controller before the
arm. Gates with more segments per tone, an arm right after a sequence has
ended, and the netlist were not run, and the margin of 4 dsp cycles holds
for the simulation models of the PLLs and clock domains, not for the
routed design.
