# Faults of release 1.4 found at the pins, and their cases

Each fault below was found by driving the top-level pins with the default
and the simulation parameter sets: the first four on release 1.4 (commit
62b610d), the last two by probes of the first mend (commit 36aa748), and
they are in release 1.4 as well. Each has a case that fails on the older
RTL and passes on release 1.5. The
cases were run on release 1.4's RTL with release 1.5's testbench (the
`rtl/` folder of 62b610d in a copy of commit 36aa748, `make sim` with
those cases) and on release 1.5 (`make sim`, 84 of 84 pass on 36aa748).

| Fault | Case | Release 1.4 | Release 1.5 |
|---|---|---|---|
| A run of gates without segments ends in an underrun of every tone | `short_gates_run`, `one_sample_gates`, `one_sample_gates_repeat` | FAIL | PASS |
| The lost flag is clear at power-up, after a dsp reset and while dsp is held | `dsp_reset_lost`, and the lost-flag check of every case | FAIL (every case) | PASS |
| A dsp reset counts a ring tag error about two times in three | `dsp_reset_tag_errors` | FAIL | PASS |
| The phase-valid crossing into the reference monitor has no routed bound | the crossing check of the release run | row without a bound | bounded, see `runs/pnr/seed-*/crossings.md` |
| A gate with segments behind a run of short gates underruns at its first sample | `segments_after_short_gates_16`, `_48`, `_600`, `_repeat` | FAIL (36aa748: 16 and more such gates) | PASS |
| A pass that begins with a short gate without segments is armed before the next gate's caches are filled | `first_gate_empty_armed_0`, `_3` | FAIL | PASS |

## Short gates

The gate walk spent 29 sram cycles on every gate, with or without
segments: the sequence entry, the duration and the sixteen tone entries
one per cycle, then the ownership handshake. That is 7.25 samples a gate,
so a run of one-sample gates emptied the 16-entry descriptor FIFO after
about 20 gates and the sequencer found no descriptor:

    FAIL: read 0x20403 returned 0x0000ffff, expected 0x00000000 under mask 0x0000ffff
    FAIL: the gate-active flag is set for 28 samples from sample 0, expected exactly 534
    FAIL: the gate-active flag is set for 20 samples from sample 0, expected exactly 200

The walk now reads the sequence list and the durations as a pipeline, one
entry per sram cycle, and pushes a gate without segments as soon as its
duration comes back. The duration table keeps a bit for whether any tone
of the gate has segments, written at commit. Runs 32 (the walk alone) and
33 (the release) place and route it on all four seeds.

## Lost flag

The sequencer reset `frame_lost` and `sample_lost` to 0, and the status
delay of the datapath to all zero, so STATUS bit 6 and led[1] were clear
while dsp was held, and the first samples that dsp wrote after it found its
sample phase again left as data words with the lost flag clear:

    FAIL: 20 link words left with the lost flag clear between power-up and the next accepted re-arm
    FAIL: led[1] is 0 while dsp is held in reset, expected lit for the frame lost
    FAIL: read 0x00002 returned 0x0000183d, expected 0x00000040 under mask 0x00000040

Both flags now reset and power up set, the status delay resets to lost
samples, `sample_lost` is held set while dsp has no sample phase, and the
loss synchronizer into dsp resets to a loss. The re-arm crossing no longer
gives a pulse at the release of a dsp reset after an odd number of REARMs,
which the loss had masked until then.

## Ring tag errors after a dsp reset

While dsp is held the framer reads the three stale slots in turn, and the
first tag that dsp writes after the release was counted as an error
whenever the stale cycle had left the in-order count at 1 or 2:

    FAIL: ring tag error on link side 0 (TAG_ERRORS) inside the holdover stretch of the dsp reset at 120183 ns
    FAIL: read 0x30002 returned 0x00000001, expected 0x00000000 under mask 0xffffffff

A tag that breaks order is now counted only when the ring is not stale.
The testbench had turned this check off after every domain reset, and now
checks tag errors after every reset to the end of the case. On seed 1 the
PLLs lose lock 1.6 µs after the switch to holdover and the link sides
restart, which hides the fault, so both dsp reset cases run with
`+seed=9`, on which the PLLs ride through the switches.

## Phase-valid crossing

The three phase-valid flags reached the monitor through the synchronizer
that also took the asynchronous PLL locks, whose row carried no bound
(3.13 to 3.84 ns unchecked in run 31). They now have a synchronizer of
their own, fed straight from the phase finders' flops, whose row is
bounded at one eth period (8.0 ns with the skew term). The PLL locks keep
a row without a bound, because a lock output is not launched by a clock
edge.

## Gates with segments behind short gates

With 16 descriptors the walk could not reach a gate with segments behind
more than 15 gates without segments until they began to play, and
sixteen first segments could not be fetched in the samples left. The arm
covered only the first gate, so a pass that began with a one-sample gate
without segments was armed before the caches of the gate after it were
filled. On the RTL of commit 36aa748, with the testbench of release 1.5:

    segments_after_short_gates_16: underrun of tones 0xffff in dsp sample 81 of the frame
    segments_after_short_gates_16: the gate-active flag is set for 97 samples ..., expected exactly 144
    first_gate_empty_armed_0: underrun of tones 0xffff in dsp sample 2 of the frame

On release 1.4's RTL the slower walk also fails `_48`, `_600` and `_repeat`
on their own checks, while `_16` plays correctly there and fails only on
the lost flag. The descriptor FIFO now holds 512 descriptors in block RAM,
and a pass is armed once its first gate with segments is latched and its
caches filled (or at its last gate, or once its gates without segments fill
the FIFO).
