# OOC run 2: pipelined frame unit

We split the three long frame unit paths of run 1 with registers:

* The spacing check now reads one slot's commit time into a register, forms
  the distance in the next cycle and tests its range in the third. The check
  of eight slots ends at step 12 of the submit sequence instead of step 8.
* The head scan registers each slot before comparing it with the best so
  far, so a scan takes ten cycles instead of eight.
* The commit-time match is registered in cycle 0 and the commit is decided in
  cycle 1. The drift update moved one cycle later to match, so the trees
  still deliver sample n in cycle 2 of sample n + 1.

The bit-exact self-check of the datapath was repeated after the change with
the same result (no mismatch in 6 × 3000 samples).

| Unit | fmax run 1 (MHz) | fmax run 2 (MHz) | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| frame_unit | 84.80 | 136.80 | 2735 | 200 | 3225 | 2 |

The worst path is now the discard bookkeeping, from the submit state through
the count of discarded updates into the 32-bit UPD_DISCARDED counter:

```
Info:   clk-to-q  0.40  0.40 Source write_word_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.31 Source discarded_count_TRELLIS_FF_Q_31.DI
Info: 2.91 ns logic, 4.40 ns routing
```

The tone engine (167.28 MHz) and the mixer with conditioning (176.65 MHz)
were not changed. All three units meet 120 MHz with seed 1. Other seeds were
not run.
