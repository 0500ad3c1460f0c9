# Release run attempts of release 1.5

`README.md` beside this file is the generated record of the release 1.5
run. This file keeps the attempts that did not become a record.

## Attempt 1, commit 36aa748 (stopped by hand)

`make release` in a clean clone with an empty HOME, started 23:27 UTC. The
model figures passed (1 min 24 s) and the test, pnr-seeds and sim-netlist
steps were running when the run was stopped by hand about ten minutes in.
Probes on the same RTL had shown that a run of 16 or more one-sample gates
without segments between two gates with sixteen tones underran at the
second gate's first sample, and that a pass beginning with a one-sample
gate without segments was armed before the next gate's caches were filled,
so a start right after armed underran in frame sample 2. Both come from
the 16-entry descriptor FIFO and the arm rule, which changed next (512
descriptors in block RAM, the arm waiting for the first gate with
segments), so the run's figures would not have been those of the release.
Nothing of it was kept.

## Attempt 2, commit 336f2bc (stopped by hand)

The same driver, started 23:46 UTC on the RTL with the 512-entry descriptor
FIFO and the new arm rule. While it ran, a reading review of the walk
(design review rows 43 to 47) found that the walk's yield kept it from its
turn at the tables while host commands queued, and a one-cycle gap in the
arm lock. Both were mended in the prefetcher, so the run was stopped by
hand after 24 minutes, with its four seeds still in placement, and nothing
of it was kept. Attempt 3, on commit 8e2d57b, is the record.
