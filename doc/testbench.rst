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
``at S start``                                         start trigger so that a frame starts at sample S
``at S trigger K``                                     trigger K so that a waiting gate starts at S
``at S <setup directive>``                             a host write issued at about sample S
``at S reset DOMAIN SAMPLES``                          hold dsp, sram, link_l, link_r, eth or rgmii_rx in reset
``at S reference stop|chatter|restore|freq KHZ``       reference event
``at S abort``                                         abort write
``at S read ADDR VALUE [mask M] [status S]``           read and check a register
``at S force epoch_mismatch|divider_phase P``          test hooks of the clock models
``at S expect zero N``                                 from S, N samples of zero words with the lost flag
=====================================================  =====================================================

A write issued ``at S`` reaches the controller within a few microseconds of
sample S. Cases only use such writes where the outcome does not depend on the
exact sample, for example an update with an explicit commit time, a rewrite
of a sequence entry that is already latched, or a segment outside the gates
in play.
