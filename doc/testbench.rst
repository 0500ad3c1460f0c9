=====================
Testbench and cases
=====================

The top-level testbench runs ``amber_top`` under Verilator with behavioural
models of the PLLs, edge-clock cells and serializers, a pipelined SRAM model
that checks its setup and hold windows, and one receiver per link that
recovers words from the frame-clock lane. The host port is replaced by a
bus-functional model at its master boundary (module ``host_port`` in
``tb/``), which drives the register bus as the protocol engine will.

A case in ``tests/cases/`` is read by the reference model through its C
interface (``model/include/amber_case.h``). The model turns the case into a
list of operations for the testbench (bus writes and reads, triggers, resets,
reference events) and computes the expected lane values of every ion for
every sample from the first frame start. The testbench performs the
operations, aligns the received words to the first word with the frame-start
flag, and compares every sample of every ion inside the case's compare
windows. It fails on any mismatch, on an unexpected misalignment flag, on a
latency other than the fixed one, on ions leaving in different sample slots,
and when it compared nothing.

Case format
===========

A case is a text file with one directive per line. ``#`` starts a comment.
Numbers are decimal, or hexadecimal with ``0x``. Directives before the first
``at`` line are setup, done in order before the first start trigger. Times are
samples relative to the first frame start (sample 0).

=====================================================  =====================================================
Directive                                              Meaning
=====================================================  =====================================================
``length N``                                           samples to model and receive from sample 0
``compare FIRST LAST``                                 a compare window; more than one may be given; without
                                                       any, the whole length is compared
``tone T ftw F phase P sign S``                        next ftw, start phase and drift sign of tone T
``segment A DUR C0 C1 C2 C3 [flags F]``                encode a cubic in amplitude LSBs at segment address A
``segraw A W0 W1 W2 W3``                               raw 36-bit words at segment address A
``gate G DUR T:A:N ...``                               gate G of duration DUR, tone T from segment A, N
                                                       segments; tones not named have none
``sequence I G [wait K] [last]``                       sequence entry I
``condition ION GI GQ K OI OQ``                        conditioning of an ion
``update TIME|asap [ftw] [delta0 V] [rate V]``         queue an update (``ftw`` takes the current tone values);
                                                       ``expect refused`` may follow
``arm [repeat]``                                       arm write
``disarm``                                             arm write with bit 0 clear
``rearm``                                              re-arm write (REARM), expected to be accepted
``at S start``                                         start trigger so that a frame starts at sample S
``at S trigger K``                                     trigger K so that a waiting gate starts at S
``at S <setup directive>``                             a host write issued at about sample S
``at S reset DOMAIN SAMPLES``                          hold dsp, sram, link_l, link_r, eth or rgmii_rx in reset
``at S reference stop|chatter|restore|freq KHZ``       reference event
``at S abort``                                         abort write
``at S read ADDR VALUE [mask M] [status S]``           read and check a register
``capture now|frame``                                  start a capture now (only with ``at S``) or at the next
                                                       frame start
``at S readback ION|A-B|all [FIRST COUNT]``            read the capture buffer of one ion, a range of ions or
                                                       all eight, addresses FIRST to FIRST + COUNT − 1 (all
                                                       2048 by default), and check it against the model
``at S force epoch_mismatch|divider_phase P``          test hooks of the clock models
``at S expect zero N``                                 from S, N samples of zero words with the lost flag
=====================================================  =====================================================

A write issued ``at S`` reaches the controller within a few microseconds of
sample S. Cases only use such writes where the outcome does not depend on the
exact sample, for example an update with an explicit commit time, a rewrite
of a sequence entry that is already latched, or a segment outside the gates
in play.

A comment line of the form ``# sim: +name=value ...`` passes plusargs to the
simulator for that case only, for example a reference drift
(``+ref_ppm=30``) or a forced divider start phase (``+divider_phase=1``).
The reference model ignores it like any other comment.

Running the cases
=================

``make sim`` builds the Verilator model of ``amber_top`` with the RTL, the
primitive models and the testbench, links the reference model, and runs every
case in ``tests/cases/``, three at a time. It prints one line per case and a
last line ``N passed, N failed``, and it fails when a case fails or when no
case ran. ``make sim-case CASE=name`` runs one case and shows its whole log.
Every log is kept in ``build/tb/logs/``.

``make sim-coverage`` runs every case again in a build with line coverage
and prints the RTL line coverage per file and in total. It fails below
``TB_COVERAGE_MIN`` (90 %), but not on failing cases, which ``make sim``
reports. ``TB_PLUSARGS`` passes plusargs to every case of ``sim``,
``sim-case`` and ``sim-coverage``, for example ``TB_PLUSARGS=+seed=7``.

``make lint`` is the lint step of CI. It runs ``verilator --lint-only -Wall``
on every RTL file with the primitive models in ``tb/models/``, and the waived
warnings are listed with their reasons in ``tb/lint_waivers.vlt``.
``make tb-lint-models`` lints the primitive models alone. ``make sim-x`` runs
the design with the real host port under Icarus in four-state mode and fails
if any output other than the SRAM data bus is unknown or floating during the
2 µs from 60 µs after power-up (``+x_check_us``). It fails with Icarus's
message when Icarus cannot build the design.

Models
======

The primitive models in ``tb/models/`` have the ports and parameters of the
Yosys black boxes, so the RTL instantiates them unchanged.

``EHXPLLL`` measures CLKI and locks once it has seen steady periods for the
settle time (``+pll_lock_ns``, 2 µs by default). The rising edges of the
feedback output then coincide with those of CLKI, and every other output is
placed from its CPHASE and FPHASE, with zero phase at ``CPHASE = DIV - 1``. The
model moves its grid to the reference on every edge where all output grids
repeat together (every edge for PLL A, B and C, every fifth for PLL D), so
the outputs follow the reference's drift. After a period that steps by more
than 0.5 % or a missing edge the model stops following its input. The VCO
runs on from its last period and drifts, LOCK stays high for the unlock
detection time after the last good edge and then drops, and at the next lock
the outputs jump to the new grid without a pulse shorter than a quarter
period. The datasheet gives no figures for this, so the model uses assumed
ones:

===============================  =======  ============================================
Figure (assumed)                 Default  Plusarg
===============================  =======  ============================================
unlock detection time            1.6 µs   ``+pll_unlock_ns``, 16 periods of the 10 MHz
                                          feedback
VCO drift while unlocked         1 %/µs   ``+pll_drift_per_us``, slower when the input
                                          stopped or slowed, faster when it sped up,
                                          at most 10 %
===============================  =======  ============================================

With ``+pll_unlock_ns=0`` the model behaves as it did before these figures,
and the links stop about 180 ns after the last good edge. The output
dividers restart together at a random feedback edge at every lock, so an
output whose period does not divide the feedback period comes up in a random
phase (``+seed``), as the real part does with the usual CLKOP feedback. The
model does not lock when the VCO would leave 400 to 800 MHz, it reports an
unconnected CLKFB, and ``+pll_trace`` prints every lock and lock loss.

``CLKDIVF`` (DIV ``"2.0"`` only) starts in phase 0 or 1 after RST or after
its input clock resumes: it first toggles on the first or the second input
edge. The phase is random unless ``+divider_phase`` or the ``force
divider_phase`` hook sets it. Each rising edge of ALIGNWD holds the output for
one input cycle. ``ECLKSYNCB``, ``DCCA``, ``ODDRX1F``, ``ODDRX2F`` and
``IDDRX1F`` are plain register models. ``ODDRX2F`` sends D0 first, starting
one SCLK cycle after the SCLK edge that took the word.

The ``force epoch_mismatch`` hook makes the PLL whose feedback is CLKOS3
(PLL A) drop one CLKOP cycle, so the dsp sample counter no longer matches the
epoch.

The reference source keeps an ideal 10 MHz grid (``+ref_ppm`` drift) that
runs on through every fault, and the testbench counts samples on it. A
stopped reference stays low, a chattering one toggles at random intervals of
1 to 40 ns, and a frequency step of more than 0.1 % runs the output at the
new frequency while the grid keeps the old one. The oscillator and RXC run
at 25 and 125 MHz (``+xo_ppm``, ``+rxc_ppm``).

The SRAM model is a pipelined NoBL part of 1M × 36. A cycle is registered at
the rising edge with ADV/LD low, and ADV/LD high continues a linear burst.
Read data are driven from clock-to-output after the next edge until the
output hold after the edge that follows, with inverted data in between, so a
capture outside the valid window reads wrong data. Write data are taken at
the second edge after the address, with the byte enables given with the
address. Every input is checked against the setup and hold windows from the
sixteenth regular clock edge on. The FPGA pins and the board have no delay in
simulation, so the delay from an sram edge out to the SRAM and back into the
input buffer is added to the read data times instead.

``make sim`` takes the windows from the assumed figures of the SRAM I/O
timing budget (``doc/sram_timing.rst``) and fails every case when a figure
cannot be read there. The round trip is the sum of the middle values of the
ODDRX1F and output buffer delays, two board traces and the input buffer.

=================================  =======  ==================================
Plusarg                            Default  Meaning
=================================  =======  ==================================
``+sram_setup_ns``                 1.4      input setup before the clock edge
``+sram_hold_ns``                  0.4      input hold after the clock edge
``+sram_clock_to_output_ns``       3.0      read data valid after the edge
``+sram_output_hold_ns``           1.0      read data held after the next edge
``+sram_round_trip_ns``            4.5      delay out to the SRAM and back
=================================  =======  ==================================

Each link receiver records the transitions of its lanes and decodes every
word at the middle of its 20 bit times, timed from the rising edges of the
frame-clock lane. A word that is not followed by the next frame-clock edge on
time was cut short by a stopped link and is dropped. Words after a gap are
placed in the sample slot of their arrival time.

The host bus-functional model ``tb/host_port.sv`` replaces the RTL module of
the same name in the Verilator build. It raises ``m_req`` with the address
and data, holds it until it sees ``m_ack`` and drops it on that edge, so the
bus sees ``m_req`` still high in the acknowledge cycle and then at least one
idle cycle. It fails on an acknowledge without a request and on none within
4096 ctl cycles. It drives no Ethernet frame and holds the PHY in reset.

Checks
======

At power-up the testbench waits until ID reads back, STATUS shows the
reference good and selected, all four PLLs locked and no misalignment, both
link blocks show the divider aligned and the sample phase found, and the dsp
and sram blocks answer. If the frame is lost it re-arms. It clears ERRORS and
notes both TAG_ERRORS counts. The monitor starts in holdover, so ERRORS bit 0 is set at power-up. After
that one clear, ERRORS, both TAG_ERRORS counts and LINK_STATUS bit 3 must
read zero, or the case fails. It then performs the operations in order. Bus
operations run one after the other, while triggers, reference events and
test hooks are scheduled at their samples and run beside them.

A trigger edge is placed 11.1 ns after the start of its sample, midway
between two dsp edges, because the epoch sits half a dsp cycle from them.
The first start trigger waits until STATUS shows the controller armed, and
its sample ``n0`` fixes the grid of the case:

=============================  ==================================================
Operation at frame sample S    Grid sample
=============================  ==================================================
start trigger                  ``n0 + S``
wait trigger                   ``n0 + S + L_start - L_wait``
write or read                  ``n0 + L_start + S``, and it may be up to 300
                               samples late
reset, reference event, hook   ``n0 + LATENCY_PINS + S``, when sample S is at the
                               pins
=============================  ==================================================

Resets and reference events act when their sample is at the pins because a
link that stops loses the samples still in its pipeline, while the model
counts only the samples from S on as uncertain. Writes may be late by up to
300 samples because the model only accepts cases whose outcome does not
depend on that.

For a domain reset the testbench sets the domain's bit in DOMAIN_RESET and,
when the reset lasts more than 60 samples, reads a register of the domain's
block 1 µs later and expects not ready. After the release it reads the block
again from the next ctl cycle on. Only not ready and ok may come back there,
and ok must follow within 100 µs. After a reference restore it writes REARM
at once and expects an error, then polls STATUS and fails if re-arming
becomes allowed sooner than the good time.

At the end it reads STATUS, ERRORS, both LINK_STATUS registers and both
TAG_ERRORS counts. Misalignment in STATUS, ERRORS or LINK_STATUS, or more tag
errors than at power-up, fails the case unless a loss of some kind happened
in it (a reference event, an epoch slip or a domain reset), because every
loss switches the PLLs to the holdover clock and back. The case also fails
on:

* a sample of any ion inside a compare window that differs from the model or
  did not arrive, or no compared sample at all,
* a parity error, a frame-clock word other than ``0xFFC00`` or lanes of one
  link with different status bits,
* frame-start words of the four links more than one sample apart,
* a trigger-to-first-sample latency other than ``LATENCY_PINS``,
* a word that is not a zero word with the lost flag, from 2 µs after the last
  good reference edge until the next accepted re-arm or start trigger (for a
  wrong frequency inside the period window, from twice the frequency gate
  plus 2 µs),
* an ``expect zero`` sample that is not a zero word with the lost flag,
* an SRAM setup or hold violation, a bus protocol error, an operation that
  came too late, or the simulation time limit (``+timeout_us``, 20 ms).

A link that stops sends no words, and the loss check counts that as zero.
The time it prints runs from the last good reference edge to the end of the
last nonzero word. Words after a gap are placed by their time on the
reference grid, because the PLLs drift before the links stop.

The ramp check takes the first ramp cause of the case (a reference event, an
abort write or a disarm). It runs the model with that cause moved past the
end to find the first received sample that differs, then with the cause
moved to each of the four samples up to it, and one of these runs must match
every ion, I, Q and status, from the cause through the 17 ramp steps and 24
samples after them. It fails when none matches or when fewer than the 17
steps arrived.

A lock loss of PLL A, B or C stops the links. The testbench records every
falling LOCK edge of the three, and the outputs count as cut when a link
stops sending in a slot that begins from one sample before to 100 ns after
the first lock loss after the cause. The ramp check then compares only the
samples before the cut. The matching run may be the one without a ramp, and
fewer than 17 steps are accepted when the cut ends them. Every word from the
cut until the next accepted re-arm or start trigger must be a zero word with
the lost flag. A link that stops anywhere else is not a cut, so a ramp that
breaks off there still fails.

Capture read-back
=================

The model follows the capture buffer through the case. A ``capture`` line
becomes a CAPTURE_CTRL write, and the model tells the testbench with which
samples the capture may begin. For ``capture frame`` that is the next
frame-start sample. For ``capture now`` at sample S it is any sample from
S − 8 to S + 300, because the datapath still holds six earlier samples when
the write is issued and a write may land up to 300 samples late.

A ``readback`` line is one call of the testbench's list read, which is given
every address of the line at once so that a transport can pack the reads
into a few large requests. The data are checked at the end of the case, in
the way the model picks from the state of the buffer at the read:

=====================  ============================================================
Buffer at the read     Check
=====================  ============================================================
settled                every sample equals the model's sample of the capture. For a
                       capture started by a write, the first start in its window
                       that fits every sample fixes the start for later read-backs.
running                every sample equals the one of this capture or of the
                       capture before it. The read runs from the top address down
                       to meet the capture, and it fails if the two captures agree
                       on every address read.
stopped by a reset     one stop address for every ion, with this capture's samples
                       below it and the earlier capture's from it on. The first
                       sample not captured must lie from S − 8 to S + 308 for a
                       reset at S, and the check fails without samples of both
                       kinds.
=====================  ============================================================

The loader refuses a read-back that depends on uncertain samples or samples
past the length, a read-back while the buffer holds no known capture, a
capture started while another may still run, a frame-start capture with a
frame start within 300 samples of its write, and a dsp reset that stops a
capture while a gate plays, because the samples around the stop are then
unknown. A capture read takes about 160 ns in this testbench, so a case must
leave about 10,000 samples for 2048 reads before its next operation.

Trigger sweep and markers
=========================

With ``+trigger_sweep_ps=STEP`` every start trigger after the first is placed
STEP later in its sample than the one before, wrapping at the sample period.
The testbench times each edge to the next frame-start word on link 0, checks
the latency against ``TRIGGER_PINS_MIN_NS`` and ``TRIGGER_PINS_MAX_NS``, and
checks that an edge from ``TRIGGER_SYNC_BEFORE_NS`` before to
``TRIGGER_SYNC_AFTER_NS`` after the start of a sample comes out exactly
``LATENCY_PINS`` samples after that start. It fails when the edges do not
cover a whole sample period or none falls in the window. Only the first
frame of such a case can be compared with the model, because an edge late
in its sample starts the frame one sample later than the model's.

In every case without a loss the testbench records both edges of both
markers and compares them with the frame-start and gate-active bits of the
link 0 words. Every change of either bit must have its marker edge
``MARKER_LEAD_NS`` ± 0.1 ns before the word's first bit, and a marker must
have no other edges. A loss stops the links while dsp runs on, so a case with
one does not compare the markers and says so in its log.

The ramp and cut checks failed, as they should, on a copy of the sequencer
that sets the lost flag a sample after a loss first seen in the step cycle,
on one whose ramp never ends the gate, on one that does not ramp on an
underrun, with one word after the cut altered in the testbench, and with
every recorded lock loss moved 500 ns later.

Each of these checks failed, as it should, on a bad input: the settled and
stopped read-backs on a copy of the capture buffer that reads one address
too high, the stopped read-back and CAPTURE_STATUS on a copy whose capture
goes on through a dsp reset, the running read-back with one read value
altered in the testbench, both trigger windows and the sweep's span with
narrowed plusargs, and the markers with a lead 1.1 ns off and on a copy that
pulses marker 0 at every 256th sample.

=================================  ==================================================
Case                               What it checks
=================================  ==================================================
``capture_frame_start.case``       a capture from the frame start, ions 0 to 3 read
                                   in full while the gate plays, ion 3 saturating in
                                   the mixer, CAPTURE_STATUS busy and done, a read
                                   past the buffers refused
``capture_register_start.case``    ions 4 to 7 of a frame-start capture in full with
                                   ion 7 saturating in the conditioning, a capture
                                   started by a register write read during and after
                                   it, a capture stopped by a dsp reset, and
                                   CAPTURE_STATUS after the reset
``trigger_sweep.case``             67 start triggers 0.5 ns apart across one sample
                                   period against both trigger windows, and the
                                   markers of 68 frames
=================================  ==================================================

Latencies and monitor times
===========================

``tb/latency.svh`` holds the fixed latencies and the shortened monitor times
of the simulation build in one place, each with a plusarg to override it.
While a value the case needs is still -1 the case fails.

============================  ==============================================================
Value                         Meaning
============================  ==============================================================
``LATENCY_START``             ``L_start`` in samples
``LATENCY_WAIT``              ``L_wait`` in samples
``LATENCY_PINS``              samples from the sample holding the start-trigger edge to the
                              sample slot of the frame-start word's first bit at the pins
``REF_GOOD_NS``               good time of the reference before re-arming, as shortened
``REF_GATE_NS``               frequency-counter gate, as shortened
``TRIGGER_PINS_MIN_NS``       shortest latency from a start-trigger edge to the frame-start
                              word's first bit at the pins
``TRIGGER_PINS_MAX_NS``       longest such latency
``TRIGGER_SYNC_BEFORE_NS``    start of the setup window of a synchronous trigger, before the
                              start of a sample
``TRIGGER_SYNC_AFTER_NS``     end of that window, after the start of the sample
``MARKER_LEAD_NS``            lead of every marker edge on the first bit of the same
                              sample's word at the link pins
============================  ==============================================================

The macro ``AMBER_TOP_PARAMETERS`` carries the parameter overrides of
``amber_top`` that shorten the monitor times. The simulation build runs the
monitor with a good time of 20 µs, a frequency gate of 10 µs (100 reference
edges, so the tolerance of two counts still catches 11 MHz), a relock
timeout of 20 µs and a settle wait of 5 µs, and the reference and reset cases
leave room for these. Every case prints the measured trigger-to-first-sample
latency in ns and samples.

Ramp and gate cases
===================

The reference cases, the abort case and the underrun case measure the ramp
at the link receivers with the check above. Every reference case also expects zero words
with the lost flag, a refused re-arm just after the reference returns, and no
re-arm before the good time.

==========================  ==============================================================
Case                        What it checks
==========================  ==============================================================
``reference_stop``          ramp after a stopped reference, zero at 988 ns, STATUS frame
                            lost, a start trigger refused and counted in TRIGGER_REFUSED
``reference_chatter``       the same for a chattering input (913 ns)
``reference_5mhz``          the same for a 5 MHz reference, caught by the period check
``reference_11mhz``         11 MHz, inside the period limits, outputs cut at the PLL lock loss
                            1.6 µs after the last good edge, or a ramp when the period check
                            catches the period of the switch
``reference_flap``          ramp after the first of several stops, restores and chatter
``ramp_abort``              ramp after an ABORT write, frame not lost, DSP_STATUS ramp
                            active, a new arm and start play normally
``ramp_underrun``           a disarm during play, the even tones underrun at their second
                            segment and hold zero, the odd tones ramp, UNDERRUN 0x5555,
                            the gate ended at zero, a new arm and start play normally
``gate_too_short``          commits of a 1-sample and a 2-sample gate with segments refused,
                            DIR_STATUS, old entries kept and played, a 1-sample gate
                            without segments played, no underrun
==========================  ==============================================================

Unit benches
============

Two rules cannot be pinned on a given sample from the top level, so they have
benches of their own in ``tb/unit/``, run by ``make sim-unit``, each ending
in ``UNIT PASS`` or ``UNIT FAIL``:

=============================  ==================================================
Bench                          What it checks
=============================  ==================================================
``link_framer_tb.sv``          after an unexpected tag the framer sends zero
                               words with the lost flag until two consecutive
                               tags are in order, and data resume with the
                               second, after a jump, a repeat and the tag wrap;
                               at start-up and when dsp stops writing (stale
                               slots) only the third resumes, the stale slots
                               never do, and exactly the jump, the repeat and
                               the wrap count as tag errors
``jtag_bridge_tb.sv``          a write and a read shifted through ER1 reach the
                               bus once each, a scan with go clear reaches it
                               never, and Capture-DR returns done, status and
                               read data
=============================  ==================================================

The JTAG bridge bench failed, as it should, on a copy of the bridge that
starts an access on every Update-DR, and the framer bench catches the planted
fault M03 of ``tests/mutation/faults.tsv``.
