# Utilization of the sequencer and tone units

The phase step at segment boundaries (release 1.1) may add at most a tenth
of the LUT4 positions and a tenth of the flip-flops of the sequencer and
tone units of release 1.0. `baseline.md` holds those figures, measured on
the release-1.0 RTL of commit 082bf48 with `make unit-budget` before any
RTL change of release 1.1, and it is not changed afterwards.

`make unit-budget` synthesizes the whole design with `synth_ecp5 -nowidelut
-noflatten` after `read_slang --keep-hierarchy`, so that every module keeps
its own cells, and `flow/unit_budget.py` sums them per unit. The units are
the gate sequencer, the trigger inputs, the sixteen segment players, the
sixteen segment caches with their dual-clock FIFOs, and the sixteen tone
engines, which hold the spline evaluator, the phase accumulator and the
sin/cos table of a tone together. A CCU2C counts as two LUT4 positions and a
TRELLIS_DPR16X4 as six, the three slices it takes. The kept hierarchy stops
some optimization across module boundaries, so these figures are above those
of the flattened netlist that is placed and routed, and the two kinds of
figure are not compared with each other.

| Figure | Release 1.0 units | Limit of the change |
|---|---:|---:|
| LUT4 positions | 20,365 | 2,036 |
| flip-flops | 21,527 | 2,152 |
| DP16KD | 48 | reported |
| MULT18X18D | 48 | reported |

With `BUDGET_BASELINE=runs/budget/baseline.md` the target compares a later
commit with this record, and it counts every cell added anywhere in the
design against the limit, register decode and read-back included.

## After the phase step

`phase-step.md` is the same target on commit d8744bc, the release-1.1 RTL
with the phase step, the host port fixes and the read-only write rule,
compared with the baseline (`make unit-budget
BUDGET_BASELINE=runs/budget/baseline.md`). The difference is taken over the
whole design, so it also holds the cells of the host port changes.

| Figure | Release 1.0 units | Added by release 1.1 | Limit | Within |
|---|---:|---:|---:|---|
| LUT4 positions | 20,365 | 1,400 | 2,036 | yes |
| flip-flops | 21,527 | 1,472 | 2,152 | yes |
| DP16KD | 48 | 0 | reported | |
| MULT18X18D | 48 | 0 | reported | |

Inside the units the tone engines grow by 1,088 LUT4 positions and 384
flip-flops, the 20-bit table angle register and its adder, the two step
registers' selection and the latched flag code of each tone. The datapath
grows by 203 LUT4 positions and 1,063 flip-flops, the 1,024 step flip-flops
with their write enables and the distributed-RAM copy that the read-back
takes (16 TRELLIS_DPR16X4) instead of a multiplexer over every step
register. The first version of the RTL (commit f92c48b), with that multiplexer, added 1,996
LUT4 positions and 1,412 flip-flops against the same baseline.
