# Release run attempts of release 1.5.1

`README.md` beside this file is the generated record of the release 1.5.1
run. This file keeps the attempts that did not become a record.

## Attempt 1, commit 53c2b3a (stopped by hand)

`make release` in a clean clone with an empty HOME, started 04:20 UTC on
the framer's stale-ring rule and its tests. The model figures passed
(1 min 32 s) and the other steps were running when, five minutes in, the
separate place and route of the same netlists (run 34,
`runs/pnr-history/34-framer-stale-rule/`) ended with the committed seed
missing eth at 121.91 MHz. nextpnr is deterministic for a netlist and a
seed, so the attempt's pnr-seeds step would have failed the same way, and
it was stopped. The fix registers the frame class of `net_rx` (commit
8a7816d). Nothing of the attempt was kept.
