=============
Design review
=============

Each row below is a fault in the plan, shown by working a concrete case
through it or by recomputing one of its budgets. Every one was found by
reading the plan, with nothing run. Rows 1 to 11 came from the review
itself, and rows 12 to 17 were found later by reading the plan while the
specification was written. Rows 18 to 23 were found by reading the changes
of release 1.0 (the segment block path, the arm rule and the receive
clocking of the host port) before or while their RTL was written. Rows 24
to 28 came from reading the plan of the phase step at segment boundaries
(release 1.1) before its RTL was written. Rows 29 to 33 came from reading
the plan of release 1.2 (image identity, fixed reference timing and flash
updates) before its RTL was written, and rows 34 to 38 from reading the plan
of release 1.3 (the factory image, the update order and the place-and-route
limits) before its code was written, and rows 39 to 42 from reading the
plan of release 1.4 (the registered SRAM pipeline and the clock trees in
the bitstream) before its code was written. Rows 43 to 47 came from reading
the gate walk and arm rule of release 1.5 with their RTL, before the release
run; the faults of release 1.4 that release 1.5 mends were found at the pins
and are in ``runs/faults-1.5/``, and so was the ring tag fault of release 1.5
that release 1.5.1 mends (``runs/faults-1.5.1/``). Two faults of release 1.3 were found by
runs, not by reading, and are in their run records: four clocks without a
global network (``runs/pnr-globals/``) and the cut inside the preamble page
(``Testbench and cases``, section "Unit benches"). Each fix is in the specification or the documents
named in the fix. The last column names the cases that cover the row with
the make target that runs them, or the run record.

The points settled while model checking the host protocol (the echoed
session, the stale refusal in the current session, the check stall and the
second reply buffer) are listed in the host register protocol document, not
here, because a run found them.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - CLKDIVF can start on either 300 MHz edge, so link edges fall at 0 or
       3.33 ns. An epoch sampled half a period from one set hits an edge of
       the other, and sample 0 is found metastably, samples run 4 or 6 link
       cycles and the output timing moves between locks.
     - high
     - After lock, compare the link clock with a 150 MHz PLL output and
       slip CLKDIVF with ALIGNWD until it is right. Find sample 0 once per
       lock, then free-run the counter and check it every epoch.
     - ``divider_phase_0.case``, ``divider_phase_1.case`` and
       ``epoch_mismatch.case`` (``make sim``), and ``divcheck_edge_delay.case``
       for a decision taken on late edge clocks. The routed crossing check of
       run 31, the release 1.4 run's place and route
       (``runs/pnr/seed-*/crossings.md``), measures the skew between each
       epoch or divcheck net and its sampling clock against bounds of 1.17
       to 5.06 ns on all four seeds, with the
       synchronizers placed beside their PLLs and the clock plan's skew
       term of 0.50 ns (assumed) added, divcheck keeping 0.44 ns. These are
       figures of nextpnr's model, whose global network has no insertion
       delay, which the known issues of the status keep open.
   * - 2
     - A dsp reset with read pointer 9 and write pointer 14 leaves five
       stale segments that satisfy the next arm. An sram reset can capture
       a Gray pointer mid-change, and a reset inside a host burst leaves
       half a segment new.
     - high
     - Either reset flushes both pointers through a handshake, an arm
       flushes every cache, and an sram reset during play ramps down, marks
       the frame lost and waits for the end of the burst.
     - ``reset_dsp.case`` and ``reset_sram.case`` (``make sim``), each a
       reset in mid-traffic followed by an access in the first cycle after
       it.
   * - 3
     - An unplugged reference input chatters on noise and keeps a
       missing-edge monitor quiet. A 5 or 11 MHz reference passes too, and a
       re-arm could start on the holdover clock.
     - high
     - Every period is timed to 100 ± 16 ns, a 1 ms frequency count runs
       beside it, PLL lock loss and phase mismatch count as loss, and re-arm
       needs 10 ms of good reference, reselected and relocked. Fail-safe
       bias of the receiver is a board assumption.
     - ``reference_stop.case``, ``reference_chatter.case``,
       ``reference_5mhz.case``, ``reference_11mhz.case`` and
       ``reference_flap.case`` (``make sim``), each checking at the link
       receivers that every ion follows the model's ramp and is zero within
       2 µs of the last good edge, with the PLL model running unlocked for an
       assumed 1.6 µs before LOCK drops. ``reference_stop.case`` also checks
       the frame-lost flag and a refused start trigger.
   * - 4
     - A write to dsp times out just as dsp leaves reset and then executes.
       The host resends it and it executes twice, and a stale acknowledge
       returns the previous read's data.
     - medium
     - A bridge refuses at once while its target's ready flag is clear,
       tags each request with an id that the acknowledge echoes, and after
       a timeout reports unknown and waits for the matching acknowledge or
       a reset of the target.
     - The domain reset cases ``reset_dsp.case``, ``reset_sram.case``,
       ``reset_link_l.case`` and ``reset_link_r.case`` (``make sim``), with
       accesses during and in the first cycle after each reset, and
       ``capture_register_start.case`` (``make sim``), which resets dsp
       during a capture and reads CAPTURE_STATUS and the buffer after it.
       The host's read-back rule in the protocol model (``make model``), and
       ``protocol_unknown_readback.txt`` (``make sim-host``) against the RTL
       with the dsp bridge's acknowledge withheld past its timeout and
       delivered late. ``host_reset_eth.host`` and
       ``host_reset_rgmii_rx.host`` (``make sim-host``) with a request at
       the pins in the first cycle after each reset.
   * - 5
     - The register-bus rate assumed one access per ctl cycle (1.6 Gb/s),
       but a bridge round trip takes 80 to 200 ns, so uploads would run at
       0.15 to 0.4 Gb/s.
     - medium
     - Segment uploads go through a posted dual-clock command FIFO behind
       one auto-incrementing address register, and the budget row for
       bridge accesses is restated.
     - ``tones_back_to_back.case`` (``make sim``) posts segments during
       play. The first RTL kept every segment word on the register bus
       (1.12 M segments/s in the rate run of commit 01f628e), so segment
       blocks now go from the protocol engine straight into the command
       FIFO (rows 18 to 20). The rate run of the release (``make
       rate-run``, ``runs/release/`` and ``runs/rate/``) measures 4.72 M
       segments/s while sixteen tones play 32-sample segments with no
       underrun, and 4.71 M idle, against a cable limit of 5.88 M.
   * - 6
     - Duplicate suppression that remembers one request lets a delayed
       original of request 41 arrive after 42 and append a second sequence
       entry.
     - medium
     - A stored reply for the last executed number, a stale status for
       older numbers and a session number. The execution window of the
       first fix was replaced by the rule of row 16.
     - The protocol model (``make model``, ``runs/model-check/``, run 1),
       and the protocol cases under the model's rules in ``make model`` and
       against the RTL in ``make sim-host``, among them
       ``protocol_retry_during_execute.txt``,
       ``protocol_reply_replaced.txt``, ``protocol_replay_during_next.txt``
       and ``protocol_session_restart.txt``.
   * - 7
     - The host rewrites entry 7 from gate 3 (2 segments) to gate 9 (4
       segments) after prefetch. dsp then pops four segments and every later
       gate on that tone shifts.
     - high
     - The prefetcher is the only reader of the tables. It latches an entry
       when it prefetches it and passes gate descriptors to dsp through a
       dual-clock FIFO.
     - ``rewrite_latched.case`` (``make sim``).
   * - 8
     - The frame time restarts at each trigger, so a ring tag taken from it
       jumps on three starts in four and the framer zeroes sample 0.
     - medium
     - Tag ring words with a free-running sample count.
     - ``start_back_to_back.case`` (``make sim``).
   * - 9
     - Update U2, scheduled 3000 samples after U1, overwrites the one shadow
       set before U1 commits, so U2's Δ0 applies 3000 samples early.
     - medium
     - A time-ordered update queue in the frame unit's block RAM, shadows
       reloaded only after the previous commit, and late or too-close
       updates refused.
     - ``updates_queued.case`` (``make sim``) and the ``update_*`` unit
       tests of ``make model-test``.
   * - 10
     - A 36-bit ``(n − n0)`` operand wraps after 2^36 samples (38 minutes)
       and steps every detuning by ``r·2^36``.
     - high
     - Accumulate ``Δ += r`` every sample with 16 fraction bits, which also
       frees four multipliers.
     - The ``drift_past_36_bits`` unit test of ``make model-test``, which
       preloads ``n − n0`` past 2^36.
   * - 11
     - With the SRAM clock forwarded in phase, ODDRX1F output at 0.74 ns
       against OREG at 1.02 ns leaves 0.28 ns of hold where about 0.5 ns is
       needed.
     - medium
     - Forward the clock inverted (about 3.9 ns setup and 4.4 ns hold) and
       derive the sram_rd phase from the budget.
     - Every case of ``make sim``, in which the SRAM model checks setup and
       hold at its pins, with the forwarded clock and the sram_rd phase of
       the SRAM I/O timing budget. With the clock plan's skew term of 0.50
       ns (assumed) the straight transfer from the capture at 255° to sram
       (2.43 ns) failed on every seed of run 15, so the captured word now
       passes a register on the falling edge of sram_rd and the capture
       sits at 285°. The routed crossing check of run 31
       (``runs/pnr/seed-*/crossings.md``) gives 1.11 to 2.49 ns plus the
       term against 5.90 ns on all four seeds.
   * - 12
     - With the usual CLKOP feedback, each epoch divider can settle in any
       of 30 positions (9 for PLL A) after a lock, so the sample grid and the
       trigger latency move between power cycles.
     - high
     - PLL A, B and C close their feedback through their epoch outputs. The
       PLL model starts its dividers at a random phase at every lock, so the
       testbench sees the failure if the feedback is wrong.
     - ``divider_phase_0.case``, ``divider_phase_1.case``, the latency
       checks of ``start_back_to_back.case``, and ``trigger_sweep.case``,
       which checks the exact latency of every trigger edge in the
       synchronous window across one sample period (all ``make sim``).
   * - 13
     - After a loss the monitor switches to the holdover clock. When it
       switches back to a restored reference, the PLLs lose lock during
       relock, which counts as a new loss and switches away again, forever.
     - medium
     - From a switch until relock, lock loss and phase mismatch only block
       re-arming and do not switch. A relock that takes longer than 10 ms
       is reported as a relock timeout.
     - ``reference_flap.case`` (``make sim``).
   * - 14
     - An urgent update queued ahead of a later one commits with the later
       update's shadow values, because the shadows were loaded for the
       later one.
     - high
     - Each update stays queued until it commits, the complete shadow set
       is reloaded when an earlier update arrives, and spacing is checked
       against both neighbours.
     - ``update_urgent_before_later.case`` (``make sim``) and the
       ``update_earlier_after_later`` unit test (``make model-test``).
   * - 15
     - A directory commit or arm written straight after a segment upload
       takes a faster path and overtakes the posted segment writes, so the
       gate plays old segments.
     - medium
     - Table writes and arm writes pass through the same posted command
       FIFO as segment writes and execute in order.
     - ``upload_then_commit.case`` (``make sim``).
   * - 16
     - With the window rule, request A (SEG_ADDR and a segment) is lost,
       request B (the next segments) executes at the address A left behind,
       and the retry of A is then refused as stale.
     - high
     - Execute only the number after the last executed one, refuse a gap,
       and return the last executed number in every refusal.
     - The protocol model and its broken window variants (``make model``,
       ``runs/model-check/``, run 1), and ``protocol_window_reorder.txt`` and
       ``protocol_window_lost.txt`` under the model's rules (``make model``).
       ``make sim-host`` runs both against the RTL at the RGMII pins, and
       ``protocol_window_lost.txt`` there checks that the lost upload's retry
       executes first, the second upload follows it, a late copy is stale,
       and SEGMENTS_WRITTEN reads 2.
   * - 17
     - The prefetcher latches a directory entry while the host is half way
       through writing it, and plays a gate with the new first segments and
       the old counts.
     - medium
     - The host writes a staging entry, and a commit write copies it to the
       directory atomically with respect to the prefetcher.
     - ``directory_commit_race.case`` (``make sim``).
   * - 18
     - A DIR_COMMIT is posted into the command FIFO, but a DIR_STATUS read
       right behind it in the same request goes through the sram bridge and
       overtakes it, so the host reads the status of the previous commit and
       arms on a refused gate.
     - medium
     - Block 1 reads wait until every earlier posted write has acted: ctl
       holds the read until the command FIFO and its arbiter are empty, and
       sram answers only with its command stage idle, no segment write
       pending and no commit running, counted from the cycle the commit
       leaves the stage.
     - The pipeline model's upload configuration and its broken variants
       ``pipeline_upload_no_drain`` and ``pipeline_upload_commit_start``
       (``make model``, ``runs/model-check/``, run 2), and
       ``host_block_read_order.host`` (``make sim-host``), which holds the
       writes in a stalled FIFO.
   * - 19
     - A segment path into the SRAM beside the posted command FIFO lets a
       DIR_COMMIT or ARM of the next request act before the last segment of
       an upload is in the SRAM.
     - high
     - Segment blocks write into the same FIFO through one registered
       arbiter, and the execute stage issues its next bus access only when
       its last direct write is in the FIFO.
     - The pipeline model's broken variants ``pipeline_upload_own_fifo`` and
       ``pipeline_upload_bus_early`` (``make model``, run 2), and
       ``upload_commit_in_flight.case`` and ``upload_overwrite_rearm.case``
       (``make sim``).
   * - 20
     - An sram or eth reset in the middle of a fast upload leaves SEG_DATA0
       to 2 of a segment in the assembly register, and a later SEG_DATA4
       writes a segment that is half new.
     - high
     - SEG_DATA4 posts only when SEG_DATA0 to 3 were written since the last
       SEG_ADDR, post or sram reset, and counts the others in
       SEGMENTS_DROPPED. The execute stage finishes a started segment
       before it stops for an eth reset.
     - ``host_block_reset_eth.host``, ``host_block_reset_rgmii_rx.host`` and
       ``host_block_reset_sram.host`` (``make sim-host``), each checking
       every segment of the SRAM model wholly old or wholly new, with a
       request in the first cycle after the reset.
   * - 21
     - An ARM written while a sequence plays refills the caches from entry
       0, so the playing frame loads segments of another gate.
     - high
     - An ARM with bit 0 set while the controller is armed or playing is
       refused and counted in ARM_REFUSED. The armed flag drops only after
       playing has reached sram, so a start trigger never meets a refill.
     - ``arm_during_play.case`` (``make sim``), eight refused arms at
       different points of gates, segments and a wait, every sample
       compared.
   * - 22
     - A repeating sequence ended by an abort ramps to zero, and the
       prefetcher, still running the aborted pass, arms again with its rest
       cached, so the next start plays stale gates.
     - medium
     - The ramp's zero flushes the caches and the descriptor FIFO and leaves
       the controller unarmed with repeat clear.
     - ``repeat_abort.case`` and ``repeat_disarm.case`` (``make sim``).
   * - 23
     - The RGMII receive budget closes only if the RXC insertion delay is
       below 0.85 ns, a figure that no tool gives.
     - medium
     - The PHY delays RXC by its internal receive delay, set and read back
       over MDIO at every bring-up, and the data inputs take the centred
       input delay, so the data sheet's setup and hold at the pins apply.
     - ``host_phy_delay_refused.host`` (``make sim-host``), the management
       unit bench (``make sim-unit``), and the PHY model, which flags every
       frame sent before the delay is set.
   * - 24
     - With the step added to the accumulator, an echo gate whose tones step
       by half a turn at its middle leaves them half a turn off the frame,
       so the next plain gate on the ion plays with its spin phase inverted,
       a repeating echo gate alternates from pass to pass, and a segment
       lost to a mixed upload leaves an unbalanced step for the rest of the
       frame.
     - high
     - Codes 1 and 2 select PHASE_STEP_A or B for their own segment only,
       added to the angle that addresses sin/cos and never to the
       accumulator. Code 0 plays at the frame phase, and a holding tone
       takes no step.
     - ``step_echo.case`` (an echo gate followed by a plain gate on the same
       ion) and ``step_repeat.case`` (three passes), ``make sim``, every
       sample compared. The tone engine bench (``make sim-unit``) and the
       model's unit tests at the wrap of 2^48, half a turn and negative
       steps (``make model-test``).
   * - 25
     - Armed, the host writes a step of half a turn to tones 4 and 5, and
       the start trigger arrives between the two writes. The second is
       refused and ion 2 plays with one sideband stepped and one not.
     - medium
     - Step writes are taken only while DSP_STATUS shows neither armed nor
       playing and are refused with error otherwise, so every write of a
       set precedes the arm. A write sent right after an arm is taken or
       refused until armed is shown, an order stated as free.
     - ``step_write_rule.case`` (writes while armed, while playing, while
       waiting for a trigger, in the first cycle after the sequence ends
       and right after an arm) and ``steps_directive_hooks.case``, ``make
       sim``. The client run's step write while armed (``make client-rtl``).
   * - 26
     - A repeating sequence whose entry 0 waits for a trigger would take new
       steps inside one frame, and one without a wait has no cycle between
       passes, so "between passes" has no window.
     - medium
     - There is no window. A repeating sequence keeps its steps through
       every pass, and writes in play are refused.
     - ``step_repeat.case`` (``make sim``), with refused writes in the
       second pass and the registers read back after the third.
   * - 27
     - The flush of an sram reset shows the caches empty, so a step-coded
       segment due during the ramp does not load, while the plan said that
       segments go on loading through every ramp.
     - medium
     - The step is bound to its segment, so a segment that does not load
       plays zero amplitude and its step cannot be seen. The specification
       states for RTL and model which segments load during a loss, an
       abort, an underrun and an sram reset.
     - ``step_ramp_sram.case``, ``step_ramp_abort.case``,
       ``step_ramp_underrun.case`` and ``sram_reset_ramp_exact.case``
       (``make sim``), every sample compared.
   * - 28
     - The 1,024 step bits in flip-flops, with their staging, may exceed a
       tenth of the flip-flops of the sequencer and tone units.
     - low
     - Record the units' release-1.0 figures before the RTL changes and
       count every cell the change adds. The read-back of the steps comes
       from a distributed-RAM copy instead of a multiplexer over the step
       flip-flops.
     - ``runs/budget/`` (``make unit-budget``): 1,400 LUT4 positions and
       1,472 flip-flops added against limits of 2,036 and 2,152.
   * - 29
     - The client reads a page back through an auto-incrementing data
       register, a reply is dropped, and the reads sent again return the
       next words, so a good page fails the compare. An eth reset in
       mid-fill leaves the pointer part way, and a page sent again lands
       shifted and, read back with the same shift, passes.
     - high
     - The page buffer is 64 directly addressed words. Buffer writes,
       address writes and commands are refused with error while the engine
       is busy. "Controller interface", "Where requests meet", states the
       outcome when JTAG and the host meet at the engine.
     - ``flash_lost_reply.host`` (a dropped reply during read-back, the same
       reads sent again), ``flash_reset_eth.host`` (an eth reset in mid-fill,
       the page sent again and read back exact), ``flash_busy.host`` (a
       command and a buffer write while busy) and ``flash_jtag.host`` (JTAG
       beside a host update), ``make sim-host``. The engine's unit bench
       (``make sim-unit``).
   * - 30
     - A lab rolls back by writing a release-1.1 image into the update slot.
       It configures at the next power cycle but has no flash engine, and
       only JTAG at the rack brings remote updates back.
     - high
     - The flow writes a manifest beside each bitstream. The client writes
       only an image whose manifest gives release 1.2.0 or later and whose
       USERCODE equals the manifest's BUILD_ID, and the fallback image is
       itself release 1.2 or later. The specification states that older
       images load only over JTAG.
     - ``test_release_1_1_manifest_refused``, ``test_no_manifest_refused``,
       ``test_different_usercode_refused`` and
       ``test_wrong_idcode_refused`` in ``host/tests/test_flash.py``
       (``make client-test``).
   * - 31
     - The budget leaves 0.80 ns of setup at the trigger capture for the
       window's late end, and the assumed network skew takes 0.50 ns of it,
       so a build whose D lies 0.5 ns below the stated figure takes an edge
       at the window's end one sample late. The clock-select primitives
       proposed for the switch do not exist for this pin.
     - high
     - The holdover LUT is fixed next to the reference pin and its input,
       output and the PLL feedback legs are bound before routing from a
       committed route table. The specification states D once with the
       tolerance that the bound path can still vary by, and narrows the
       window by it at both ends, and the link output timing budget carries
       it.
     - Every seed's run record compares its own D with the stated figure
       and its routed legs with the table (``runs/pnr/seed-*/summary.md``),
       ``make reference-check`` on broken inputs, and ``trigger_sweep.case``
       just inside and outside both ends of the narrowed window (``make
       sim``).
   * - 32
     - After a change to the LPF, the regions or the seed, place and route
       reuses the old netlist, so its BUILD_ID register keeps the old digest
       while ecppack stamps another, or two images carry one identity.
     - medium
     - BUILD_ID is a make target over every file and setting that synthesis
       and place and route read, seed, placer, router and tool versions
       included, with a bit for an uncommitted tree. Each seed's netlist and
       bitstream depend on it, and the run record fails unless the
       USERCODE equals the netlist's BUILD_ID.
     - ``make build-id-test`` (one LPF line changed gives a new digest and a
       rebuilt netlist, an unchanged tree neither), ``make usercode-check``
       (seen to fail on a mismatched pair) and the USERCODE line of every
       seed's run record (``runs/pnr/``).
   * - 33
     - A lab runs the update command beside its experiment client. The two
       keep taking the session from each other, the experiment loses
       updates and arms, and the update stops with sectors erased.
     - medium
     - The update runs inside the experiment's own Controller. The update
       command refuses to start while the last executed sequence number
       moves, and an interrupted update starts again from the slot's first
       sector.
     - ``test_refused_while_another_client_is_active``,
       ``test_interrupted_update_started_again`` and
       ``test_interleaved_with_other_requests`` (``make client-test``), and
       ``flash_during_gate.case`` (a gate played sample for sample while
       pages are programmed, ``make sim``).
   * - 34
     - ecpmulti puts 256 bytes of FFh in front of every image, so in the
       factory layout the slot's page 0 is blank and the preamble sits in
       page 1. An update that programs pages 1 to N−1 and then page 0, and
       skips blank pages, programs the preamble first, and an update cut
       short by power or a time-out leaves a preamble and header in front
       of a partial image.
     - high
     - The client finds the page that holds the preamble with the image
       check and programs it last ("Host client", section "Updating the flash").
       A program cut on a byte boundary of that page would still leave the
       preamble, so its first program leaves BD B3 erased and a second
       program of the whole page ends the update.
     - ``flash_engine_tb`` cuts a factory-layout update at 46 points (the
       erase, each tenth of the pages, both programs of the preamble page,
       each also between BD and B3,
       resets on byte boundaries) and finds no preamble in front of an
       incomplete image (``make sim-unit``); the old order fails it
       (``+plant=old_order``). ``test_full_size_image`` and the page order
       tests (``make client-test``), and the on-wire order of
       ``make client-rtl``.
   * - 35
     - ecpmulti rewrites each image (multiboot bit, BOOTADDR, CRCs), so the
       slot image differs in length and bytes from the bitstream whose size
       and SHA-256 the manifest holds. The client would refuse every slot
       image, and a later change to the generator would give other boot
       bytes under one USERCODE.
     - high
     - The generator and its settings are digest inputs, and the manifest
       records the slot image's and the factory image's size and SHA-256
       ("Design specification", section "Factory image and slot image").
     - ``make build-id-test`` (a changed BOOTADDR setting gives a new
       digest), ``make usercode-check`` (a stale or missing image beside the
       bitstream is refused), ``test_size_and_digest_refused`` and
       ``test_plain_bitstream_refused`` (``make client-test``), and the flash
       image section of every seed's run record.
   * - 36
     - The seeds run side by side, so the committed seed's run time is
       known only when it ends, and if it is the one that stalls no limit
       derived from it can stop it. No multiple of run time separates a
       slow seed from a stalled one.
     - medium
     - One fixed ceiling for every seed (7,200 s) and a progress rule on
       router1's remaining arcs (at least 3,000 fewer, or a tenth of those
       left, in every 300 s of routing), stated in ``flow/pnr_limits.conf``
       and derived from runs 10 to 27 (``runs/pnr-limits/``). A seed that breaks either is stopped by
       the flow and fails.
     - ``make pnr-watch-test`` (a recorded stalled table is stopped, a
       finished one and a slow finish made from recorded figures pass, a
       garbled one fails), the stopped runs of
       ``runs/pnr-limits/`` (the ceiling at 301 s, the rule on the stalled
       seed 2 after 21.8 min), and the ceiling and rule section of every
       seed's run record.
   * - 37
     - router1 rips up whatever holds a wire at once, so no wire is ever
       overused, Python runs only at stage hooks and rip-ups are logged
       only with debug output, so the stall cannot be diagnosed from a
       normal log.
     - medium
     - A ``--debug-router`` route of the stalled placement, with rip-ups
       counted per net, wire and tile by ``flow/ripup_stats.py``, and
       router2's heat map of the same placement as a second view.
     - ``runs/pnr-stall/`` (dsp_rst 79 % of the arc routes in the stall,
       the rip-ups in the lower right of the die), the dsp reset copies
       that followed (``make reset-fanout-check``), and the release run's
       four seeds (``runs/pnr/``).
   * - 38
     - ecpmulti sets each image's BOOTADDR to the next input, so the
       primary names 0x400000, and the specification offered a REFRESH over
       JTAG as the bench way to run a new image. After a field update it
       would run the fallback, and BUILD_ID would show the old release.
     - medium
     - The generator gives the primary and the fallback BOOTADDR
       0x000000. The vendor's documents that could be read do not say what
       a REFRESH loads or whether an image may name itself, so the
       specification no longer offers REFRESH to run a new image ("Design
       specification", section "Loading a new image").
     - ``make flash-image-test`` (the check fails on an image whose primary
       names the fallback, and on a jump to another address), and the
       image checks of every seed's run record.
   * - 39
     - Tones of 32 to 47 samples: a cache's last word of a burst lands on
       the same sram edge as the reader's pointer steps for a segment taken
       earlier, so the fill count does not move and an arbiter that waits
       for a landing in the count never sees it. About one landing in 128
       is hidden, the held credits fill the cache's room and the tone is
       never fetched again.
     - medium
     - Each credit is released a fixed number of sram cycles after the
       burst's last word leaves the controller's tag pipeline, in the first
       cycle in which the returned fill holds the burst, and a restart or
       an sram reset clears tags, release pipeline and credits together
       ("Design specification", section "SRAM and prefetch").
     - ``sram_pipeline_tb`` (``make sim-unit``) checks every sram cycle that
       the returned fill plus the credits equals the writer's fill two
       cycles earlier plus the bursts not yet written, with tones of 32 to
       47 samples, restarts and sram resets; the rate run's spread layout
       of 32- to 47-sample segments plays with no underrun
       (``make rate-run``, ``runs/rate/``).
   * - 40
     - Gate 0 plays ions 0 and 1 with one segment per tone. armed rises on
       dsp a few cycles before the last cache reader shows its segment, so
       a start edge one sample after armed could find a cache empty at
       frame sample 0, and the registered write path of release 1.4 moves
       the landing later still.
     - medium
     - The start trigger is decided on dsp and accepted only while armed,
       the first descriptor and the segment of every tone that it gives
       segments are valid there. DSP_STATUS bit 0 shows that flag
       ("Design specification", section "Arming and the start trigger").
     - ``armed_start_four_00`` to ``_12`` and ``armed_start_sixteen_00`` to
       ``_12`` (``make sim``), the start edge at each dsp cycle from 0 to 12
       after armed rises on dsp, every trigger accepted and played sample
       for sample or refused and counted, never an underrun; run on
       release 1.3 and 1.4 with PLL start phases of seeds 1 to 8
       (``runs/trigger-armed/``). On release 1.3 the last reader became
       valid 3 or 4 dsp cycles after armed and no trigger played an empty
       cache.
   * - 41
     - With the flush to the caches two stages later than the ready flag,
       a reset whose dsp-side event falls in cycle 1 lets the segment due
       in step 0 load where the specification holds zero, and the
       descriptor FIFO stops emptying with the caches no longer.
     - medium
     - The sram reset reaches the caches and the descriptor FIFO through
       the same send and land stages as the words, and the ready flag is
       fed from a copy delayed alike, so ready and every flush request
       change on sram edge k + 3. The reset table and its bound are
       derived again ("Design specification", section "Resets").
     - ``sram_reset_steps`` (``make sim``), six rounds with the reset
       request stepped one sram cycle apart so that dsp takes the reset in
       each of its three cycles, sample for sample with UNDERRUN, beside
       ``sram_reset_ramp_exact``; the testbench's reset checks in every
       case (ready at k + 3 with all 17 flush requests on that edge, no
       write into a full cache), each seen failing on a skewed input.
   * - 42
     - A clock check that reads tile selects and nextpnr's log passes when
       a branch driver, a centre mux or a clock buffer input is missing or
       wrong in the bitstream, and it never looks at the edge clocks of
       the link serializers.
     - high
     - Each placed load's clock pin is traced through the unpacked
       bitstream in Trellis's routing graph up to a PLL output, a divider,
       an edge-clock buffer or a pin, naming the clock from that source,
       edge clocks included. That ecpunpack, ecppack and the check share
       one database is stated as unchecked ("Clock and reset plan",
       section "Clock trees in the bitstream").
     - ``make clock-trace-test`` (a small design's clean bitstream passes;
       a branch, a centre-mux and an edge-clock connection deleted and a
       clock-buffer input moved to another PLL output each fail, naming
       the clock), ``runs/clock-trace/`` (release 1.2's committed seed
       fails naming dsp_clk, eth_clk, sram_core_clk and rx_clk, release
       1.3's passes), and the clock trace section of every seed's run
       record.

   * - 43
     - A run of one-sample gates plays while the host writes the sequence
       list. The walk stops asking for the tables while a host command
       waits, so when the next command is already staged as the first ends,
       the owner never sees the walk's request on its turn and gives the
       tables to the command again. The descriptor FIFO drains by one or two
       gates for every pair of writes, and a long rewrite can empty it.
     - medium
     - The walk asks for the tables whatever waits, and once it holds them
       it reads at least 16 entries before it stops for a waiting read or
       command. With the walk's turn after each host access, table traffic
       leaves it 16 entries in about 50 sram cycles, against one in four for
       one-sample gates ("Design specification", section "Prefetching and
       play").
     - No case. A probe of 499 sequence writes during a run of 1000
       one-sample gates played without underrun, but the host port
       delivered the writes about one per 18 sram cycles (71 µs for all of
       them), too slow to reach the stall; the bound is argued.
   * - 44
     - ARM, then entry 0 is a gate without segments. In the cycle after it
       is decided the pass-start flag is already clear and the pass not yet
       pending, so the arm lock is low for one cycle and a second ARM taken
       then restarts the walk without being counted in ARM_REFUSED.
     - low
     - The pushed first gate holds the arm lock in that cycle too.
     - No case; the cycle is one sram cycle wide.
   * - 45
     - dsp held in reset (DOMAIN_RESET) while the host posts ARM. The dsp
       side's reader flush reaches the prefetcher as a restart one cycle
       after the descriptor FIFO's writer sees it and two cycles later from
       the caches, and a restart sends the walk to idle unless the arm is
       seen in that same cycle. An ARM taken within a cycle of the first
       restart is then lost, neither executed nor counted.
     - low
     - None in this release: the restart logic is that of release 1.4, and
       the case needs a host that arms while holding dsp in reset. It is a
       known issue in the README.
     - None.
   * - 46
     - A repeat sequence of two one-sample gates without segments, the walk
       held off before the second gate of pass P + 1. The sram side clears
       armed as P starts, but the flag reaches dsp 67 to 75 ns later, so a
       start trigger planned two samples after P's start is accepted for a
       pass whose last gate has no descriptor yet, which ends in an
       underrun.
     - low
     - None in this release. The case needs the walk to be no further than
       the pass being started, while it otherwise runs up to 512 gates
       ahead, and with row 43 mended host traffic can hold it off for
       only about 50 sram cycles at a time. It is a known issue in the README.
     - None.
   * - 47
     - The documents said the walk runs up to 511 gates ahead and reads
       while its count is below 511, but the count is registered, so FIFO
       and pipeline reach 512. The armed flag was bounded at 100 ns after
       the last burst, which a pass armed at its last gate without segments
       does not have.
     - low
     - The walk is stated to run up to 512 gates ahead with the count's lag,
       and the armed flag's bound applies to a pass armed by its gate with
       segments ("Controller interface", DSP_STATUS).
     - ``one_sample_gates_repeat`` with ``+descriptor_full_count=511``
       (``make sim``) pushes at a fill of 511 and fails, and passes at 512.