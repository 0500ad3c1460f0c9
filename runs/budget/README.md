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
