# Rate run

The full-length rate run of "Testbench and cases", section "Rate run", under
Verilator 5.046 on commit ae9c6b0 of the testbench branch, which carries the
segment block RTL of commit 37a6207 (later commits of that RTL change
documents only).

    make rate-run

The case (`build/tb/rate/rate.case`, written by `tb/rate_run.py`) has
60,136 samples. Sixteen tones play 32 back-to-back gates of 1024 samples,
each tone 32 segments of 32 samples a gate, so every tone plays 1024
segments and cycles its 16-segment cache 64 times. The host uploads 864
segments from sample 1024 while the gates play and 864 more from sample
33536 with the controller idle, each time as 12 segment blocks of 72 with two
requests in flight. The run took 2397 µs of simulated time and 75 s of wall
time, about 4 minutes for the whole target with a build on one job.

Every figure met its requirement, and all 60,136 samples of the eight ions
matched the model. That run still ended `RATE FAIL`, because the testbench's
command FIFO check then expected a SEG_ADDR entry for every segment of a
block, where the design writes one for the whole block. The check now takes
one per block.

The release run (`runs/release/`, commit bca3725) ran the target again from
a clean clone and ended `RATE PASS` in 3 min 16 s: SRAM reads 60.000 M
words/s while playing with no underrun, uploads 4.7232 M segments/s while
playing and 4.7122 M idle, 1.920000 Gb/s of payload on each link, and all
60,136 samples equal to the model.

From release 1.1 the library's segments carry flag codes 0, 1 and 2 at
random (303, 358 and 363 of them) and every tone has random PHASE_STEP_A
and B, so the rates hold with the phase step in play. The release 1.1 run
(`runs/release/`, commit 1b5c7f1) ended `RATE PASS` in 2 min 24 s with the
same rates: 60.000 M words/s, 4.7232 M segments/s while playing and 4.7122
M idle, 1.920000 Gb/s on each link, and all 60,136 samples equal to the
model.
The release 1.2 run (commit 5543b68) ended `RATE PASS` in 2 min 10 s with
the same figures, the flash engine idle beside the play. The release 1.3
run (commit 8cefac4) ended `RATE PASS` in 2 min 2 s, with uploads at 4.7238
M segments/s while playing and 4.7122 idle and the other figures unchanged.

## Figures

| Figure | Before (SEG_DATA writes, RTL of 01f628e) | Segment blocks (RTL of 37a6207) | Requirement | Result |
|---|---|---|---|---|
| SRAM reads while playing | 60.000 M words/s | 60.000 M words/s | 60 M words/s, no underrun | met |
| Upload while playing | 1.1174 M segments/s, 160.9 Mb/s | 4.7236 M segments/s, 680.2 Mb/s | 2.5 M segments/s | met |
| Upload while idle | 1.1172 M segments/s, 160.9 Mb/s | 4.7122 M segments/s, 678.6 Mb/s | none | |
| Each of links 0 to 3 | 1.920000 Gb/s | 1.920000 Gb/s | 1.92 Gb/s | met |

The before column is the record of the earlier run, which posted 900
segments each time in 25 requests of 36.

From `build/tb/rate/figures.txt`:

    uploads: 2752 segments in 39 segment blocks, 0 by SEG_DATA writes, 37 requests sent with another in flight
    SRAM reads: 64320 words in 1005 fetch rounds over 1072.000 us, 1152 words before the start, 64 to 64 words a round, 3.22 M writes/s in the same span
    upload playing: 864 segments from 449462 to 632162 ns
    upload idle: 864 segments from 1532721 to 1715862 ns
    SRAM reads while playing, M words/s      60.000  met
    upload playing, M segments/s             4.7236  met
    upload idle, M segments/s                4.7122
    link 0, payload Gb/s                     1.920000  met
    problem: testbench: write 0x10000 = 0x00000001 was queued, but no such entry entered the command FIFO
    RATE FAIL

From `build/tb/rate/sim.log`:

    Ethernet: 55 requests, 55 replies, 0 repeated, 0 refused, 1 ARP and 1 echo replies
    SRAM 65536 reads, 11008 writes, 0 reads of unwritten words

The upload while playing reached the SRAM from 449.5 to 632.2 µs, inside the
play's reads, and the idle one from 1532.7 to 1715.9 µs, after the last
gate-active word. Every uploaded word was written once and read back equal
from the SRAM model. The 2752 segments are the 1024 of the setup and the two
uploads. UNDERRUN, TONE_ERRORS and ERRORS bit 4 read zero after the play and
at the end, and SEGMENTS_WRITTEN read 2752.

A block of 72 segments is 12.24 µs on the cable, which would allow 5.88 M
segments/s. The run reaches 4.72 M/s, because each request also waits for
its copy out of the receive frame FIFO (store and forward, at line rate)
before it executes. How the remaining time splits was not measured.

## Release 1.4 pipeline: 32-sample and spread segments

`make rate-run TB_JOBS=2` on commit 95d7718 of the testbench branch, which
carries the release 1.4 SRAM pipeline of commit ed23614 (registered stages
between the core and the caches, arbiter credits, start decided on dsp),
ran both layouts of `tb/rate_run.py` in 3 min 48 s with the build. Both
ended `RATE PASS`.

The fixed layout is the run above, unchanged. The spread layout keeps the
32 gates of 1024 samples, the sequence, the phase steps and the uploads,
and gives each tone, in each of the four gates, a run of 25 to 27 segments
of 32 to 47 samples that holds every one of the sixteen lengths and ends
exactly at the gate's end. The library holds 1663 segments, and the play
reads 13,302 of them. Segments longer than 32 samples need fewer words, so
the play asks for 48.713 M words/s instead of 60. The read rate over the
play is therefore reported without a requirement, and the 60 M words/s
target is taken at the fastest run of 64 read words after the start, where
the SRAM fetched as fast as the play let it.

| Figure | Fixed, release 1.3 run | Fixed, 1.4 pipeline | Spread, 1.4 pipeline | Requirement | Result |
|---|---|---|---|---|---|
| SRAM reads while playing | 60.000 M words/s | 60.000 M words/s | 48.717 M words/s (play needs 48.713) | none for spread | |
| Fastest 64 read words | | | 120.000 M words/s | 60 M words/s | met |
| Underrun while playing | none | none | none | none | met |
| Upload while playing | 4.7238 M segments/s | 4.7242 M segments/s | 4.7071 M segments/s | 2.5 M segments/s | met |
| Upload while idle | 4.7122 M segments/s | 4.7122 M segments/s | 4.7122 M segments/s | none | |
| Each of links 0 to 3 | 1.920000 Gb/s | 1.920000 Gb/s | 1.920000 Gb/s | 1.92 Gb/s | met |

In both layouts every one of the 60,136 samples of the eight ions matched
the model, UNDERRUN read 0 after the play and at the end, and every uploaded
word was written once and read back from the SRAM model. The SRAM read
exactly the played words (65,536 and 53,208 with the 1,152 words of the
prefill), and no cache was written at a fill count of 16.

From `build/tb/rate/spread/figures.txt`:

    case build/tb/rate/spread/rate.case: 60136 samples, 16 tones x 32 gates of 1024 samples in segments of 32 to 47 samples, 13302 played, 1663 in the library, uploads of 864 segments while playing and idle
    simulated 2691 us to the end of the case, wall 71 s
    compared 60136 samples of 8 ions with the model, 0 mismatches
    uploads: 3391 segments in 56 segment blocks, 0 by SEG_DATA writes, 54 requests sent with another in flight
    SRAM reads: 52056 words over 1068.525 us, 1152 words before the start, the play needs 48.713 M words/s, the fastest 64 words in 525.0 ns
    SRAM reads while playing, M words/s      48.717
    SRAM reads, fastest 64 words, M words/s  120.000  met
    upload playing, M segments/s             4.7071  met
    link 0, payload Gb/s                     1.920000  met
    RATE PASS

The first words of the bursts at the SRAM pins, counted by the sram cycle
of the sample in which they were registered (0 to 3 from the start
trigger's sample grid), were taken from the two rate logs:

| Layout | Cycle 0 | Cycle 1 | Cycle 2 | Cycle 3 | Tones reaching all four |
|---|---|---|---|---|---|
| fixed | 140 | 72 | 10,570 | 5,314 | 11 of 16 |
| spread | 406 | 43 | 12,451 | 114 | 15 of 16 |

Both layouts reach every cycle, and most bursts start in cycle 2 in both.
The spread changes which tones ask at the same time more than it changes
the cycle in which the bursts begin. Whether this covers every offset at
which a burst lands in a cache against the returned fill was not measured,
because the testbench does not follow the return stages.

## The upload check fails on a bad input

`make rate-run RATE_OUT=build/tb/rate-kind1 RATE_PLUSARGS=+segment_writes`
on commit 93d5476, before segment blocks, sent the same uploads as SEG_ADDR
and SEG_DATA writes and failed on the new requirement alone (make exit
status 2):

    upload playing, M segments/s             1.1093  MISS
    problem: miss: upload playing, M segments/s 1.1093, below 2.5
    RATE FAIL

The planted fault of the earlier record (`+rate_sram_slot=10`) and the
wall-time limit were not run again.

## Not measured

* Segments of 32 samples, and of 32 to 47 samples in the spread layout, one seed, the reference at nominal, the PHY at
  its default offset (300 ppm, ±20 ppm wander) and the SRAM windows of the
  assumed figures in "SRAM I/O timing budget" were run. Repeat mode, wait
  triggers and the synthesized netlist were not.
* The uploaded segments are never played, so their words are checked in the
  SRAM model only, not through the caches.
* The writes averaged 3.22 M words/s over the play's span, so the SRAM's
  write share was still far from its limit of 120 M words/s.
