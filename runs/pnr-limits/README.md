# Place-and-route ceiling and progress rule

On the release 1.2 netlist seed 2 places and then stalls in router1, and
`make pnr-seeds` waited on it until it was stopped by hand: after 61 min in
run 21, 41 min in the first release 1.2 attempt and 32 min in run 22 (the
release run). Since commit 497f10a `flow/pnr.sh` runs nextpnr under
`flow/pnr_watch.py`, which stops it when one of two limits of
`flow/pnr_limits.conf` is broken:

| Limit | Value |
|---|---|
| Ceiling | 7,200 s of wall time for the seed's nextpnr run, static and heap placer together |
| Progress rule | router1 cuts its remaining arcs by at least 3,000, or by 10 % of those left at the window's start, in every 300 s of routing |

The seed then fails with the reason in its record, so `make pnr-seeds` and
the release end with that seed failed instead of waiting on it. The ceiling
and the 3,000 arcs are derived below from runs 10 to 22. The share of 10 %
only matters below 30,000 arcs, where it asks for less than 3,000. It
replaces "or to zero", which held up to run 27, and is derived in "Near the end of
routing" from the router1 lines kept in the records of runs 23 to 27.

## Why run time alone cannot tell

No multiple of run time tells a slow seed from a stalled one. Seed 1 alone
took 1,098 s (run 19) to 3,135 s (run 11). In run 12 seed 4 took 1.62 times
seed 1 and passed, while in run 22 the stalled seed 2 was stopped by hand at
1.38 times seed 1. A limit loose enough for every finished seed would have
let run 21's seed 2 go on for well over an hour. The ceiling is therefore
only the outer bound, and the progress rule does the work.

## Ceiling

Run times in s of runs 10 to 22, from each seed's `summary.json` (`seeds.md`
for run 21), place, route and report:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| 10 | 2,305 | 2,223 | 2,794 | 3,000 |
| 11 | 3,135 | 2,539 | 4,004 | **4,447** |
| 12 | 2,322 | 2,621 | 2,232 | 3,760 |
| 13 | 1,519 | 1,729 | 1,484 | 1,841 |
| 14 | 1,695 | 1,645 | 1,746 | 1,654 |
| 15 | 1,519 | 1,556 | 1,545 | 1,739 |
| 16 | 1,663 | 1,610 | 1,541 | 1,581 |
| 17 | 2,222 | stopped at 3,057 | 1,540 | 1,534 |
| 18 | 3,108 | 1,741 | 1,783 | 1,757 |
| 19 | 1,098 | 1,442 | 1,104 | 1,195 |
| 20 | 1,125 | 1,473 | 1,113 | 947 |
| 21 | 1,357 | stopped at 3,691 | 1,081 | 1,376 |
| 22 | 1,404 | stopped at 1,936 | 1,083 | 1,410 |

The 49 seeds that ran to the end took 947 to 4,447 s, the longest being
run 11's seed 4, on a netlist without placement regions. The ceiling of
7,200 s is 1.62 times that longest run and 5.1 times the longest on the
release 1.2 netlist (1,410 s, run 22). It bounds what the progress rule
cannot judge: packing, placement, and the timing report and hooks after
routing. With four seeds side by side (`PNR_JOBS=4`, as in the
release) `make pnr-seeds` ends within the ceiling and one synthesis, with
the default of three jobs within two rounds of that, and the release's
limit of 6 h for the step stays above both.

## Progress rule

router1 prints one line of its progress table every 1,000 iterations, for
example in run 21's seed 2:

    Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    Info:     356000 |    90256     262134 |  481   519 |     47891|      49.16    2397.81|

The rule reads the remaining arcs ("arcs") and the time since routing began
("total(sec)") from each line, and takes the count of "Routing N arcs." as
the point at 0 s. At every line, and every second while no line comes, it
compares the remaining arcs with those of the last line at least 300 s
earlier. Up to run 27 the run was stopped when the fall was below 3,000
arcs, or below the count at the window's start if that was smaller. Above
30,000 arcs that is the rule of today, so the figures of this section hold
for it unchanged. Each figure below comes
from `python3 flow/pnr_watch.py --limits flow/pnr_limits.conf --replay LOG`
on a log in the build folders of those runs, and no log is kept here. Runs
10 to 19 left no logs, so their tables could not be read.

Smallest fall of the remaining arcs over any 300 s window, and the time
router1 took:

| Seed | Run 20 | Run 21 | Release 1.2, attempt 1 | Run 22 |
|---|---:|---:|---:|---:|
| 1 | 81,585 (475 s) | 62,652 (694 s) | 24,480 (790 s) | 44,531 (807 s) |
| 2 | 24,918 (844 s) | stopped at 763 s | stopped at 774 s | stopped at 794 s |
| 3 | 89,785 (507 s) | 95,434 (495 s) | 65,084 (542 s) | 71,726 (515 s) |
| 4 | 145,962 (371 s) | 33,104 (776 s) | **22,042** (850 s) | 25,760 (838 s) |

The netlists of run 21, the first attempt and run 22 are the same, and so
are their tables in iterations and arcs, line for line (seed 2 up to where
each was stopped). Only the times differ, by up to 10 % (seed 4 took 776,
850 and 838 s), because the first attempt and run 22 ran beside the rest of
the release. The smallest fall of a finished seed, 22,042 arcs, is 7.3
times the threshold, so a router slowed sevenfold on its slowest stretch
still passes. Every finished seed routed its last 3,000 arcs within about
60 s (60.1 s on run 20, seed 1), well inside the 300 s that "or to zero"
allows. Nine more full-design routings in the build folders of the same
weeks (the table generation and unbound runs of run 20, four image identity
runs and one more of seed 1) pass as well, the smallest fall being 70,015
arcs.

Seed 2 went from 214,060 arcs to 116,225 at 190,000 iterations in 543 s,
then spent 961 s between 200,000 and 240,000 iterations while the count
went only from 117,273 to 111,641 (it rose by 600 arcs in the 300 s up to
210,000 iterations). The rule stops it in that stretch:

    Info:     204000 |    45343     158561 |  489   511 |    116748|      16.45     749.37|
    Info:     205000 |    45843     159061 |  500   500 |    116499|      13.81     763.18|

    stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule

The first attempt is stopped at 203,000 iterations and 774 s (678 arcs in
300 s), run 22 at 202,000 iterations and 794 s (599 arcs). Run 21's log
goes on past that point. router1 picked up again to 50,444 arcs at 350,000
iterations (2,334 s), slowed to 751 arcs in 300 s at 370,000 and still had
43,110 arcs at 3,161 s, when it was stopped. So the rule does not show that
seed 2 would never have finished, only that it had not after 3.7 times the
longest finished routing (850 s). router1 started about 520 s into each run
(run 22 was stopped by hand at 1,936 s of run time with 1,415 s of routing
in its last line, run 21 at 3,691 s with 3,161 s), so the rule ends seed 2
about 1,300 s in, at the time the other seeds of run 22 ended (1,083 to
1,410 s). Run 20's seed 2 without the bound table, which was stopped by hand
while router1 still worked through its overused wires, is stopped at
100,000 iterations and 445 s (719 arcs in 300 s).

## Near the end of routing

Near the end, 3,000 arcs in 300 s is a large share of what is left, and
below 3,000 the old rule asked a slow finish to reach zero within the window. Run 23's seed 2
was stopped that way, with 6,531 arcs left at 765 s of routing. Its kept
lines show a loop rather than a slow finish. The count fell from 9,064 at
464 s to 5,902 at 505 s, then rose to 6,531 over the next 236 s, while each
batch of 1,000 iterations grew from about 2 s to between 13 and 71 s:

    Info:     331000 |    60604     265013 |  284   660 |      5902|       2.56     504.86|
    Info:     337000 |    63400     268156 |  567   433 |      6394|      71.32     663.42|
    Info:     339000 |    64411     269145 |  484   516 |      6531|      32.91     741.02|

The old rule cannot tell that from a finish that is merely slow. We now ask a
window for 3,000 arcs or for a tenth of the arcs left at its start, whichever
is smaller. A router that keeps cutting a tenth of what is left goes on, and
one that circles, as seed 2 did, is still stopped. A loop that drifts down by
more than a tenth per window is bounded by the ceiling alone.

### What the records keep

No log of these runs is kept. Every run record since run 23 holds the
watcher's smallest window (fall, start count and times) and the last twelve
lines of router1's table, and the finished table of `pnr_progress_finished.txt`
(seed 4 of the first release 1.2 attempt) is whole. The figures below come
from `python3 runs/pnr-limits/recorded.py`, which applies the committed rule
and the rule without the share to those lines. The share is measured in
batches, because a slower router takes longer per batch but cuts about the
same arcs in it. A window of 300 s holds at least n batches when each takes
no more than 300/n s.

| Table | Progress lines | Batches a window must hold, without the share | Longest batch (s) | Batches, 10 % share | Longest batch (s) |
|---|---:|---:|---:|---:|---:|
| run 23, seeds 1, 3, 4 | 11 each | 5 | 60.0 | 1 to 2 | 150.0 |
| run 24, seeds 1 to 4 | 11 each | 5 to 7 | 42.9 | 1 to 3 | 100.0 |
| run 25, seeds 1 to 4 | 11 each | 6 to 10 | 30.0 | 2 to 5 | 60.0 |
| run 27, seeds 1 to 4 | 11 each | 5 to 6 | 50.0 | 1 to 2 | 150.0 |
| first release 1.2 attempt, seed 4, whole table | 356 | 10 | 30.0 | 6 | 50.0 |

Only windows that start below 30,000 arcs and lie within the kept lines are
judged, and the short last batch of each table counts as a whole one. The
longest batch of a row is that of its slowest seed. The tightest tables are
run 25's seed 3, which hovered between 2,871 and 3,017 arcs for 4,000
iterations before it finished, and the whole table, which cuts 139 to 827
arcs a batch (541 on the median) between 30,000 and 10,000 arcs. Without the share a
window near the end must hold 10 batches, so a finish slowed to more than
30 s a batch is stopped. With the share it must hold 6, which allows 50 s.
Above 30,000 arcs nothing changes, and there the whole table needs 24
batches in a window (12.5 s each).

We chose a tenth from both ends. Every stall whose window start was kept
cut at most 2.4 % of what was left in its stopping window (2,883 of 120,156 in
the progress rule run below), so a tenth keeps a margin of four over it. A
fifth or a quarter would ask the whole table for as many batches as the old
rule does (10), and a twentieth would let through a loop that drifts down
by 5 % a window.

### Every finished seed passes

The committed rule never asks for more than the old one, because a tenth
of the count is never above the count itself. Every finished seed of runs 23
to 27 ran under the watcher with the old rule, which checked every window
once a second and did not stop them, and every finished seed of runs 20 to
22 and the first attempt passes it on replay (smallest fall 22,042 arcs).
So all of them pass the committed rule. Their smallest falls, from the
records, are far above 3,000, so the share never came into play:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| 23 | 85,840 | stopped | 73,771 | 64,156 |
| 24 | 127,786 | 110,974 | 65,722 | 113,616 |
| 25 | 78,239 | 126,300 | 69,931 | 100,310 |
| 27 | 67,812 | 91,914 | 75,943 | 80,998 |

### What the rule does on every stalled seed

| Seed | Stopping window | Share of the start | Old rule | Committed rule |
|---|---|---:|---|---|
| run 20, seed 2 without the bound table | 719 arcs in 300 s at 100,000 iterations, start count not kept | | stopped at 445 s | stopped at 445 s, unless the window started below 7,190 arcs (the whole table still had 140,676 at 100,000 iterations) |
| run 21, seed 2 | 2,349 of 118,848 | 2.0 % | stopped at 763 s | the same |
| first release 1.2 attempt, seed 2 | 678 arcs, start between 113,795 and 120,156 | under 1 % | stopped at 774 s | the same |
| run 22, seed 2 | 599 arcs, start in the same range | under 1 % | stopped at 794 s | the same |
| progress rule run of commit 497f10a, seed 2 | 2,883 of 120,156 | 2.4 % | stopped at 802 s | the same |
| run 23, seed 2 | 2,533 of 9,064 | 27.9 % | stopped at 765 s | passes at 765 s, stopped at 799 s at the latest |

Only run 23's seed 2 is judged differently. At 765 s its window still held
the fall from 9,064 to 5,902 that came before the loop, and a tenth of 9,064
is 907. With no line after 741 s, the window reaches the kept line of 7,185
arcs at 798 s, and `recorded.py` gives

    committed: stopped by the flow: router1 cut its remaining arcs by 654 (from 7185 at 498 s to 6531) in the 300 s of routing up to 799 s, less than the 719 (10 % of 7185) of the progress rule

The lines between 464 and 498 s were not kept, so the stop can come earlier
if one of them held fewer than 7,257 arcs. To pass beyond 805 s, router1
would have had to fall below 5,311 arcs within about 64 s of its last line,
after six batches in which it rose from 5,902 to 6,531. What router1 did
after 741 s is not recorded.

## The flow stopping real runs

Two runs of `flow/pnr.sh`, each on one seed, show the watcher stopping
nextpnr itself, and a third shows it letting a good seed through. They ran
before the share, with "or to zero". The progress rule run stopped at
120,156 arcs, where the committed rule asks for the same 3,000. In the
first two the seed failed, no bitstream was packed, nextpnr ended with
status -15 (SIGTERM from the watcher) and was not placed again with the
heap placer.

| Run | Netlist (BUILD_ID) | Limits | End | Run time |
|---|---|---|---|---:|
| Ceiling | seed 1, commit ac29d62 (0x09a6e317) | `PNR_CEILING_S=300`, an override of the 7,200 s | stopped in the static placer's refinement, before router1 | 301 s |
| Progress rule | seed 2, commit 497f10a (0x00c6743b) | those of the flow, no override | stopped at 200,000 iterations, 802 s of routing | 1,309 s |
| Finished | seed 3, commit 5d81f69 (0x4a3a4e7e) | those of the flow, no override | routed, PASS | 1,200 s |

The ceiling run, on commit cb25cbb with
`PNR_CEILING_S=300 flow/pnr.sh build/flow/seed-1/amber_top.json 1 ...`,
printed:

    pnr_watch: seed 1: ceiling 300 s (override of 7200 s), at least 3000 arcs fewer, or none left, in every 300 s of routing
    pnr_watch: seed 1: stopped by the flow: ceiling of 300 s reached
    pnr_watch:     Info: Strict legalising 58354 cells...
    pnr_watch:     Info: HPWL after legalise: 412451.000000 (delta: 83044.218750)
    pnr_watch:     Info: Running simulated annealing placer for refinement.
    pnr_watch:     Info:   at iteration #1: temp = 0.000000, timing cost = 3170, wirelen = 411276
    pnr: seed 1, placer static, nextpnr run failed its watch, ecppack skipped, 301 s, record build/runs/ceiling-seed-1

and its summary's result reads

    FAIL, stopped by the flow: ceiling of 300 s reached

with the override named under "Ceiling and progress rule" ("a ceiling of
300 s (lowered by PNR_CEILING_S from the flow's 7200 s)"). The stop came
during placement, before "Routing globals", where `pnr.sh` of release 1.2
would have started the heap placer.

The progress rule run used the flow's own limits on seed 2, synthesized
with its own BUILD_ID, and ran beside `make -j2 test` in the same worktree.
Its `pnr.sh` was that of commit 497f10a and its report that of cb25cbb.
router1's table matched run 21's line for line in iterations and arcs, so
the placement was the one that stalled in runs 21 and 22. Routing was
slower than in run 21 under the load (782.67 s at 200,000 iterations
against 652.51 s), and the watcher stopped it 19 s after that line, with no
new line, when the window had slid past the point of 120,156 arcs at 501 s:

    pnr_watch: seed 2: ceiling 7200 s, at least 3000 arcs fewer, or none left, in every 300 s of routing
    pnr_watch: seed 2: stopped by the flow: router1 cut its remaining arcs by 2883 (from 120156 at 501 s to 117273) in the 300 s of routing up to 802 s, less than the 3000 of the progress rule
    pnr_watch:     Info:     197000 |    41864     155040 |  230   743 |    113912|       1.15     722.12|
    pnr_watch:     Info:     198000 |    42254     155650 |  390   610 |    113795|       5.97     728.09|
    pnr_watch:     Info:     199000 |    42718     156186 |  464   536 |    115385|      16.58     744.67|
    pnr_watch:     Info:     200000 |    43262     156642 |  544   456 |    117273|      38.00     782.67|

Its summary's result reads

    FAIL, stopped by the flow: router1 cut its remaining arcs by 2883 (from 120156 at 501 s to 117273) in the 300 s of routing up to 802 s, less than the 3000 of the progress rule

and keeps the last twelve lines of the table. `flow/pnr_seeds.py` over that
record gives the row `| 2 | static, router1 | - | 1309 | ... | FAIL,
stopped |` with the reason beneath the table. The seed ended after 21.8 min,
against 32, 41 and 61 min by hand.

Seed 3 ran through `make pnr-seed-3 PNR_RECORDS=build/runs`, partly beside
`make test`. Its table matched run 22's seed 3 (332,632 iterations), it
passed every check of its record with dsp 100.38 MHz and sram 122.29 MHz as
in run 22, and the watcher printed

    pnr_watch: seed 3: nextpnr ended with status 0 after 1200 s, smallest fall 70461 arcs in a 300 s window
    pnr: seed 3, placer static, nextpnr exit 0, ecppack ok, 1200 s, record build/runs/seed-3

with `usercode_check: PASS, USERCODE 0x4a3a4e7e = netlist BUILD_ID LUTs =
manifest build_id, release 1.2.0, seed 3, 2164161 bytes` in its summary.

Checked between lines as the watcher does while it waits, and not only at
each line as in the table above, the smallest fall of a finished seed is
21,894 arcs (the first attempt's seed 4), and seed 2 of run 21, the first
attempt and run 22 stops one line earlier than at the lines.

## Unit test

`make pnr-watch-test` (part of `make test`) runs the rule over four tables
in `tests/cases/` and the watcher around a stand-in for nextpnr (cases in
"Testbench", section "Place-and-route watch"). The fourth table is a slow
finish written by the test itself (`--write-slow`): the whole finished table,
with every batch that starts below 30,000 arcs taking 44.69 s, the batch
router1 printed at 338,000 iterations for run 23's seed 2. That lies between
the 30 s and 50 s of "Near the end of routing", so the rule without the
share stops it at 331,000 iterations (2,507 arcs from 16,319) and the
committed rule lets it finish after 3,061 s of routing. No seed on record
finished that slowly. The test also checks that the committed table is the
one the generator writes.

The output before the share, in `make test` on commit 4f4d791:

    stalled table: stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule (at 205000 iterations), as expected
    finished table: no stop, smallest fall 22042 arcs in a 300 s window, as expected
    garbled table: stopped by the flow: cannot parse router1 progress line 'Info:       4000 |      598       3401 |   56   944 |    210930|', as expected
    live, finished table: status 0, no stop, as expected
    live, stalled table: status 124 after 0.3 s, stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule, stand-in ended, as expected
    live, garbled table: status 124, stopped by the flow: cannot parse router1 progress line 'Info:       4000 |      598       3401 |   56   944 |    210930|', as expected
    live, ceiling of 2 s: status 124 after 2.1 s, stopped by the flow: ceiling of 2 s reached, as expected
    live, ceiling above the flow's: status 124, pnr_watch: a ceiling of 7201 s is above the flow's 7200 s, as expected
    live, status 0 without a table: status 124, watch failed: nextpnr ended with status 0 before router1 completed its table (state before), as expected
    live, heading without a line: status 124 after 2.2 s, stopped by the flow: router1 cut its remaining arcs by 0 (from 214255 at 0 s to 214255) in the 2 s of routing up to 2 s, less than the 3000 of the progress rule, as expected
    pnr_watch_test: 10 of 10 outcomes as expected

With the finished table given as the stalled one (`python3
flow/pnr_watch_test.py --work build/pnr-watch-test --stalled
tests/cases/pnr_progress_finished.txt` on commit c5ed835), the test failed
with exit status 1:

    stalled table: no stop (at 355293 iterations), WRONG
    live, stalled table: status 124 after 20.1 s, stopped by the flow: ceiling of 20 s reached, stand-in ended, WRONG
    pnr_watch_test: 8 of 10 outcomes as expected

`make -j2 --output-sync=target test` on commit 4f4d791 ended without an
error, with `pnr_watch_test: 10 of 10 outcomes as expected` among its lines
and `build-id-test: PASS, every step as expected` on the longer input list.

With the share, `make pnr-watch-test` on commit 7b621da:

    stalled table: stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule (at 205000 iterations), as expected
    finished table: no stop, smallest fall 22042 arcs in a 300 s window, as expected
    garbled table: stopped by the flow: cannot parse router1 progress line 'Info:       4000 |      598       3401 |   56   944 |    210930|', as expected
    slow table as written: tests/cases/pnr_progress_slow.txt matches the finished table slowed below 30000 arcs, as expected
    slow table: no stop (checked every second, 3061 s of routing), smallest fall 1480 arcs, as expected
    slow table, at least 3000 or to zero: stopped by the flow: router1 cut its remaining arcs by 2507 (from 16319 at 1707 s to 13812) in the 300 s of routing up to 2007 s, less than the 3000 of the progress rule (at 331000 iterations), as expected
    limits, no window_percent: refused: build/flow/pnr-watch-test/refused.conf: no window_percent, as expected
    limits, window_percent above 100: refused: build/flow/pnr-watch-test/refused.conf: window_percent above 100, as expected
    live, finished table: status 0, no stop, as expected
    live, slow table: status 0, no stop, as expected
    live, slow table, at least 3000 or to zero: status 124, stopped by the flow: router1 cut its remaining arcs by 2879 (from 16319 at 1707 s to 13440) in the 300 s of routing up to 2020 s, less than the 3000 of the progress rule, as expected
    live, stalled table: status 124 after 0.3 s, stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule, stand-in ended, as expected
    live, garbled table: status 124, stopped by the flow: cannot parse router1 progress line 'Info:       4000 |      598       3401 |   56   944 |    210930|', as expected
    live, ceiling of 2 s: status 124 after 2.1 s, stopped by the flow: ceiling of 2 s reached, as expected
    live, ceiling above the flow's: status 124, pnr_watch: a ceiling of 7201 s is above the flow's 7200 s, as expected
    live, status 0 without a table: status 124, watch failed: nextpnr ended with status 0 before router1 completed its table (state before), as expected
    live, heading without a line: status 124 after 2.2 s, stopped by the flow: router1 cut its remaining arcs by 0 (from 214255 at 0 s to 214255) in the 2 s of routing up to 2 s, less than the 3000 of the progress rule, as expected
    pnr_watch_test: 17 of 17 outcomes as expected

Two bad inputs made it fail with exit status 1. With the stalled table given as the slow one
(`--slow tests/cases/pnr_progress_stalled.txt`):

    slow table as written: tests/cases/pnr_progress_stalled.txt differs from the finished table slowed below 30000 arcs, WRONG
    slow table: stopped by the flow: router1 cut its remaining arcs by 0 (from 214060 at 0 s to 214060) in the 300 s of routing up to 300 s, less than the 3000 of the progress rule (checked every second, 0 s of routing), smallest fall 0 arcs, WRONG
    live, slow table: status 124, stopped by the flow: router1 cut its remaining arcs by 2349 (from 118848 at 462 s to 116499) in the 300 s of routing up to 763 s, less than the 3000 of the progress rule, WRONG
    pnr_watch_test: 14 of 17 outcomes as expected

and on a copy of the watcher, the test and its tables with `window_percent
= 100` in the limits file, which is the old rule:

    slow table: stopped by the flow: router1 cut its remaining arcs by 2507 (from 16319 at 1707 s to 13812) in the 300 s of routing up to 2007 s, less than the 3000 of the progress rule (checked every second, 1975 s of routing), smallest fall 2507 arcs, WRONG
    live, slow table: status 124, stopped by the flow: router1 cut its remaining arcs by 2879 (from 16319 at 1707 s to 13440) in the 300 s of routing up to 2020 s, less than the 3000 of the progress rule, WRONG
    pnr_watch_test: 15 of 17 outcomes as expected

## Not checked

* Runs 10 to 19 left no logs, so the rule was derived from the tables of
  runs 20, 21, 22 and the first release 1.2 attempt, and only the ceiling
  rests on all thirteen runs.
* Neither `make pnr-seeds` nor `make release` was run with the watcher.
  The three real runs above are single seeds, so seeds 1 and 4 were not
  routed under it.
* The heap placer's run after a failed static one was not exercised. The
  ceiling run shows only that a stop during placement does not start it.
* A router that stops printing was shown with the stand-in only (a window
  of 2 s), and the stop of seed 2 at 802 s came 19 s after its last line.
* The share rests on the last eleven lines of fifteen finished seeds and
  on one whole table. No seed on record finished slowly, so the slow table
  is made from recorded figures, not recorded as a whole, and the share has
  not yet let a real seed through that the old rule would have stopped.
  Run 23's seed 2 is the only stall on record below 30,000 arcs, and its
  lines after 741 s and between 464 and 498 s were not kept.
* A loop that cuts more than a tenth of its arcs in every window is not
  stopped by the rule. Only the ceiling bounds it.
* The threshold holds the smallest finished fall in these runs with a
  margin of 7.3. A netlist that routes much more slowly, or a much heavier
  load than a release run, can come closer, and each run's summary now
  gives its own smallest fall under "Ceiling and progress rule" to watch
  that.
