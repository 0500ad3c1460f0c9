# Ring tag errors after short dsp runs (release 1.5.1)

The framer of release 1.5 (commit 1a0958a) left its stale state on the
first out-of-order tag that was not the stale one. When dsp is released and
held again after one or two samples, the ring holds those samples beside an
older slot, for example 0x9F, 0x18, 0x19 read in turn. The jump from 0x19 to
0x9F is not the stale tag, so the framer took the ring as fresh, saw 0x18
to 0x19 as an in-order run, and counted a tag error at every 0x19 to 0x9F
while dsp was held. Commit 0b0e759 keeps the ring stale from a stale tag or
start-up until data resume, and data resume only on the third in-order tag
("Clock and reset plan", section "Sample ring").

Both framers were run with the testbench of this branch. The old one is the
`rtl/link/link_framer.sv` of 1a0958a in a scratch copy of commit 8d77ad4
with the new case, built into a separate build folder. The new one is the
branch itself (RTL of 0b0e759).

| Check | Framer of 1a0958a | Framer of 0b0e759 |
|---|---|---|
| `dsp_reset_short_runs` | FAIL (83 failures) | PASS |
| TAG_ERRORS, both sides, at the end | 110 and 110 | 0 and 0 |
| LINK_STATUS, ERRORS at the end | 0xB, 0xB, 0x100 | 0x3, 0x3, 0x0 |
| `dsp_reset_tag_errors` | PASS | PASS |
| `link_framer_tb.sv` of this branch | FAIL, 11 errors in 286 samples | PASS, 286 samples, 5 tag errors |
| `link_framer_tb.sv` of release 1.5 | PASS, 40 samples | FAIL, 3 errors in 40 samples |
| `make sim` (91 cases) | not run | 91 passed, 0 failed |
| `make sim-unit` (10 benches) | not run | 10 passed, 0 failed |

## Short dsp runs at the top level

The case language could not release dsp and hold it again within a
microsecond, because every reset line waits for the block to answer after
its release. `at S reset dsp N again R L M` now puts the release, R reads of
ID, L reads of LINK_STATUS and the second hold into one request (commit
8d77ad4). A read of ID takes 120 ns on the bus and one of LINK_STATUS
220 ns, so the second hold lands 120 + 120R + 220L ns after the release. A
first try with writes of ERRORS as padding gave nothing, because a write
takes the same 120 ns as a read. The testbench prints the samples that dsp
wrote into the ring in every run between two resets.

`dsp_reset_short_runs` has sixteen such repeats, each followed by the
re-arm, a clear of ERRORS and the reads of `dsp_reset_tag_errors`. The
timing of the runs is the same on both framers. On the old one the fault
shows after every run of one or two samples and never after runs of 0 or 3,
because three new samples make an ordinary stale ring:

| Repeat | R, L | Hold after release | Samples written | TAG_ERRORS after it, old framer |
|---|---|---|---|---|
| 1 | 5, 0 | 722 ns | 0 | 0 |
| 2 | 2, 2 | 800 ns | 0 | 0 |
| 3 | 4, 1 | 822 ns | 1 (0x18 in slot 1) | 13 |
| 4 | 6, 0 | 833 ns | 2 (0x17, 0x18 in slots 1, 2) | 27 |
| 5 | 3, 2 | 922 ns | 3 | 27 |
| 6 | 1, 3 | 900 ns | 2 | 41 |
| 7 | 4, 1 | 822 ns | 0 | 41 |
| 8 | 6, 0 | 833 ns | 2 | 55 |
| 9 | 4, 1 | 822 ns | 0 | 55 |
| 10 | 6, 0 | 833 ns | 2 | 69 |
| 11 | 3, 2 | 922 ns | 3 | 69 |
| 12 | 1, 3 | 900 ns | 2 | 83 |
| 13 | 2, 2 | 800 ns | 0 | 83 |
| 14 | 4, 1 | 822 ns | 1 | 96 |
| 15 | 6, 0 | 833 ns | 2 | 110 |
| 16 | 4, 1 | 822 ns | 0 | 110 |

On the old framer the first failure came in repeat 3:

    276003333 FAIL: ring tag error on link side 0 (TAG_ERRORS) inside the holdover stretch of the dsp reset at 273528 ns and the dsp reset at 275872 ns
    348500000 FAIL: read 0x30002 returned 0x0000000d, expected 0x00000000 under mask 0xffffffff
    348500000 FAIL: read 0x00005 returned 0x00000100, expected 0x00000000 under mask 0x00000100

On the new framer every read returned 0, and the log ends with:

    TAG_ERRORS 0 0
    dsp runs between two resets: 6 of 0 samples, 2 of 1, 6 of 2, 2 of 3, 15 longer
    TB PASS tests/cases/dsp_reset_short_runs.case

## Unit bench

On the new framer the bench of release 1.5 failed in exactly three places,
where it expected data on the second in-order tag after stale slots (tags
0x00, 102 and 202). The bench now follows the rule and adds the start-up
ring 0x4A, 0x4B, 0x4B, the two-sample rings 0x9F, 0x18, 0x19 and 0x17, 0x18,
0x19, and the one-sample ring 0x60, 0x43, 0x44, each followed by dsp
writing again. It checks the tag error count after every section. On the
old framer it failed with:

    start-up ring 0x4A, 0x4B, 0x4B: 7 tag errors counted so far, expected 0
    tag 0x9c: expected a zero word, lane 0 word 2109c
    two-sample ring 0x9F, 0x18, 0x19: 27 tag errors counted so far, expected 7
    tag 0x42: expected a zero word, lane 0 word 21042
    one-sample ring 0x60, 0x43, 0x44: 46 tag errors counted so far, expected 27
    tag 0x72: expected a zero word, lane 0 word 21072
    dsp writing again after the one-sample ring: 47 tag errors counted so far, expected 46
    tag 0x19: expected a zero word, lane 0 word a1019
    tag 0x00: expected a zero word, lane 0 word 21000
    tag 0x66: expected a zero word, lane 0 word 21066
    tag 0xca: expected a zero word, lane 0 word 210ca
    UNIT FAIL link_framer_tb, 11 errors in 286 samples

The old framer counted seven tag errors on the start-up ring, about one
every three samples on the rings 0x9F, 0x18, 0x19 and 0x60, 0x43, 0x44, and
one more when dsp wrote again after the second of them. It counted none on
0x17, 0x18, 0x19, whose old slot is the stale tag of 0x19. It sent data on the second in-order tag
after every stale ring, and once sent the stale sample 0x19 as data.

## Not covered

- The start-up ring with flops and memories at random was not driven at the
  top level, where the ring powers up as the simulator sets it. Only the
  unit bench covers it.
- The case runs on `+seed=9` alone, for the reason of known issue 24. On
  other seeds the PLLs may lose lock in the holdover stretch, and the run
  lengths were not measured there.
- Which run lengths a repeat reaches depends on where the release falls
  against the reference. Of the sixteen repeats only two give one sample,
  and `+dsp_runs=0123` fails the case if a change of timing loses a length.
- The case cannot run on the netlist, like every case with a dsp reset.
- The new case adds about 60 s of CPU time to every run of all cases
  (`make sim`, the coverage run and the planted faults).
