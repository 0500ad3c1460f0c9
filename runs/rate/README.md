# Rate run

The full-length rate run of "Testbench and cases", section "Rate run", under
Verilator 5.046 on the RTL of commit 01f628e and the testbench of the
commit that carries this record. The same run on the RTL of commit 4be293d,
before the prefetcher's return register, gave the same figures.

    make rate-run

The case (`build/tb/rate/rate.case`, written by `tb/rate_run.py`) has
60,136 samples. Sixteen tones play 32 back-to-back gates of 1024 samples,
each tone 32 segments of 32 samples a gate, so every tone plays 1024
segments and cycles its 16-segment cache 64 times. The host posts 900
segments in 25 requests of 36 from sample 1024 while the gates play, and 900
more from sample 33536 with the controller idle. The run took 3107 µs of
simulated time and 85 s of wall time, about 120 s for the whole target
with the build (`RATE PASS`, exit 0), and compared all 60,136 samples of the eight
ions with the model without a mismatch.

Two things changed in the testbench since the first record (commit 68136ca).
The testbench now times every case access against the 300-sample write
slack, and the rate run's uploads, posted in bulk to measure the path's
rate, run 700 samples and more behind their sample by design, so the rate
run passes `+bulk_accesses`, which keeps the check that every access
executed and drops only the timing. And with the link register decode of
commit 834e414 the Verilator scheduler needed more than its default 100
zero-delay passes at the end of the play (`DIDNOTCONVERGE`), so the rate
build raises the limit to 1000. A build with the limit at 10,000 on commit
834e414 also passed, and commit b37250d and fd8aef1 passed at the default.

## Figures

| Figure | Measured | Requirement | Result |
|---|---|---|---|
| SRAM reads while playing | 60.000 M words/s | 60 M words/s, no underrun | met |
| Upload while playing | 1.1174 M segments/s, 160.9 Mb/s of payload | none | |
| Upload while idle | 1.1172 M segments/s, 160.9 Mb/s of payload | none | |
| Each of links 0 to 3 | 120.0000 M words/s, 1.920000 Gb/s of payload | 1.92 Gb/s | met |

The SRAM reads were counted at the SRAM pins by the monitor. After the start
trigger they came in 1005 rounds of exactly 64 words (16 bursts, one per
tone at each segment boundary), 64,320 words from the first round to the
last over 1072.000 µs. With the 1152 words read before the start (18
segments a tone) and the last round, the reads were exactly the 65,536
words of the 16,384 played segments, and none went elsewhere.

The upload rates are the segments after the first over the time from the
first word of the first segment to that of the last, at the SRAM pins, with
144 payload bits a segment. The upload while playing reached the SRAM from
1158.8 to 1963.4 µs, inside the play's reads, and the idle one from 2242.5 to
3047.1 µs, after the last gate-active word. Every one of the 7200 uploaded
words was written once and read back equal from the SRAM model at the end.
In the span of the play's reads the writes averaged 3.36 M words/s, so the
SRAM carried about 64 of its 120 M words/s while both ran.

The link rates are the words after the first on each lane over the time
from the frame-start word to the last word, times four lanes, with 16
payload bits a word. Every lane of every link delivered 60,211 words, one in
every slot. UNDERRUN, TONE_ERRORS and ERRORS bit 4 read zero after the play
and at the end, SEGMENTS_WRITTEN read 2824, and all 60,136 samples of the 8
ions matched the model.

From `build/tb/rate/figures.txt`:

    SRAM reads: 64320 words in 1005 fetch rounds over 1072.000 us, 1152 words before the start, 64 to 64 words a round, 3.36 M writes/s in the same span
    SRAM reads while playing, M words/s      60.000  met
    upload playing, M segments/s             1.1176
    upload idle, M segments/s                1.1174
    link 0, payload Gb/s                     1.920000  met
    RATE PASS

From `build/tb/rate/sim.log`:

    Ethernet: 110 requests, 110 replies, 0 repeated, 0 refused, 1 ARP and 1 echo replies
    SRAM 65536 reads, 11296 writes, 0 reads of unwritten words
    TB PASS build/tb/rate/rate.case

## Planted fault

With `make rate-run RATE_OUT=build/tb/rate-fault RATE_PLUSARGS=+rate_sram_slot=10`
the prefetcher may start a burst in only one sram cycle of ten, 12 M bursts/s
against the 15 M/s that play needs. Tones 14 and 15 underran, ion 7 left
the model at sample 2624, and the run failed (make exit status 2):

| | Normal | `+rate_sram_slot=10` |
|---|---|---|
| SRAM reads while playing | 60.000 M words/s, met | 45.520 M words/s, MISS |
| UNDERRUN | 0 | 0x0000C000 |
| Samples differing from the model | 0 | 241,138 |
| SRAM read words | 65,536 | 6456 |
| Result | RATE PASS | RATE FAIL |

    problem: testbench: read 0x20403 returned 0x0000c000, expected 0x00000000 under mask 0xffffffff
    problem: testbench: 241138 samples differ from the model
    problem: miss: SRAM reads while playing, M words/s 45.520, below 60
    RATE FAIL

With `RATE_TIMEOUT=20` the run was stopped after 20 s of wall time and
failed with `time-out after 20 s of wall time`, an unreadable last log line
and every figure missing.

An earlier version of the case posted 1800 segments in each upload. At the
measured rate the upload while playing ran past the play, the idle upload
started late and the links overran the receive buffer, and that run failed
on exactly these checks. The case now posts 900 segments each time.

## Not measured

* The upload rate is set by the controller's request path, not by the cable.
  A request of 181 accesses is 1534 bytes on the wire, 12.27 µs at 1 Gb/s,
  so the cable would carry 2.93 M segments/s. Where the time goes was not
  measured.
* Because the uploads reach only 4.5 M words/s, the arbiter was never asked
  for the 60 M words/s left to writes. The SRAM's own limit of 120 M words/s
  was not approached.
* Only 32-sample segments, one seed, the reference at nominal, the PHY at
  its default offset (300 ppm, ±20 ppm wander) and the SRAM windows of the
  assumed figures in "SRAM I/O timing budget" were run. Repeat mode, wait
  triggers and the synthesized netlist were not.
* The uploaded segments are never played, so their words are checked in the
  SRAM model only, not through the caches.
