=====================
Testbench and cases
=====================

The top-level testbench runs ``amber_top`` under Verilator with behavioural
models of the PLLs, edge-clock cells and serializers, a pipelined SRAM model
that checks its setup and hold windows, and one receiver per link that
recovers words from the frame-clock lane. Every register access of a case
travels as a UDP request of "Host register protocol" from a host model
through a PHY model at the RGMII pins, and the host port reads its addresses
from an EEPROM model.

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
``steps T A B [expect refused|either]``                PHASE_STEP_A and PHASE_STEP_B of tone T, decimal
                                                       (negative taken modulo 2^32) or hexadecimal
``update TIME|asap [ftw] [delta0 V] [rate V]``         queue an update (``ftw`` takes the current tone values);
                                                       ``expect refused`` may follow
``arm [repeat]``                                       arm write
``disarm``                                             arm write with bit 0 clear
``rearm``                                              re-arm write (REARM), expected to be accepted
``at S start``                                         start trigger so that a frame starts at sample S
``at S trigger K``                                     trigger K so that a waiting gate starts at S
``at S <setup directive>``                             a host write issued at about sample S
``at S reset DOMAIN SAMPLES``                          hold dsp, sram, link_l, link_r, eth or rgmii_rx in reset
``at S reset dsp N again R L M``                       hold dsp for N samples, release it and hold it again
                                                       in one request after R reads of ID and L reads of
                                                       LINK_STATUS, and release it M samples after the
                                                       first release; nothing may play
``at S reference stop|chatter|restore|freq KHZ``       reference event
``at S abort``                                         abort write
``at S read ADDR VALUE|model [mask M] [status S]``     read and check a register; ``model`` checks UNDERRUN
                                                       against the model alone
``capture now|frame``                                  start a capture now (only with ``at S``) or at the next
                                                       frame start
``at S readback ION|A-B|all [FIRST COUNT]``            read the capture buffer of one ion, a range of ions or
                                                       all eight, addresses FIRST to FIRST + COUNT − 1 (all
                                                       2048 by default), and check it against the model
``write ADDR VALUE [status S]``                        a write to ERRORS (0x00005) or to a flash engine
                                                       register (0x00010 to 0x0007F), which the model does
                                                       not keep; ``status``
                                                       gives the expected bus status (ok by default)
``at S force epoch_mismatch|divider_phase P``          test hooks of the clock models
``at S expect zero N``                                 from S, N samples of zero words with the lost flag
``at S expect active N``                               the gate-active flag set in exactly samples S to
                                                       S + N − 1, clear in the sample before and after
``at S expect led L V``                                status light ``led[L]`` at level V (0 or 1) when
                                                       sample S is at the pins
``on sequence_end|dsp_reset_end steps T A B [...]``    the two writes of ``steps`` at the dsp register port
                                                       on the first such event after the line before
=====================================================  =====================================================

An ``expect active`` line states a run of gate-active samples on its own,
apart from the model's output. The loader refuses the case when the model's
gate-active flag differs from the run, and the testbench checks the received
words against it, so the model and the controller must both agree with the
case.

A write issued ``at S`` reaches the controller within a few microseconds of
sample S (see "Register traffic" below for the Ethernet figures). Cases only use such writes where the outcome does not depend on the
exact sample, for example an update with an explicit commit time, a rewrite
of a sequence entry that is already latched, or a segment outside the gates
in play.

A comment line of the form ``# sim: +name=value ...`` passes plusargs to the
simulator for that case only, for example a reference drift
(``+ref_ppm=30``) or a forced divider start phase (``+divider_phase=1``).
The reference model ignores it like any other comment. Three of them change
how the host carries the case's register traffic (see "Register traffic"):

==========================  ==================================================
Option                      Effect
==========================  ==================================================
``+segment_writes``         segments go as SEG_ADDR and SEG_DATA writes in
                            register requests instead of segment blocks
``+commits_in_flight``      a request with DIR_COMMIT, ARM or a SEQUENCE write
                            may go out while an upload is still in flight
``+bulk_accesses``          accesses must execute but are not timed against
                            the write slack
==========================  ==================================================

Two more options name the page programs and sector erases that the flash
model must have counted at the end of the case (``+flash_programs=N``,
``+flash_erases=N``). Every case also fails on a protocol error of the flash
model.

``upload_then_commit`` and ``longest_segment`` carry ``+segment_writes``, so
the register path of uploads stays covered, and every other case uploads
through segment blocks.

Phase step writes
-----------------

``steps`` writes go through the host like every other register write, in
the setup or at about sample S. Both must return ok and the model takes
them, unless the line ends with ``expect refused`` (both must return error
and the model keeps the old steps) or ``expect either`` (each may return ok
or error, the testbench prints which, and the model keeps the old steps).
The loader takes each expectation only where it holds wherever the write
lands in its window ("Reference model", section "Phase step writes").

An ``on`` line waits for its event from the sample of the line before it,
and its writes do not go through the host. The testbench drives them
straight into the dsp block's register port below the register bridge, with
``force`` on the request, write, address and data nets between the bus and
``dsp_core`` in ``amber_top`` (``dsp_reg_*``), one write after the other's
acknowledge, and takes the status from the acknowledge. For
``sequence_end`` the first write goes in the first dsp cycle, after the
controller has played from the anchor on, in which ``dsp_armed`` and
``dsp_playing`` (DSP_STATUS bits 0 and 1) are both low. For
``dsp_reset_end`` it goes in the first dsp cycle after ``dsp_rst`` falls at
the end of a reset that began after the anchor. The bridge must have no
access in flight then, and its synchronized ready flag is forced low while
the writes run, so that a host access to block 2 in that time is refused
with not ready instead of meeting them.

The case fails when an ``on`` line never sees its event, when a write sees
no acknowledge within 64 dsp cycles or returns another status than expected,
and when the event comes away from the model's sample of it by more than two
samples. A dsp reset ends when the host's release arrives, and a sequence
ended by the ramp of an abort, a reference event or a reset ends when that
cause has reached dsp, so for these events, which the model marks late, the
event may also come up to the write slack, the link latency and 33 samples
(16 of margin and the ramp) later than the model's. The netlist has no such nets, so a case with an ``on`` line
fails there.

``steps_directive_hooks`` runs each kind once: a write refused while a gate
plays, and writes after the arm and at both events with ``expect either``.
Every segment has code 0, so the case holds with and without the phase step
registers. On the release-1.0 RTL the writes return error.

Running the cases
=================

``make sim`` builds the Verilator model of ``amber_top`` with the RTL, the
primitive models and the testbench, links the reference model, and runs every
case in ``tests/cases/``, three at a time. It prints one line per case and a
last line ``N passed, N failed``, and it fails when a case fails or when no
case ran. ``make sim-case CASE=name`` runs one case and shows its whole log.
Every log is kept in ``build/tb/logs/``. Each build removes the old
simulator first, because Verilator's own makefile does not list the model
library and would otherwise keep an old model linked in.

``make sim-coverage`` runs every case again in a build with line coverage
and prints the RTL line coverage per file and in total. It fails below
``TB_COVERAGE_MIN`` (90 %), but not on failing cases, which ``make sim``
reports. ``TB_PLUSARGS`` passes plusargs to every case of ``sim``,
``sim-case`` and ``sim-coverage``, for example ``TB_PLUSARGS=+seed=7``.

``make lint`` is the lint step of CI. It runs ``verilator --lint-only -Wall``
on every RTL file with the primitive models in ``tb/models/``, and the waived
warnings are listed with their reasons in ``tb/lint_waivers.vlt``.
``make tb-lint-models`` lints the primitive models alone. ``make sim-x`` runs
the design with the host port, the PHY model and the EEPROM model under
Icarus in four-state mode, with the host port's shortened times of
``tb/latency.svh``. It sends an ARP request every 7.3 µs and fails if any
output other than the SRAM data bus is unknown or floating during the 20 µs
from 60 µs after power-up (``+x_check_us``), if no good ARP reply arrives in
that time, or if the PHY or EEPROM model counts an error. It fails with
Icarus's message when Icarus cannot build the design.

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
one SCLK cycle after the SCLK edge that took the word. ``DP16KD`` models only
the 1024 × 18 shape that the gate tables instantiate, with address bits 1:0
as the byte enables of a write, as yosys's own mapping drives them. With
REGMODE OUTREG the read data pass the output register, enabled by OCE, and
appear two clocks after the address. This follows the primitive's
description and the REGMODE timing variants of the Trellis database, and has
not been checked against the vendor's model or the part.

The ``force epoch_mismatch`` hook makes the PLL whose feedback is CLKOS3
(PLL A) drop one CLKOP cycle, so the dsp sample counter no longer matches the
epoch.

The reference source keeps an ideal 10 MHz grid (``+ref_ppm`` drift) that
runs on through every fault, and the testbench counts samples on it. A
stopped reference stays low, a chattering one toggles at random intervals of
1 to 40 ns, and a frequency step of more than 0.1 % runs the output at the
new frequency while the grid keeps the old one. The oscillator runs at
25 MHz (``+xo_ppm``).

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

The flash model stands for the 128 Mbit SPI NOR flash of bank 8, with 3-byte
addresses in SPI mode 0. Its clock is the USRMCLKI input of ``u_flash_clock``,
taken by hierarchical reference, because USRMCLK has no output port in the
design. It answers read JEDEC ID (9Fh, EF 40 18 by default), read (03h), write
enable and disable (06h, 04h), read status (05h, bit 0 busy, bit 1 write
enable and bits 4:2 block protect, which only a bench sets) and page program
(02h) and 64 KB sector erase (D8h). A program only clears bits, so a byte
becomes old AND new, and an address that runs past the end of its page wraps
to the page start. A program or an erase acts at the rising chip select that
ends it, keeps the flash busy for the program or erase time and clears the
write enable at the end. Only pages that were written are stored, so the 16 MB
cost nothing, and a page never written reads FFh.

The model counts as a protocol error, printed with ``FAIL`` and failing the
testbench, every command other than 05h while busy, a program or erase without
the write enable, a command it does not know, a chip select that rises in the
middle of a byte, SCK high when the chip select falls, MOSI that changes less
than 2 ns before or 3 ns after a rising SCK edge and SCK that rises less than
5 ns after the chip select falls. A bench that cuts commands short on purpose
sets ``cuts_allowed``, and the model then treats a frame that ends in the
middle of a byte, or a program or erase that ends before its address is whole,
as a real part does: it ignores the command and counts it in ``cut_frames``. A
program whose chip select rises at a byte boundary after some data bytes
programs those bytes, as a real part does. The model records the shortest SCK
period and counts the frames, commands, page programs, sector erases, page
reads and ID reads, and on request it logs up to 512 frames with their first
byte, their length in bits and the times at which the chip select fell and
rose. The testbench can preload a region with a reproducible pattern
(``preload_pattern``), peek and poke single bytes, compare a region with the
pattern or with one value and take a digest of a region. Two fault hooks
exist: ``stuck_busy`` holds the flash busy after its program or erase time
until the bench clears it, and ``+flash_drop_programs`` ends every program
without changing a byte.

==========================  ==========  =======================================
Plusarg                     Default     Meaning
==========================  ==========  =======================================
``+flash_program_ns``       20000       page program time (real parts about
                                        0.7 ms)
``+flash_erase_ns``         60000       sector erase time (real parts about
                                        150 ms)
``+flash_verbose``                      prints every command
``+flash_drop_programs``                programs leave the flash as it was
==========================  ==========  =======================================

The defaults are those of ``tb_top``, ``tb_host`` and ``client_top``. An
erase then ends about 65 µs after its command, and a program or a read page,
260 bytes at 12.5 MHz, about 190 and 170 µs after it.

Each link receiver records the transitions of its lanes and decodes every
word at the middle of its 20 bit times, timed from the rising edges of the
frame-clock lane. A word that is not followed by the next frame-clock edge on
time was cut short by a stopped link and is dropped. Words after a gap are
placed in the sample slot of their arrival time.

Ethernet models
===============

The PHY model (``tb/phy_model.sv``) stands for a gigabit PHY with internal
RGMII clock delays. It runs its own 125 MHz clock, 300 ppm fast of
nominal with a sinusoidal wander of ±20 ppm over 40 µs, and the testbench
keeps the oscillator at nominal, so the two never share an edge. RXD and
RX_CTL change on the PHY's clock. With the receive delay on, RXC follows a
quarter period later, in the middle of the data eye, and with it off RXC
changes together with the data. The delay is off after reset, and every
frame the model sends while it is off counts as an error, so a case passes
only if the host port has set the delay before the first frame reaches it.
Between frames RXD carries the in-band link status. The model adds preamble, SFD, padding and FCS to each frame handed
to it and keeps a gap of 12 bytes, so frames queued together go out back to
back. Frames handed to it while the link is down are dropped and counted.

On the transmit side it samples TXD and TX_CTL on both edges of TXC and
checks every frame from the controller: seven preamble bytes and the SFD,
64 to 1518 bytes with the FCS, a good FCS, no TX_ER, no unknown bit, at least
12 idle bytes before it, and 1 ns of setup and hold around each TXC edge.
The transmit delay is on after reset, and while it is on the model samples
2 ns after each TXC edge, where our data change, so every frame then fails.
Every fault counts as an error and the frame is not passed on. Frames sent
while the PHY is in reset or its link is down are ignored, as a real PHY
does.

The MDIO side answers clause 22 frames at PHY address 1 after a preamble of
32 ones and drives read data 5 ns after the rising MDC edge. It counts an
error for an unknown MDIO bit inside a frame, a wrong start or operation
code, and a write turnaround other than 10.

========  ==================  ==============================================
Register  Reset value         Behaviour
========  ==================  ==============================================
0         0x1140              bit 15 resets every register and restarts
                              auto-negotiation, bit 9 restarts it (both clear
                              themselves), bit 11 powers down
1         0x7909              bit 2 latches low on every link loss and reads
                              the present link after a read, bit 5 is set
                              once auto-negotiation completes
2, 3      0x4D53, 0x5C11      identifier
4         0x01E1              advertisement, writable
5         0                   partner's page after negotiation: 0xC5E1, or
                              0x41E1 for a 100 Mb/s partner
9         0x0300              1000BASE-T advertisement, writable
10        0                   0x3C00 after negotiation with a 1000BASE-T
                              partner (bit 11 partner full duplex), else 0
15        0x3000              1000BASE-T full and half duplex
21        0x0010 on page 2    RGMII clock delays: bit 5 receive, bit 4
                              transmit, writable on page 2 unless
                              ``+phy_delay_ignored=1``, 0 on other pages
22        0                   page select, writable
========  ==================  ==============================================

While ``phy_reset_n`` is low the registers hold their reset values, the
MDIO receiver waits for a new preamble and the link is down. The link comes
up ``+phy_reset_negotiation_us`` after the reset is released, a time longer
than the host port's set-up as with a real PHY, and ``+phy_negotiation_us``
after auto-negotiation restarts, at 1000 Mb/s when both sides
advertise 1000BASE-T full duplex, and at 100 Mb/s otherwise, with RXC at
25 MHz and no frames either way.

The EEPROM model (``tb/eeprom_model.sv``) is a 256-byte I2C part at bus
address 0x50 with a one-byte word address. It supports byte and page writes,
random reads with a repeated start and sequential reads that wrap at 256. It
pulls SDA low 10 ns after the falling SCL edge and counts an error for an
unknown SDA or SCL. The testbench loads the record of "Host port", section
"Addresses", with MAC 02:54:42:45:00:07 and IP 10.77.0.23, so an address
taken from anywhere else is caught. The rest of the part reads 0xFF.

The host model (``tb/eth_host.sv``) holds the PHY model and plays the host
(MAC 02:48:4F:53:54:01, IP 10.77.0.1, UDP port 50123). It builds ARP
requests, ICMP echo requests and register requests with a correct UDP
checksum, and it checks every frame that arrives: addressed to the host from
the controller's MAC, a correct IPv4 header checksum, no fragment, the
controller's IP, ARP and echo replies that answer the request sent, UDP
source port 19795, destination port 50123, UDP checksum 0, and a reply header
of "Host register protocol", section "Datagram format". A second copy of a
done reply must equal the first. Every result must echo its access, carry
zero data for a write or a failed access, and a reply that stops early must
end on a status other than ok.

Segment blocks are built from the same frame code, and their replies must
carry kind 2, count 1, a result with bit 31 and address 0x1_0000, status ok
or not ready, and a queued count no larger than the block's, equal to it
exactly when the status is ok.

It follows the host's rules of "Host register protocol". A hello learns the
session, and each request takes ``last + 1``. A request without an answer
is repeated unchanged after 60 µs plus 1 µs per access (``+host_timeout_us``
sets the 60), at most four times. A gap refusal, or a stale refusal that
names a new session for a request sent only once, makes the host resume at
the refusal's ``last + 1``. A request repeated before a restart has an
unknown outcome, and so does a request answered by a stale refusal in the
same session.

=============================  =========  ====================================================
Plusarg                        Default    Meaning
=============================  =========  ====================================================
``+phy_ppm``                   300        PHY clock offset from nominal, ppm
``+phy_wander_ppm``            20         amplitude of the sinusoidal wander, ppm
``+phy_wander_us``             40         period of the wander
``+phy_phase_ns``              1.3        time of the PHY's first data edge
``+phy_negotiation_us``        4          auto-negotiation time after a restart
``+phy_reset_negotiation_us``  40         auto-negotiation time after the reset pin
``+phy_delay_ignored``         0          1 leaves the delay register at its reset value
``+phy_partner``               1000       partner speed, 1000 or 100
``+phy_drop_us``               none       pull the cable at this time
``+phy_drop_hold_us``          10         and put it back this much later
``+phy_gap``                   12         idle bytes between frames to the controller
``+phy_in_band``               1          0 sends zero RXD between frames
``+eeprom``                    good       ``absent`` (no acknowledge) or ``bad_checksum``;
                                          the host then uses the build default addresses
``+host_timeout_us``           60         reply timeout before the per-access allowance
``+phy_verbose``,              0          print the PHY's link changes, register writes and
``+host_verbose``,                        frames, the host's requests, and the EEPROM's bytes
``+eeprom_verbose``
=============================  =========  ====================================================

Register traffic
================

Before the first register access the host sends an ARP request every 2 µs
until it is answered, then one echo request of 32 bytes, then the hello.
It then reads HOST_STATUS, the addresses, SESSION and LAST_EXECUTED in one
request and checks the EEPROM outcome, the address source, the link, the
addresses and the session.

The operations of a case go through the host in four ways:

* Reads and writes that follow each other in the case are posted together,
  also across waits for samples that have already passed. A run of whole
  segments at consecutive addresses (SEG_ADDR with the address, then
  SEG_DATA0 to SEG_DATA4) goes as one segment block of up to 72 segments,
  and the other accesses go in register requests of at most 181 accesses,
  which end where a segment block can start. An access that the case
  expects to fail ends its group, so a request never stops with accesses
  left over. Up to two requests are in flight, and results are checked as
  their replies arrive. A request holding DIR_COMMIT, ARM or a SEQUENCE
  write is sent only when no other request is in flight, so that it cannot
  overtake a failed upload, unless the case gives ``+commits_in_flight``.
  With ``+segment_writes`` segments stay in register requests, which are then
  cut before a SEG_ADDR write.
* A domain reset posts the DOMAIN_RESET write, 1 µs later the read that
  must be refused, and at the release sample the release together with the
  first read of the block, in one request. Set and release meet the same
  delay, so the reset lasts the samples the case asks for. A dsp reset with
  ``again`` posts the brief release, its reads and the second hold as one
  more request at sample S + N.
* Polls, the re-arm watch and the end-of-case reads wait for every posted
  request and then go one request at a time.
* A capture read-back waits for every posted request and then posts all its
  reads at once. No read depends on another, so they go with two requests
  in flight, in an even number of requests of nearly equal size and at most
  181 reads each (12 of up to 171 reads for 2048 reads, 4 of 128 for 512),
  so that both requests in flight carry the same work.

The reply to a segment block has one result. Each segment it counts as
queued stands for six ok writes. The segment at which the block stopped
takes the block's not-ready status on all six writes, and the segments after
it are sent again in a new block, as the rest of a stopped register request
is.

A request of one access takes 2.6 µs from the host's send to its reply in
the cases. A request of ``n`` accesses crosses the cable and the receive
frame FIFO in about ``2 × 8n × 8 ns`` before it executes, so a group of 67
block 1 writes needs about 15 µs before its last access runs. Accepted REARM
writes are timed at the host port's bus master, since the reply arrives
later than the write.

A request of 181 capture reads (a frame of 1510 bytes) spends its time as
follows, measured at the RGMII pins and at the host port's internal
signals (``rx_events``, ``request_done``, ``job_request``, ``m_req``,
``exec_done``, ``reply_valid``):

===========================================================  ========  ========
Stage                                                        Time      Per read
===========================================================  ========  ========
request on the wire, 1522 byte times with preamble and FCS   12.17 µs  67 ns
FCS check and commit into the receive frame FIFO             0.03 µs
FIFO to the receive buffer at line rate (store and forward)  12.24 µs  67 ns
check, launch into ctl and the first access                  0.17 µs
execute on the register bus, 8 ctl cycles a read             29.10 µs  161 ns
commit, ``reply_valid``, reply header and preamble           0.16 µs
reply on the wire                                            12.18 µs  67 ns
PHY model and host to the next request                       0.06 µs
one request at a time                                        66.1 µs   365 ns
===========================================================  ========  ========

With one request at a time the bus is busy for 44 % of that, and the wire
and the store and forward of the receive FIFO take the rest. With two in
flight each request waits only for its own reply, so a read-back runs as
two chains of requests. The second request of a read-back waits in the
second receive buffer while the first executes, which sets the two chains
one execute apart. A pair of requests then takes 66 µs, in which the bus
executes for 58 µs and idles for 8 µs, so a read costs 182 ns. The first
request's trip to the bus and the last reply are not overlapped, so 512
reads take 116 µs, 1024 reads 215 µs, 2048 reads 402 µs (196 ns a read) and
8192 reads 1.52 ms (186 ns a read). Only a third request in flight could
hide the rest of the wire and FIFO time, and the protocol allows two, so
this is the fastest the register path reads.

A case also fails on an error counted by the host, PHY or EEPROM model, on a
request repeated after its reply timeout, and on any refusal after the
hello, because nothing is lost on the simulated cable.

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
depend on that. The testbench times this at the host port's bus master,
where it notes the session, request and position of each access as the
execute stage takes its acknowledge. A read or write with a sample (the
case's own accesses, the reset writes and the capture write) must pass there
within 300 samples of it and any other posted access must pass there at all,
or the case fails with the access, its sample and how late it came. The
netlist run cannot see the bus master and takes the arrival of the reply
instead, which is later.

Segment blocks bypass the bus master, so their writes are timed where they
enter the posted command FIFO. The testbench logs every entry written into
that FIFO, and each block 1 write that came back queued, from a register
request or a segment block, must be the oldest entry not yet matched, with
its address and data. A block writes SEG_ADDR once, so the SEG_ADDR writes
of its later segments have no entry of their own and are not matched. This
checks that the host's bus accesses and the execute stage's direct writes
enter the FIFO in request order. After the
host has sent the rest of a stopped request again, a later request may have
run in between, and only the presence of each entry is checked.

The host path sets how closely a case can place its accesses. A request of
16 dsp writes reaches the bus about 3.7 µs (111 samples) after its sample
and then takes about 225 ns (6.75 samples) a write, so on its own it ends
about 213 samples after its sample. Block 1 writes take about 100 ns each.
With two requests in flight a stream of 16-write requests completes one
every 138 samples or so. The accesses that fall due together go in one
request, so groups that come more often than about every 130 samples build
a backlog that grows with every group. The cases are spaced so that every
access lands within the slack, and each case prints its latest access. The
latest of all is a read of ``updates_queued`` at 231 samples, and the arm of
``host_arp_storm`` comes at 221 samples, because its request waits behind
the storm's frames and, with segment blocks, for the reply of the block
before it (``make sim`` on commit 2cb14c8).

A segment block reaches the command FIFO far sooner than the same segments
as writes. A block of eight segments goes out at its sample, and its last
entry enters the FIFO well inside the slack, so ``upload_commit_in_flight``
can send its commit, reads and arm 40 samples after the block and still
have its last access, the PREFETCH_STATUS read, at 220 samples. With SEG_DATA
writes, on the RTL before segment blocks, the same case took 412 samples for
that read and 302 samples for the first SEG_ADDR write.

For a domain reset the testbench sets the domain's bit in DOMAIN_RESET and,
when the reset lasts more than 60 samples, reads a register of the domain's
block 1 µs later and expects not ready. For such a dsp reset it reads STATUS
in the same request and expects bit 6 (frame lost) set, and just before the
release it expects ``led[1]`` lit. After the release it reads the block
again from the next ctl cycle on. Only not ready and ok may come back there,
and ok must follow within 100 µs. The reset line holds the case's operations
until that read returns ok, so a case cannot place its own accesses while a
domain is held. After a reference restore it writes REARM
at once and expects an error, then polls STATUS and fails if re-arming
becomes allowed sooner than the good time.

A dsp reset with ``again`` lets dsp run for a few samples between two
resets. On the bus a read of block 0 takes 6 ctl cycles (120 ns) and a read
of any other block 11 (220 ns), and a write of block 0 takes as long as a
read. The second hold therefore reaches dsp about 120 + 120R + 220L ns
after the release, in steps of 20 ns. The runs of ``dsp_reset_short_runs``
put the first sample that dsp writes 0.77 to 0.87 µs after the release,
depending on where the release falls against the reference, so ``again 6 0``
(840 ns) gave runs of one and of two samples. The read that must be refused
goes out only when the first hold lasts more than 60 samples, and no ``on
dsp_reset_end`` line may wait for such a reset.
At every rise of ``dsp_rst`` the log gives the time since the release before
it and the samples that dsp wrote into the ring in between, with the tag
and slot of the first four, and at the end the number of runs of 0, 1, 2, 3
and more samples, for example::

    dsp reset 833 ns after the release: 2 samples written into the ring (tag:slot) 0x17:1 0x18:2
    dsp runs between two resets: 6 of 0 samples, 2 of 1, 6 of 2, 2 of 3, 15 longer

``+dsp_runs=DIGITS`` fails the case unless dsp wrote each of the listed
numbers of samples (0 to 3) in at least one run, so that a case whose
timing drifts cannot pass without the runs it was written for. With
``+dsp_runs=4`` on ``dsp_reset_short_runs`` the case failed with "'4' is not
a run length from 0 to 3", and with ``+dsp_runs=0123`` on a probe without a
run of 0 samples it failed with "no dsp run of 0 samples between a release
and the next reset".

At the end it reads STATUS, ERRORS, both LINK_STATUS registers and both
TAG_ERRORS counts. A misalignment in STATUS, ERRORS or LINK_STATUS fails the
case unless the flag watch saw it rise inside a holdover stretch (see "Domain
resets" below). TAG_ERRORS must read as at power-up, or 0 on a side whose
link domain was reset, and LINK_STATUS bit 3 and ERRORS bit 8 must be clear.
After a reference event or an epoch slip none of these is checked for the
rest of the case, because the PLLs then go to the holdover clock and back at
times that the case does not fix. The case also fails on:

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
* an ``expect active`` run whose gate-active flag differs on any ion in any
  of its samples or in the sample before or after it,
* a link word with the lost flag clear on any lane that leaves before the
  first accepted re-arm after power-up, before the next accepted re-arm from
  three samples after the rise of a dsp reset, or before the next accepted
  re-arm from 2 µs after the rise of a link reset,
* an SRAM setup or hold violation, an operation that came too late, or the
  simulation time limit (``+timeout_us``, 20 ms).

A link that stops sends no words, and the loss check counts that as zero.
The time it prints runs from the last good reference edge to the end of the
last nonzero word. Words after a gap are placed by their time on the
reference grid, because the PLLs drift before the links stop.

The ramp check fits ramp causes whose sample the hardware decides: every
abort and sram reset in play that the model lists as a fit, in case order,
and then the first reference event or disarm of the case. For each it runs
the model with the cause moved past the end to find the first received
sample that differs, then with the cause moved to each of the four samples
up to it, and one of these runs must match every ion, I, Q and status, from
the cause through the 17 ramp steps and 24 samples after them, and for a fit
through its last sample. An sram reset is tried at each sample with the
caches emptied in step 0 and in the sample after it, and the log names the
run that matched. Each fitted cause stays where it matched in the runs of
the causes after it. The check fails when none matches or when fewer than
the 17 steps arrived.

A re-arm that clears the frame-lost flag is compared in its window (see
"Reference model", section "Ramp causes from the host") with the lost bit
of every ion falling once, at the first sample where ion 0 shows it clear.
Every read of UNDERRUN whose flags the model knows over the read's window
is compared with the model run that places each fitted cause where it was
found, and a ``model`` read fails when the model cannot tell. At the end the
log gives how many samples the compare windows and the fits compared
together, and how many neither did.

A lock loss of PLL A, B or C stops the links. The testbench records every
falling LOCK edge of the three, and the outputs count as cut when a link
stops sending in a slot that begins from one sample before to 100 ns after
the first lock loss after the cause. The ramp check then compares only the
samples before the cut. The matching run may be the one without a ramp, and
fewer than 17 steps are accepted when the cut ends them. Every word from the
cut until the next accepted re-arm or start trigger must be a zero word with
the lost flag. A link that stops anywhere else is not a cut, so a ramp that
breaks off there still fails.

Domain resets
-------------

A dsp, link_l or link_r reset drops that domain's sample phase, and the
reference monitor takes that as a loss ("Clock and reset plan", section
"Resets"). It switches PLL A, B and C to the holdover clock, selects the
reference again once it has been good for the good time, and clears its
loss after the settle wait. At either switch a PLL may slip or lose lock, so
any domain may then see a phase mismatch. We call the time from the rise of
the domain's reset to the fall of the monitor's loss (``loss_eth``) the
holdover stretch of the reset. An sram reset does not reach the monitor and
has no stretch.

From the end of the bring-up on, the testbench watches the sources of the
flags in the design: the sticky mismatch of the three phase finders (STATUS
bits 10 to 12), the misaligned flag of both link blocks (LINK_STATUS bit 2),
and the tag error of the four framers (TAG_ERRORS, LINK_STATUS bit 3, ERRORS
bit 8). It fails the case at the first event that the resets before it do
not allow, with its time and the stretch it fell in or after. The watch also
sees a flag that lasts too short a time for ctl to latch.

==========  =========================================  ==============================================
Reset       Allowed                                    Checked
==========  =========================================  ==============================================
sram        nothing                                    every flag and the markers, as in a case
                                                       without a loss
dsp         inside its stretch, a misalignment or a    no tag error, inside the stretch too, because
            phase mismatch of any domain, among them   a stale tag is no error; both framers sending
            the zero words of both link sides for the  data again when the stretch ends; after it,
            stale ring                                 every flag and the markers; STATUS bit 6 and
                                                       ``led[1]`` while dsp is held; the lost flag
                                                       on every word from three samples after the
                                                       reset to the next accepted re-arm
link_l,     inside its stretch, a misalignment or a    no tag error on either side, and TAG_ERRORS of
link_r      phase mismatch of any domain, among them   the reset side counted from 0; both framers
            the search for the side's own sample       sending data again when the stretch ends;
            phase                                      after it, every flag and the markers; the lost
                                                       flag on every word from 2 µs after the reset
                                                       to the next accepted re-arm
==========  =========================================  ==============================================

A flag that rose inside a stretch may still be set at the end of the case,
because ERRORS keeps every misalignment and STATUS and LINK_STATUS keep a
phase mismatch until its domain is reset. The end-of-case reads accept such
a bit only when the watch saw its source rise inside a stretch: a phase
mismatch for STATUS and LINK_STATUS, any misalignment for ERRORS. Several
resets whose stretches overlap make one stretch.

Inside a stretch the testbench does not check misalignment flags or marker
edges. Marker edges and link edges whose marker time falls in a stretch are
left out of the comparison and the counts, and the log gives each stretch.
The markers cannot be compared there even when the PLLs hold their lock,
because a dsp reset holds both markers low from its first cycle while the
samples already in the ring still leave with their own flags.
A case that ends inside a stretch says so in its log. A reference event or
an epoch slip lifts the misalignment and tag error checks for the rest of
the case, and the marker check for the whole case. The netlist shows none of
the watched nets, so a case with a dsp or link reset fails there.

The frame is lost from power-up until the first re-arm, so the lost-flag
rule above runs in every case. Each link receiver notes every word with the
lost flag clear on some lane from power-up on, whether or not the case
collects words yet. The end of each window is the accepted REARM write at
the host port's bus master, and in the netlist run the time at which the
testbench hands the write to the host, which is no later. Three samples
after a dsp reset cover the samples that dsp wrote before it and that are
still in the ring and the framers.

Each of these checks failed, as it should, on a bad input.
``+misaligned_pulse_us=T`` forces the link_l misaligned flag for 1 µs at
time T and ``+tag_error_pulse_us=T`` a tag error of framer 0 for one link
cycle. On ``reset_dsp`` a forced misalignment at 170 µs, inside the stretch
(154 to 185 µs), passed, and one at 200 µs failed. A forced tag error failed
inside the stretch of ``reset_dsp``, after the stretch of ``reset_link_l``
and in ``reset_sram``, each also on TAG_ERRORS, LINK_STATUS bit 3 and
ERRORS bit 8. On ``wait_trigger`` the forced misalignment failed at once and
on ERRORS bit 2 at the end. The markers of ``reset_dsp`` failed with
``+marker_lead_ns=45.54``. The lost-flag rule, STATUS bit 6 and ``led[1]``
failed on the RTL of release 1.4 (see the cases below).

Three cases drive the rules on purpose:

==========================  ==============================================================
Case                        What it checks
==========================  ==============================================================
``dsp_reset_lost``          dsp held for 1500 samples with nothing playing: STATUS bit 6
                            and ``led[1]`` while held and after the release until the
                            re-arm, zero words with the lost flag while held, the lost
                            flag on every word until the re-arm, a frame after it
``dsp_reset_tag_errors``    six dsp resets of 3 to 90 samples with nothing playing, each
                            followed by a re-arm, a clear of ERRORS and reads of both
                            TAG_ERRORS counts, both LINK_STATUS bits 3 and ERRORS bit 8,
                            which must all read 0
``dsp_reset_short_runs``    sixteen dsp resets with ``again``, each held again 720 to
                            920 ns after its release, so that dsp writes 0 to 3 samples
                            between the two holds (6, 2, 6 and 2 runs of 0, 1, 2 and 3
                            samples), each followed by the re-arm, the clear and the
                            reads of ``dsp_reset_tag_errors``; ``+dsp_runs=0123``
==========================  ==============================================================

All three run with ``+seed=9``, which starts PLL D in a phase where PLL A, B and
C stay locked through both switches of every stretch (``+pll_trace`` shows
no lock loss after power-up). The link sides then keep running while dsp is
held and finds its sample phase again, and the samples that dsp writes after
the release reach the framers and the pins. With ``+seed=1`` the PLLs lose
lock 1.6 µs after the switch to holdover, the link sides search for their
phase again, and the first new tags meet a framer that starts afresh, so
neither the tag errors nor the data words after the release show. Of the seeds 1 to 30 on four dsp resets, 9, 16, 24 and
26 gave the tag errors.

On the RTL of release 1.4 ``dsp_reset_lost`` failed with ``led[1] is 0
while dsp is held in reset, expected lit for the frame lost``, STATUS read
0x0000183D while dsp was held, and the five samples that dsp wrote after its
phase was found left as data words 0x00000, 20 words on the four links. At
power-up every case failed with ``20 link words left with the lost flag
clear between power-up and the next accepted re-arm``, the five samples from
25.74 µs on, when dsp first writes the ring. ``dsp_reset_tag_errors`` failed
at its first reset with ``ring tag error on link side 0 (TAG_ERRORS) inside
the holdover stretch of the dsp reset at 120183 ns``, and TAG_ERRORS rose by
one on both sides at each of the six resets, with LINK_STATUS 0xB and
ERRORS 0x100 after the clear.

On the framer of release 1.5 (commit 1a0958a), with this testbench,
``dsp_reset_short_runs`` failed at its first run of one sample (the third
repeat) with ``ring tag error on link side 0 (TAG_ERRORS) inside the holdover
stretch of the dsp reset at 273528 ns and the dsp reset at 275872 ns``.
TAG_ERRORS rose by 13 or 14 on both sides after every run of one or two
samples and stayed after the runs of 0 and 3, and read 110 on both sides at
the end, with LINK_STATUS 0xB and ERRORS 0x100. ``dsp_reset_tag_errors``
passes on that framer.

Capture read-back
=================

The model follows the capture buffer through the case. A ``capture`` line
becomes a CAPTURE_CTRL write, and the model tells the testbench with which
samples the capture may begin. For ``capture frame`` that is the next
frame-start sample. For ``capture now`` at sample S it is any sample from
S − 8 to S + 300, because the datapath still holds six earlier samples when
the write is issued and a write may land up to 300 samples late.

A ``readback`` line is one call of the testbench's list read, which is given
every address of the line at once, and the host sends the reads with two
requests in flight (see "Register traffic"). The data are checked at the
end of the case, in the way the model picks from the state of the buffer at
the read:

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
unknown. Over Ethernet a read-back of one ion (2048 reads) takes about
402 µs, or 12,070 sample periods, and one of four ions about 1.52 ms
(45,700), so a case must leave that much before its next operation and
inside its length. The link receivers hold 65,536 samples from the first
frame start (``MAX_SAMPLES``), so the eight ions of a frame-start capture
are read back in two cases of four ions each, and the captures started by
register writes have a case of their own.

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

With ``+trigger_window_ends=N`` the start triggers after the first ``N``
swept ones go to the two ends of the synchronous window, 0.05 ns away from
them: inside the early end, outside it, inside the late end and outside it.
The inside edges must count as synchronous and come out exactly
``LATENCY_PINS`` samples after their sample's start, and the outside edges
must not count as synchronous. With ideal pins the capturing dsp edges lie
about 2 ns beyond the window ends, so the outside edges must still come out
``LATENCY_PINS`` samples after the start of the sample whose end they sit
at. The check fails unless all four edges were placed and timed. It failed, as
it should, with the window's late end moved past the capturing dsp edge
(``+trigger_sync_after_ns=27.9``, both late edges 12 samples) and with the
end edges started one trigger early (``+trigger_window_ends=66``, five end
edges and a short sweep). ``trigger_sweep.case`` runs it after its 67 swept
edges:

=================================  =========  ====================
Edge (ns from the sample start)    Window     Outcome
=================================  =========  ====================
−3.43                              inside     exactly 11 samples
−3.53                              outside    11 samples
25.63                              inside     exactly 11 samples
25.73                              outside    11 samples
=================================  =========  ====================

In every case the testbench records both edges of both markers and compares
them with the frame-start and gate-active bits of the link 0 words. Every
change of either bit must have its marker edge ``MARKER_LEAD_NS`` ± 0.1 ns
before the word's first bit, and a marker must have no other edges. The
holdover stretch of a dsp or link reset is left out (see "Domain resets"),
and a case with a reference event or an epoch slip does not compare the
markers at all, because a PLL lock loss stops the links while dsp runs on.
An sram reset is compared throughout. The log gives every stretch left out.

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
pulses marker 0 at every 256th sample. The three read-back faults were run
again on the cases of the table below after the reads moved to two requests
in flight, with the same outcome.

=================================  ==================================================
Case                               What it checks
=================================  ==================================================
``capture_frame_start.case``       a capture from the frame start, ions 0 to 3 read
                                   in full while the gate plays, ion 3 saturating in
                                   the mixer, CAPTURE_STATUS busy and done, a read
                                   past the buffers refused
``capture_conditioning.case``      ions 4 to 7 of a frame-start capture in full with
                                   ion 7 saturating in the conditioning
``capture_register_start.case``    a quarter of ion 5 of a frame-start capture read
                                   after it, a capture started by a register write
                                   read during and after it, a capture stopped by a
                                   dsp reset, and CAPTURE_STATUS after the reset
``trigger_sweep.case``             67 start triggers 0.5 ns apart across one sample
                                   period against both trigger windows, four at
                                   the ends of the synchronous window, and the
                                   markers of 72 frames
=================================  ==================================================

SRAM reset alignment and full caches
====================================

From the end of the bring-up on, every case checks two rules at every sram
edge, taking the values after each rising edge of ``sram_core_clk`` at the
falling edge that follows:

* When the core applies an sram reset (``u_core.in_reset`` rises after edge
  k), the ready flag that feeds the dsp synchronizer (``u_sram.ready``) must
  fall after edge k + 3, and on that same edge the flush requests
  (``writer_request``) of the sixteen caches and of the descriptor FIFO must
  all be set. No flush request may rise while the core is in reset and the
  ready flag is still set, so a request that leads the flag fails as well as
  one that trails it.
* No cache may be written (``mem_write`` of its FIFO) while its fill count
  (``wr_count``) is 16. Within a segment the count can only fall, so this is
  the same as a word 0 written into a full cache. The same holds for the
  descriptor FIFO at its depth of 512, which a run of short gates with the
  repeat bit fills.

At the end the log gives the resets seen aligned and misaligned and the
writes into full caches, and a case with an sram reset fails when the ready
flag never fell. Four plusargs give the checks a bad input:

==============================  ===============================================
Plusarg                         Effect
==============================  ===============================================
``+sram_check_skew=1``          the ready flag is taken a cycle late
``+sram_check_skew=-1``         the flush requests are taken a cycle late
``+cache_full_count=N``         a cache write at a fill count of N counts as
                                full
``+descriptor_full_count=N``    a descriptor push at a fill count of N counts
                                as full
==============================  ===============================================

On ``sram_reset_ramp_exact`` with the release 1.4 RTL, the first failed on
the seventeen requests rising while the flag was still set, and on the
edge count, the second on the flag falling without the requests, and
``+cache_full_count=15`` failed on the first write into cache 0 at a fill
of 15. ``one_sample_gates_repeat`` failed with
``+descriptor_full_count=15`` on a push at a fill of 15, and with
``+descriptor_full_count=511`` on pushes at a fill of 511, and passes
without them. On the release 1.3 RTL the flag falls on edge k + 1, one edge after
the core applies the reset, so there ``reset_sram`` and
``sram_reset_ramp_exact`` failed on the edge count.

Forced sram resets
------------------

With ``+sram_reset_cycle=K`` the sram resets of a case do not go through
DOMAIN_RESET. The testbench forces ``sram_rst_req`` high at the falling sram
edge after sram edge K + i of the reset's sample for the case's reset i
(both counted from 0), and releases it at the falling sram edge after the
release sample. While it is held, a read of block 1 must return not ready,
and after the release the block must answer within 100 µs. A sample holds
four sram cycles, so consecutive resets step across the three dsp cycles of
a sample. The log gives the dsp cycle of each sample in which
``sram_ready_dsp`` fell, and a case with three or more forced resets fails
unless that happened in every one of the three.

The core applies a reset only after the burst in progress, so during steady
fetching the step moves the reset from one burst end to the next. With the
play of ``sram_reset_ramp_exact`` and the resets stepped from sample 300,
dsp saw five of six steps in the same dsp cycle. ``sram_reset_steps``
therefore resets sram while every cache is full and the SRAM idle, where
the reset is applied one sram cycle after its request. With ``+seed=2`` to
``+seed=8`` it reached all three dsp cycles as well.

Start after armed
=================

With ``+start_after_armed=N`` the first start trigger of a case is not timed
from a STATUS poll. The testbench watches ``armed_dsp``, the armed flag as
the gate sequencer sees it after its synchronizer, and raises trigger 0 at
the falling dsp edge N dsp cycles after the rising edge at which the flag
rose, so N = 0 puts the trigger half a dsp cycle after the rise. An edge
less than half a dsp cycle ahead of a sample start belongs to that sample,
and the case fails when the edge lies outside the synchronous window of
its sample. The first timed line must be ``at 0 start``, and the arm must
come in the setup. The netlist has no such net, so the plusarg fails there.

The controller may take the trigger or refuse it, and the testbench decides
which from the links, LATENCY_PINS + 8 samples after the edge, and checks
each outcome exactly:

========  ===================================================================
Outcome   Check
========  ===================================================================
accepted  a frame-start word has arrived, FRAMES_STARTED reads 1 and
          TRIGGER_REFUSED 0, the sample holding the edge is frame sample 0,
          and the play is compared with the model from there with the
          latency check of every case
refused   no frame-start word, FRAMES_STARTED reads 0 and TRIGGER_REFUSED 1,
          STATUS still shows armed, and an ordinary start trigger follows
          as the first start of any other case, which is then frame sample 0
========  ===================================================================

The model runs the case unchanged in both outcomes, because its sample 0 is
always the trigger that the controller took. From the edge on, every link
word before the first frame-start word must carry zero data and no
gate-active flag, so a refused trigger must leave the outputs at zero. At
the decision the log gives, for every cache whose reader valid flag
(``seg_valid``) has risen, the dsp cycle of that rise and of the reader's
first pop, both counted from the rise of ``armed_dsp``. The log also
prints, in every case, the first 32 dsp cycles in which the dsp core flags
an underrun, with the tones and the dsp sample counted from the frame
start.

The cases ``armed_start_four_NN`` and ``armed_start_sixteen_NN`` (N from 0
to 12) are written by ``tb/armed_cases.py``. Gate 0 gives one 64-sample
segment to each of tones 0 to 3 (ions 0 and 1), or to all sixteen tones, in
a gate of 200 samples, and UNDERRUN must read 0 and FRAMES_STARTED 1 at
sample 300. On a copy of the release 1.3 sequencer that refuses the first
start edge the refused path passed, with a conditioning offset in the case it failed
on the words before the frame start, and on a copy that also counts an
accepted start as refused, with cache readers that show their segment 24
dsp cycles late, it failed on TRIGGER_REFUSED, UNDERRUN and the samples.
The runs on release 1.3 and on the release 1.4 pipeline are recorded in
``runs/trigger-armed/``.
``first_gate_empty_armed_0`` and ``first_gate_empty_armed_3`` (see "Ramp
and gate cases") take the plusarg as well, with a 1-sample gate without
segments ahead of the first gate with segments.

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

The same macro shortens the host port's start-up. It holds the PHY in reset
for 1 µs (``HOST_PHY_RESET_CYCLES`` 125) and lets it settle for 2 µs (250),
polls the link every 5 µs (625), and runs MDC and SCL with dividers of 2,
far faster than a real PHY or EEPROM allows, which the models accept. The
ten set-up frames take 20.6 µs, and with the PHY's negotiation time of 4 µs
after the restart the host port answers its first ARP request 66.0 µs after
power-up (``host_eeprom_absent`` with ``+host_verbose=1``).

The macro also cuts the flash engine's poll limit from 4 s to 10,000 ctl
cycles (200 µs). That is more than three times the flash model's 60 µs
erase, so only a flash that a case holds busy reaches it. The netlist smoke
test takes the same value, as it takes every number of the macro.

Ramp and gate cases
===================

The reference cases, the abort cases, the disarm cases and the sram reset
cases measure the ramp at the link receivers with the check above. Every reference case also expects zero words
with the lost flag, a refused re-arm just after the reference returns, and no
re-arm before the good time.

=====================================  ==============================================================
Case                                   What it checks
=====================================  ==============================================================
``reference_stop``                     ramp after a stopped reference, zero at 988 ns, STATUS frame
                                       lost, a start trigger refused and counted in TRIGGER_REFUSED
``reference_chatter``                  the same for a chattering input (913 ns)
``reference_5mhz``                     the same for a 5 MHz reference, caught by the period check
``reference_11mhz``                    11 MHz, inside the period limits, outputs cut at the PLL lock loss
                                       1.6 µs after the last good edge, or a ramp when the period check
                                       catches the period of the switch
``reference_flap``                     ramp after the first of several stops, restores and chatter
``ramp_abort``                         ramp after an ABORT write, frame not lost, DSP_STATUS ramp
                                       active, a new arm and start play normally
``ramp_underrun``                      a disarm during play, the even tones underrun at their second
                                       segment and hold zero, the odd tones ramp, UNDERRUN 0x5555,
                                       the gate ended at zero, a new arm and start play normally,
                                       every sample compared
``repeat_disarm``                      a repeating sequence disarmed in its second pass: underrun,
                                       ramp, the sequence ends at zero with no further pass, an arm
                                       during play refused, the next start refused, and after an arm
                                       the sequence plays from entry 0; every sample compared,
                                       ARM_REFUSED, FRAMES_STARTED, TRIGGER_REFUSED, UNDERRUN
``repeat_abort``                       a repeating sequence aborted with the next pass already
                                       prepared: the ramp's zero flushes the caches and the
                                       descriptor FIFO, the next start is refused, and after an arm
                                       the frame plays from entry 0 as the model
``arm_during_play``                    eight ARM writes with bit 0 set while armed, playing or
                                       waiting, at several points of a gate, a segment and a wait,
                                       each refused and counted in ARM_REFUSED; the arm after a
                                       sequence without repeat is taken; a repeat pass armed
                                       before a refused arm plays unchanged; every sample compared
``sram_reset_ramp_exact``              sram held in reset while sixteen tones play segments
                                       staggered by two samples: the fitted ramp, the tones whose
                                       next segment is due before the zero underrun there,
                                       UNDERRUN read as the model, the lost flag falling at the
                                       re-arm, every sample compared
``sram_reset_steps``                   six rounds of sixteen tones whose first segments end two
                                       samples apart from sample 306, sram reset at 301 with the
                                       request forced one sram cycle later each round: dsp sees
                                       the resets in dsp cycles 1, 2, 0, 0, 1 and 2, the tones
                                       due before the zero underrun, UNDERRUN read as the model
                                       in every round, every sample compared (written by
                                       ``tb/reset_step_cases.py``)
``gate_too_short``                     commits of a 1-sample and a 2-sample gate with segments refused,
                                       DIR_STATUS, old entries kept and played, a 1-sample gate
                                       without segments played, no underrun
``short_gates_run``                    400 sequence entries without waits over gates of 2, 1 and 1
                                       samples without segments: the gate active for exactly 534
                                       samples, UNDERRUN 0, ERRORS bit 4 clear, DSP_STATUS idle after
                                       entry 399, every sample compared (written by
                                       ``tb/short_gate_cases.py``, as every case below)
``one_sample_gates``                   200 entries of one 1-sample gate without segments: the gate
                                       active for exactly 200 samples, no underrun
``one_sample_gates_repeat``            the same 200 entries with the repeat bit, three passes: each
                                       active for exactly 200 samples, no underrun, armed again
                                       after the third, pushes at a descriptor FIFO fill of 511
``segments_after_short_gates_N``       gate 0 of 64 samples with one 64-sample segment on each of
                                       the sixteen tones, N entries of a 1-sample gate without
                                       segments and gate 0 again, for N = 16, 48 and 600: the gate
                                       active for exactly 128 + N samples, UNDERRUN 0, ERRORS bit 4
                                       clear, DSP_STATUS idle, every sample compared
``first_gate_empty_armed_N``           a 1-sample gate without segments ahead of gate 0, trigger 0
                                       N = 0 and 3 dsp cycles after ``armed_dsp``
                                       (``+start_after_armed``): the trigger taken, the gate active
                                       for exactly 65 samples, no underrun, every sample compared
``segments_after_short_gates_repeat``  40 entries of the 1-sample gate, then gate 0, with the repeat
                                       bit, two passes, the second from a trigger seen in the last
                                       sample of the first: each active for exactly 104 samples, no
                                       underrun, FRAMES_STARTED 2, armed again after the second
=====================================  ==============================================================

``arm_during_play`` and ``repeat_disarm`` failed, as they should, on a copy of
the prefetcher that takes every arm: the first from sample 300 on, where the
refilled caches gave the wrong segments, and both on ARM_REFUSED.
``repeat_abort`` failed on a copy of the sequencer without the flush at the
ramp's zero, where the start at 3000 played the rest of the aborted pass
(14,400 samples differed) and the later arm was refused.

The six cases of gate 0 behind 1-sample gates failed on the RTL of commit
36aa748, whose descriptor FIFO holds 16 descriptors and whose pass was armed
at its first gate. Each read UNDERRUN 0xffff (0xfffe for N = 48) and ERRORS
bit 4, and the gate-active run and the samples differed. The first underrun
line gave dsp sample 81, 113 and 665 of the frame for N = 16, 48 and 600,
where the second gate 0 starts at frame sample 80, 112 and 664, and dsp
sample 2 in both ``first_gate_empty_armed`` cases, whose trigger was taken.
``segments_after_short_gates_repeat`` underran at gate 0 of its first pass
(dsp sample 41), and no second frame started (FRAMES_STARTED 1). On the RTL
of release 1.4 the last five underran as well (dsp samples 85, 85, 2, 2 and
21), but N = 16 played as the model there and failed only on the lost flag
at power-up, as every case does on that RTL.

The repeat case gives its second trigger as early as the model takes it, but
the walk runs ahead into the later passes and fetches their gate 0 before
the first pass even starts (a probe of the prefetcher's pass counters on a
copy of the testbench saw six passes ready at the first trigger). The case
therefore catches a second pass that is never armed or that plays from empty
caches, not an arm that rises before gate 0's caches are full, and
``+start_after_armed`` places only the first start.

Upload ordering cases
=====================

Three cases check the order in which a segment block and the requests
behind it act, with two requests in flight. They follow the counterexamples
of two broken variants of the pipeline model in "Host register protocol": a
segment path with a FIFO of its own lets a DIR_COMMIT or ARM of the next
request act before the block's last segment is in the SRAM, and a block 1
read that is not held behind the posted writes returns the state before
them. In these cases the command FIFO drains faster than the execute stage
fills it, so the second rule shows only in ``host_block_read_order``, which
holds the writes in the FIFO (see "Host port cases").

=============================  ==============================================================
Case                           What it checks
=============================  ==============================================================
``upload_commit_in_flight``    eight new segments in one block, and in the request behind
                               it, sent while the block is in flight, a commit of gate 0 to
                               them, a DIR_STATUS read that must show gate 0 (the setup's
                               last commit was gate 5), ARM and a PREFETCH_STATUS read that
                               must show the prefetcher busy and not yet armed (idle before
                               the arm, armed only once the caches are full); the next frame
                               plays the new segments
``upload_overwrite_rearm``     a block that overwrites eight segments of gate 1, and behind
                               it gate 1 committed anew, sequence entry 0 pointed at it and
                               ARM; the next frame plays gate 1 with the new segments and
                               the old ones after them
``upload_count_in_flight``     144 segments in two blocks while sixteen tones play 32-sample
                               segments, and right behind them SEGMENTS_WRITTEN, which must
                               count every segment of the setup and the upload, and
                               SEGMENTS_DROPPED, which must read 0
=============================  ==============================================================

The first two give ``+commits_in_flight``, and the third ``+bulk_accesses``,
because two blocks of 72 segments take far longer than the write slack to
reach the FIFO. All three compare every sample with the model.

Host port cases
===============

A second testbench top, ``tb/tb_host.sv``, holds ``amber_top`` with the same
PHY, host, EEPROM, SRAM and reference clock models, but without link
receivers and the C++ reference model. ``make sim-host`` builds it and runs every
``tests/cases/protocol_*.txt`` and every ``tests/cases/*.host`` file through
``tb/host_cases.py``, and ``make test`` calls it. Each case ends in
``TB PASS`` or ``TB FAIL``, and a case that does not parse, crashes or runs
out of time fails. Logs are kept in ``build/tb/host/logs/``.

The testbench brings the port up with the host model (ARP and an echo
request), then takes the controller's frames from the PHY model itself and
builds every request with the host model's frame code. Requests are sent at
the RGMII pins exactly as a case gives them, with no retry, so a drop or a
refusal shows as a reply the case did not expect.

Protocol cases
--------------

``tb/host_cases.py`` translates a protocol case (format in "Host register
protocol", section "Protocol cases") into numbered steps, and a line it
cannot parse fails the case. The steps run as follows:

=================  ==============================================================
Step               In the testbench
=================  ==============================================================
``start``          ``session`` and ``last_executed`` of ``proto_engine`` are set by
                   hierarchical assignment after bring-up, before any request
``send``           the request is queued at the PHY model, so consecutive sends go
                   out with the minimum gap
``lose``           nothing is sent
``lose reply``     the next reply with that request's session and number is
                   discarded as it arrives
``expect``         waits up to 300 µs for the next reply and compares the echoed
                   session and number, status, count, last executed number and every
                   result's echoed access. A done reply to a request answered
                   before must be byte for byte the same.
``timeout``        the next request of the dsp bridge to that address is kept from
                   dsp by forcing ``dsp_reg_req`` low, so the bridge times out and
                   returns unknown
``acknowledge``    the force is released and the bridge's target side is made to
                   see the stalled request again, which it delivers with the same
                   id. dsp executes it and acknowledges, and the stalled ctl side
                   takes that as the late acknowledge.
``reset eth``      DOMAIN_RESET bit 4 set and cleared by hierarchical assignment
                   2 µs apart, then a wait for the link and the addresses
``hello``          an empty request with session 0, which must be refused as stale
``drain``          waits until the posted command FIFO has been empty for 200 ns
``segment``        compares the four SRAM model words at ``4·ADDR`` to ``4·ADDR + 3``
``pause``          waits
=================  ==============================================================

After the last step the testbench waits 100 µs and fails on any reply
left over. The timeout hook covers block 2 only, and a case that names
another block fails.

In ``protocol_replay_during_next.txt`` the first request is 181 SEG_DATA0
writes, which take about 18.6 µs to execute, longer than its copy takes to
arrive (12.3 µs). Sent back to back, B and C then found both receive buffers
taken (``REQUEST_BUSY`` twice) and were dropped, as "Host register protocol"
requires. The case therefore pauses 45 µs before B and C, so that they arrive
after A's commit while A's first reply is on the line and the replay waits
behind it. C then executes only after the replay has left (126.3 µs against
125.8 µs).

Host port scenarios
-------------------

A ``.host`` file names a scenario of the testbench in a line
``scenario NAME`` and may pass plusargs in ``# sim:`` lines. The EEPROM
model takes ``+eeprom=good``, ``absent``, ``no_ack`` (it acknowledges the
device address and the offset but not the read address) or
``bad_checksum``. The PHY model has three hooks for these scenarios: a hold
that keeps queued frames back, frames sent without padding, and delivery of
frames whatever the link state. The eth reset also resets the PHY, and the
delivered frame stands for a PHY without a reset line, which would keep its
clock delays, so the scenario sets them in the model for that frame. On a 100 Mb/s link the delivered frames keep
the gigabit nibble order on the 25 MHz RXC, which is enough to show that
the port passes nothing.

Event counters are read in one request of the fourteen block 6 counter
registers. Between two such reads around a spoilt frame there are two good
requests, so every check expects ``FRAME_OK``, ``EXECUTED`` and
``FRAME_SENT`` to move by two plus the spoilt frame's own events, and every
other counter not to move.

The status light is checked without waiting for its half periods of 2^26 and
2^24 eth cycles. The testbench sets the blink counter of ``host_mgmt`` 64
cycles short of a step of bit 24 and then of bit 26, and the light must
follow the bit of its pattern (or stay on, or off) across the step.

In the reset scenarios DOMAIN_RESET is set by a write over Ethernet, sent as
the second of two requests in flight behind 16 dsp writes. The release
cannot go over Ethernet, because the reset stops the frames that would
carry it, and the JTAG port's model has no cable. The testbench therefore
clears the bit by hierarchical assignment to ``domain_reset`` of
``ctl_regs`` 2 µs later, where a JTAG write would land. The next request is
held in the PHY model until ``eth_rst`` or ``rx_rst`` falls and must reach
the pins within 8 ns, one cycle.

The segment block scenarios read and preset the SRAM model's memory
directly. Before an upload the testbench fills every segment it will touch
with a known old pattern (word ``w`` of segment ``s`` holds ``0xC0D0`` in
its top 16 bits above ``s`` and ``w``), and each upload writes a pattern of
its own with a tag in the top four bits. After the upload every segment of
the range must hold the whole old or the whole new pattern, the new ones must
come first in upload order, and SEGMENTS_WRITTEN must count exactly the new
ones. The testbench counts the entries written into the posted command FIFO,
which tells when the execute stage is 20 segments into a block and shows that
a refused block wrote nothing.

In ``host_block_reset_eth``, ``host_block_reset_rgmii_rx`` and
``host_block_reset_sram`` the host sends two blocks of 72 segments back to
back, waits for the first reply and sets the domain's DOMAIN_RESET bit by
hierarchical assignment once the second block has queued 20 segments. The
bit is cleared 2 µs later, and the next request is held in the PHY model
until ``eth_rst``, ``rx_rst`` or ``sram_in_reset`` falls and must reach the
pins within 8 ns. In the sram scenario that request carries SEG_DATA3 and
SEG_DATA4 alone, which must be dropped, because SEG_DATA0 to SEG_DATA2 came
before the reset. A block of 73 segments with the length that count needs
cannot be sent, because its frame would exceed 1518 bytes and the MAC
would drop it as oversize, so ``host_block_malformed`` sends the count 73
over 72 segments.

The read-only scenario takes its addresses from the register tables of
"Controller interface". ``tb/read_only_registers.py`` reads every block's
table and writes ``build/tb/host-generated/read_only_registers.svh``, which
``tb_host.sv`` includes, and the host testbench is built again whenever
``doc/interface.rst`` or the generator changes. Each row with access R is
written once, a numbered group such as RX_EVENTS0 to 3 register by register,
and a table over a range (DIR_DURATION_RD, DIR_TONE_RD) at its first, middle
and last address. Block 5 has no table, so its text must state that it is
read only and give the first address and the last (``0x5_3FFF``), and the
capture buffers are written at those and the middle. The registers that
change by themselves while the case runs (REF_PERIOD, REF_COUNT,
FRAME_TIME_LO, LAST_EXECUTED and the RX and ETH event counters) are named in
the generator as moving. After the write a moving register must not read the
written value, and every other register must read what it read before.

The generator refuses tables it cannot read, and the build stops: text
across a column edge, a register table without an Access column, an access
code other than R, RW, W and R/W1C, an address it cannot parse, a group
whose count differs from its range, a block of the block table without a
register table, or a moving name that is no read-only register.
``make read-only-test``, part of ``make test``, runs it on the tables and on
seven broken copies of them made in a temporary folder, each of which must
be refused with its own message. When a read-only register is added to the
tables, the case writes it without any change to the testbench, and it fails
on RTL that does not decode the register yet, because the read before the
write is answered error.

The ARP storm runs in the top-level testbench, so that the upload is played
and compared. With ``+arp_storm=N`` the host model sends a broadcast ARP
request of another station whenever it has nothing queued, which keeps the
line almost full, and every Nth request asks for the controller's address
from the host. By 20 µs after the kth of those, k ARP replies must have
arrived. The port holds one ARP reply job, which can wait behind a reply of
1468 bytes (12.3 µs), and ignores a request that finds it still waiting, so
``host_arp_storm.case`` asks every 24th frame, about 16 µs apart. With every
8th (5.4 µs apart) one request in 18 went unanswered.

=================================  =============================================
Case                               What it checks
=================================  =============================================
``protocol_window_reorder``        B across the sequence wrap before A is
                                   refused as a gap, both then execute, and both
                                   segments land at their addresses
``protocol_window_lost``           A lost, B refused as a gap, A and B executed
                                   in order, a late copy of A stale, two
                                   segments written, not three
``protocol_reply_replaced``        two requests in flight, the first reply lost,
                                   its retry stale in the same session, the
                                   read-back finds both writes
``protocol_retry_during_execute``  a copy of A during its execution waits and
                                   gets the stored reply, one segment posted
``protocol_replay_during_next``    a 181-result replay queued behind the first
                                   reply stays a true copy, and C waits until it
                                   has left
``protocol_unknown_readback``      a dsp write timed out in the bridge returns
                                   unknown, its retry gets the stored reply, the
                                   late acknowledge, the read-back finds it
``protocol_session_restart``       an eth reset between requests, the old
                                   session refused with the new one and last 0,
                                   hello, read-back in the new session
``host_frame_errors``              bad FCS, runt (54 bytes), oversize (1519
                                   bytes), another destination MAC, another IP
                                   address, an IP fragment (MF), IP options (IHL
                                   6), a bad IP checksum, a bad UDP checksum and
                                   UDP port 19796, each dropped without a reply
                                   and counted exactly, and the good request of
                                   the same number executes and finds the spoilt
                                   frame's write not done; the slow blink
``host_reset_eth``                 eth reset in mid-traffic, the request at the
                                   pins in the first cycle after it dropped
                                   (``FILTERED``, the link and addresses are not
                                   back), its retry stale with a new session and
                                   last 0, the writes before the reset read
                                   back, ETH counters from zero
``host_reset_rgmii_rx``            rgmii_rx reset in mid-traffic, both requests
                                   in flight answered, the request at the pins
                                   in the first cycle after it executed at once,
                                   RX counters from zero, ETH counters going on
``host_eeprom_absent``             build default addresses, HOST_STATUS outcome
                                   2, the fast blink, a write and read at the
                                   default address
``host_eeprom_no_ack``             the same with outcome 3
``host_eeprom_checksum``           the same with outcome 5
``host_partner_100``               a link at 100 Mb/s: HOST_STATUS (read from
                                   ``host_mgmt``, since no request can reach the
                                   port) shows the PHY's link, 100 Mb/s and full
                                   duplex without bit 7, the light is steady,
                                   and ARP, echo and a hello put on the line
                                   bring no frame back and reach no engine
``host_phy_delay_refused``         a PHY that does not take the delay write
                                   (``+phy_delay_ignored=1``): HOST_STATUS bit 13
                                   and ``DELAY_MISMATCH`` 1 as ctl holds them,
                                   and the one frame the model then sends is
                                   flagged, once
``host_arp_storm.case``            the upload of ``upload_then_commit`` under an
                                   ARP storm, played and compared, with no
                                   repeated request, and every request for our
                                   address answered (top-level testbench, ``make
                                   sim``)

``host_block_malformed``           segment blocks with no segments, a count of
                                   73 over 72 segments, a word short, a word
                                   over, address bit 18 or 31, the status byte,
                                   a reserved header bit and the current
                                   session field set, each refused as malformed
                                   with last executed unchanged, ``MALFORMED``
                                   counted, no command FIFO entry and no segment
                                   changed, then a good block of 72 under the
                                   same number queued whole
``host_block_reset_eth``           eth reset 20 segments into the second of two
                                   blocks in flight: no reply to it, the request
                                   at the end of the reset dropped, a new
                                   session, the first block new, the second cut
                                   after whole segments, SEGMENTS_WRITTEN equal
                                   to the new segments, SEGMENTS_DROPPED
                                   unchanged
``host_block_reset_rgmii_rx``      rgmii_rx reset 20 segments into the second
                                   block: both blocks and the block at the end
                                   of the reset queued whole and in the SRAM
``host_block_reset_sram``          SEGMENTS_DROPPED for a SEG_DATA4 alone and
                                   for a segment without SEG_DATA2 and 3, then
                                   an sram reset 20 segments into the second
                                   block: it stops with not ready, no more of
                                   it reaches the SRAM than it queued, the
                                   SEG_DATA3 and 4 at the end of the reset are
                                   dropped, a block after it is queued whole,
                                   SEGMENTS_WRITTEN 8 and SEGMENTS_DROPPED 1
                                   from the reset on
``host_block_fifo_full``           two blocks into a command FIFO that no longer
                                   drains (the SRAM controller's ready held low):
                                   the second waits 20 µs for room and is queued
                                   whole, and after a stall past the bus timeout
                                   (2048 ctl cycles) the next second block stops
                                   with not ready, its queued segments in the
                                   SRAM and the rest old
``host_block_read_order``          a block held in the command FIFO by a stalled
                                   SRAM, and behind it a commit, a sequence
                                   write, ARM and reads of SEGMENTS_WRITTEN,
                                   DIR_STATUS and PREFETCH_STATUS, which are
                                   answered only once the SRAM resumes and show
                                   all 72 segments, gate 9 and the prefetcher
                                   busy
``host_read_only``                 every read-only address of the register
                                   tables, each in one request over UDP: a
                                   read of the address written before, a read
                                   and a write of 0xFFFFFFFF, which must return
                                   error and end the request, and the value
                                   kept (moving registers: not the written
                                   value); a JTAG write to SEGMENTS_WRITTEN
                                   answered error; no command FIFO entry from
                                   any of them
``host_arp_storm.case``            the upload of ``upload_then_commit`` in
                                   segment blocks under an ARP storm, played and
                                   compared, with no repeated request, and every
                                   request for our address answered (top-level
                                   testbench, ``make sim``). Its last segment
                                   goes 100 samples before the commit, which
                                   waits for that block's reply.
=================================  =============================================

Each new check was seen to fail on a planted fault in a throw-away copy:

==============================================  ================================
Fault                                           Cases that failed
==============================================  ================================
``last + 2`` also executed                      window_reorder, window_lost
no execute stall on the working buffer          replay_during_next (the next
                                                reply answers C, not the replay)
distance 0 refused as a gap, not replayed       retry_during_execute,
                                                unknown_readback,
                                                replay_during_next
session kept through an eth reset               session_restart, host_reset_eth
stale refused as a gap                          reply_replaced, window_lost
runt counted as ``CRC_ERROR``                   host_frame_errors
RX counters kept through a rgmii_rx reset       host_reset_rgmii_rx
EEPROM no acknowledge reported as absent        host_eeprom_no_ack
blink bits 24 and 26 swapped                    host_frame_errors,
                                                host_eeprom_absent
EEPROM addresses used whatever the outcome      all three EEPROM cases
receive MAC enabled without the link            host_partner_100
light dark, not steady, without the link        host_partner_100
spoilt frame sent unspoilt (stimulus)           host_frame_errors
request released 20 ns late (stimulus)          host_reset_eth,
                                                host_reset_rgmii_rx
request released in the reset (stimulus)        host_reset_rgmii_rx (not
                                                answered)
first reply altered when stored (stimulus)      retry_during_execute,
                                                unknown_readback (repeated reply
                                                differs)
one segment word altered (stimulus)             window_reorder
storm requests for us sent for another address  host_arp_storm (stimulus)
block 1 write data altered where the testbench  upload_then_commit (no such
matches the command FIFO (stimulus)             FIFO entry, and one out of
                                                order)
RTL before segment blocks (commit 93d5476)      host_block_reset_sram
                                                (SEGMENTS_DROPPED undecoded,
                                                a partial segment posted, no
                                                answer to a block)
RTL without the read drain, neither on ctl nor  host_block_read_order (the
on sram                                         reads answered during the
                                                stall, SEGMENTS_WRITTEN 0,
                                                DIR_STATUS 0, PREFETCH_STATUS
                                                0)
direct entries taken without FIFO room (M11)    host_block_fifo_full
==============================================  ================================

The RTL without the read drain did not fail the three upload ordering cases
of the top-level testbench. There the command FIFO drains faster than the
execute stage fills it, so a block 1 read reaches sram only after the
writes before it have acted, with or without the drain, and only
``host_block_read_order``, which holds the writes in the FIFO, shows the
rule.

Flash engine cases
------------------

The flash scenarios of ``tb_host`` drive the flash engine over UDP against
the flash model, each from a fresh power-up with an empty flash. A command
goes as FLASH_ADDR and FLASH_CMD in one request with a FLASH_STATUS read
behind them, which must find busy set and done and error clear. The host
then reads FLASH_STATUS every 5 µs until busy is clear and wants done set
and error clear. Writes that must be refused go in requests of their own,
because a request stops at its first error. A page read back is first
overwritten in the buffer, so that a read page which did nothing cannot pass
on the words of the fill. Pages are pseudo-random patterns of the flash
model, and the scenario compares the flash model's bytes as well as the
words read back.

Each scenario is written as a list of steps in ``tb/host_flash.svh``, which
one task then carries out. Verilator inlines a task at every call site, and
with a call site per access the flash scenarios doubled the C++ of
``tb_host`` (28 MB against 13.6 MB) and took its build from about 5 to 28
minutes. With the steps the file is 15.7 MB, most of it one coroutine of
about 200,000 lines, and optimizing that one function took about 8 of the
build's 8.3 minutes. The host testbench is therefore compiled without
optimization (``OPT_FAST=-O0`` in ``tb/host.mk``), which builds it in about
70 s on eight jobs and runs the 35 host cases in 140 s instead of 65 s.

=================================  =============================================
Case                               What it checks
=================================  =============================================
``flash_page``                     FLASH_ID 0xEF4018 after read ID; a sector
                                   preloaded with a pattern erased to FFh; a
                                   page programmed in it, in the flash and read
                                   back exact; an erased page read back as FFh;
                                   FLASH_ADDR; one program, one erase, two page
                                   reads and one ID read at the flash
``flash_fallback``                 program and erase at 0x400000, 0x7F0000,
                                   0xC01200 and the jump page 0xFFFF00: FLASH_CMD
                                   answered error, refused set, no SPI command
                                   at all and every sector unchanged; a read
                                   page of the jump page is not refused and
                                   returns it
``flash_busy``                     during an erase FLASH_CMD (read page, erase),
                                   two page buffer words and FLASH_ADDR each
                                   answered error; FLASH_STATUS shows busy and
                                   refused, then done and refused; FLASH_ADDR
                                   and the buffer unchanged, the sector erased,
                                   no page read run; an accepted write clears
                                   refused
``flash_lost_reply``               the reply to 64 buffer reads lost, the same
                                   request sent again answered with the stored
                                   reply, the same reads in a new request; both
                                   equal to the page
``flash_reset_eth``                32 buffer writes and a DOMAIN_RESET write of
                                   bit 4 as two requests in flight; after the
                                   reset and a hello the buffer holds the 32 new
                                   words and the 32 old ones (block 0 is on
                                   ctl); the whole page sent again, programmed,
                                   read back exact
``flash_jtag``                     a JTAG buffer write between the host's fill
                                   and its program, which the host's read-back
                                   finds in the page; a JTAG read ID in the same
                                   place, which runs and leaves the buffer; a
                                   JTAG FLASH_CMD and buffer write during the
                                   host's program, each answered error with
                                   refused set; an accepted host write clears
                                   the refused bit that JTAG set, and an
                                   accepted JTAG write the one the host set
``flash_overprogram``              a page programmed, read back, then programmed
                                   with other data without an erase: the
                                   read-back differs from the data sent (64 of
                                   64 words) and every word is old AND new
``flash_timed_out``                a program into a flash held busy ends at the
                                   poll limit with timed out, error and done
                                   and flash status 03h; FLASH_CMD (read ID,
                                   program, erase), FLASH_ADDR and buffer words
                                   0 and 63 each answered error, FLASH_STATUS
                                   0x31E, FLASH_ADDR and the buffer unchanged,
                                   and no command but status reads at the
                                   flash, also 50 µs later; once the flash is
                                   ready, timed out clears by itself, an
                                   accepted FLASH_ADDR write clears refused
                                   and leaves error, the read ID after it
                                   clears error, and a program of another page
                                   is read back exact
``identity``                       VERSION 0x00010501 and BUILD_ID equal to
                                   ``+build_id=<hex>``, the value the
                                   testbench was built with; fails without the
                                   plusarg
``flash_during_gate.case``         a gate of 17,088 samples compared sample for
                                   sample while sector 1 is erased, a page is
                                   programmed and read back, and the sector is
                                   erased again (top-level testbench, ``make
                                   sim``)
=================================  =============================================

The JTAG accesses of ``flash_jtag`` are driven at the JTAG bridge's bus
master port in ``amber_top``, as in ``host_read_only``. A JTAG master and the
host reach the same registers, the engine does not tell them apart, and a
JTAG write while busy is refused like one from the host.

Each check of these cases was seen to fail on a bad input:

=============================================  ===============================
Bad input                                      Outcome
=============================================  ===============================
``identity`` without ``+build_id``, and with   fails, naming the missing
``+build_id=8000abcd`` on a build of 0         plusarg, then BUILD_ID 0 against
                                               0x8000abcd
``flash_during_gate`` with                     fails, 1 page program against 2
``+flash_programs=2``
a ``write`` to 0x20000 in a case               the loader refuses the line
the flash scenarios with                       ``flash_page``, ``flash_jtag``,
``+flash_drop_programs``                       ``flash_reset_eth`` and
                                               ``flash_overprogram`` fail on
                                               their read-backs (64 of 64
                                               words); the three scenarios
                                               without a program pass
``flash_timed_out`` on the planted faults      fails: with M18 its FLASH_ADDR
M18 and M19 of ``tests/mutation/faults.tsv``   write while timed out is
                                               answered ok and FLASH_ADDR
                                               reads the refused value, with
                                               M19 the program ends at the
                                               poll limit with FLASH_STATUS
                                               0x312, timed out without error
=============================================  ===============================

Host client at the RGMII pins
=============================

A third testbench top, ``tb/client_top.sv``, lets the host client
``amber_host`` run against the full design through its own socket code. It
holds ``amber_top`` with the SRAM, PHY, EEPROM, reference clock and link
receiver models of ``tb_top``, and uses the host model only for ARP and one
echo request at bring-up and for its frame code. It then opens two UDP
sockets on 127.0.0.1 through DPI (``tb/dpi/udp_bridge.cpp``), writes their
ports to the file named by ``+ports``, and polls both every microsecond of
simulated time, so the simulation keeps advancing while the client waits.

Each datagram on the register socket is wrapped into a UDP frame from the
host model's addresses to the controller's EEPROM addresses and queued at
the PHY model. The UDP payload of each frame from the controller goes back
to the socket address that sent the last datagram. A frame from the
controller must carry its MAC, its IP address and port 19795, the host's
addresses, a good IPv4 header checksum and a UDP checksum of 0. Any frame
other than such a datagram or an ARP frame fails the run.

The script of the session sends its bench commands as text datagrams to the
command socket, and each is answered with ``ok`` once it has been carried
out:

==================  ==============================================================
Command             In the testbench
==================  ==============================================================
``start``           trigger input 0 high for 100 ns, 11.1 ns into a sample as in
                    the cases; the answer names the sample
``drop request``    the next datagram from the client is not sent
``drop reply``      the next reply frame is not passed on
``hold reply``      the next reply frame is passed on only once a second request
                    is in flight, or after 30 s of wall time
``reset eth``       DOMAIN_RESET bit 4 set and cleared by hierarchical assignment
                    2 µs apart, then a wait for the link and the addresses, as for
                    ``reset eth`` of the protocol cases
``status``          the counts of requests, replies, drops and resets, the most
                    requests in flight, the requests sent beside another, the
                    holds met and missed, and the simulated time
``finish``          the checks below, then ``TB PASS`` or ``TB FAIL``
==================  ==============================================================

The bench counts a request as in flight from the moment its datagram
leaves the client's socket until its reply is passed back, and tells
requests apart by session and sequence number. A request sent again keeps
its one entry, a request dropped on purpose is in flight as it is for the
client, and a reply dropped on purpose leaves its request in flight. When a
request of a new session arrives, the requests of every other session are
taken out, since the client has given them up.

At the end the bench fails on a PHY, EEPROM or SRAM timing error, on an
unknown command, and on a link that sent no frame-start word or had parity,
frame-clock or lane-status errors in the 8192 samples after the start
trigger. It also fails when neither socket has seen a datagram for
``+idle_s`` seconds of wall time (300 by default), and at ``+timeout_us``
(200,000 µs of simulated time). ``make client-rtl`` builds this top and runs
the session described in "Host client", section "Running against the RTL".
``make test`` runs it after ``sim-host``.


Unit benches
============

Rules that cannot be pinned on a given sample from the top level, and the
testbench's own Ethernet models, have benches of their own in ``tb/unit/``,
run by ``make sim-unit``, each ending in ``UNIT PASS`` or ``UNIT FAIL``:

=============================  ==================================================
Bench                          What it checks
=============================  ==================================================
``link_framer_tb.sv``          after an unexpected tag in a ring that is not
                               stale the framer sends zero words with the lost
                               flag and data resume with the second in-order
                               tag; a jump, a repeat and a tag that breaks an
                               in-order run count as tag errors, a second jump
                               right after the first does not; from start-up
                               and from a stale slot data resume only on the
                               third in-order tag and no tag counts: the
                               start-up ring 0x4A, 0x4B, 0x4B, the stale slots
                               of a held dsp, and the rings of a dsp that wrote
                               two samples (0x9F, 0x18, 0x19 and 0x17, 0x18,
                               0x19) or one (0x60, 0x43, 0x44) between two
                               resets, each read in turn for up to 20 rounds,
                               then dsp writing again after each of them and
                               across the tag wrap; the tag error count is
                               checked after every section
``jtag_bridge_tb.sv``          a write and a read shifted through ER1 reach the
                               bus once each, a scan with go clear reaches it
                               never, and Capture-DR returns done, status and
                               read data
``phy_loop_tb.sv``             the PHY, EEPROM and host models against a loop
                               station with a clock of its own (see below)
``flash_engine_tb.sv``         the flash engine at its register port against
                               the flash model: an image of 2,200,000 bytes
                               (34 sectors, 8,594 pages) erased, programmed
                               and read back word by word; the reset values;
                               FLASH_ADDR bits 7:0 and 31:24; the JEDEC ID
                               and an SCK period of 80 ns; codes 0 and 5 to
                               7; program and erase at four addresses
                               outside the update slot with no SPI command
                               and the flash unchanged; the slot's last
                               sector and page taken; FLASH_CMD, FLASH_ADDR
                               and buffer writes while busy refused with the
                               page programmed as filled; busy alone in the
                               cycle after a FLASH_CMD write; flash status
                               03h while a program runs and 00h after it; a
                               page programmed twice holding old AND new; a
                               flash held busy ending a program and an erase
                               at the poll limit with done, error and timed
                               out, the timed-out state and its end (below);
                               46 updates in the factory layout cut short
                               (below)
``tone_engine_tb.sv``          sine, cosine and amplitude of one tone engine
                               match a reference of "Datapath arithmetic" bit
                               for bit in every sample, over every table
                               address at f = 0 and 255, the quadrant edges,
                               fast, random and drifting phases, commits, and
                               segments under holds and envelopes from 0 to
                               unity
``sram_pipeline_tb.sv``        the sram subsystem between the posted command
                               port, the SRAM model and a reader per tone on
                               dsp: landing and return stages, credits, cache
                               room, reset alignment, armed, and every
                               descriptor and segment read, through arms,
                               disarms, reader flushes and resets (see below)
=============================  ==================================================

The flash engine bench cuts the poll limit to 2,000 cycles and gives the
flash model 1.2 µs programs and 4 µs erases. The image alone takes 146 M
ctl cycles of SPI traffic at ctl/4, so the bench carries a line
``// build: -MAKEFLAGS OPT_FAST=-O3``, which ``tb/run_unit.sh`` adds to the
common build flags. The image sets the floor of its run time, and the bench
still takes longer than the other unit benches together. With the checks
below it runs 3.09 s of simulated time. The bench with 37 cuts took 77 s of
CPU on its own and 85 s (99 s of wall time) in ``make sim-unit`` beside the
other benches, against 73 s for the bench of release 1.2 built and run
beside it on the same engine (2.92 s), so the timed-out checks and the cut
updates added about 5 s. With 44 cuts it took 90.5 s of CPU in ``make
sim-unit`` on commit 5516849 (175 s of wall time for the target, nine of
nine benches passing, at a load average of 8 to 10 on 15 cores). With 46
cuts it took 101.4 and 110.6 s of CPU in two runs of ``make sim-unit
TB_JOBS=4``, the second on commit 4868b9b, nine of nine benches passing
each time at a load average of 12 to 29.
A first version of the cut updates called the check from twelve places,
and the bench then took 146 s, because Verilator inlines a task at each
call site and gave each copy of its ``wait`` a trigger of its own that is
evaluated in every time step. Every cut now runs through one call, and the
reset point is found by stepping on the SCK edges.

Timed out. A program into a flash held busy must end 2,000 to 2,077 cycles
after its frame (the limit, one poll period of 74 cycles and three more)
with FLASH_STATUS 0x31A: timed out, error and done, flash status 03h. While
the flash stays busy the bench writes FLASH_CMD with the codes 0 to 5, 7
and 0xFFFFFFFF, FLASH_ADDR with another value and with its own, and the
buffer words 0, 17 and 63. Each write must be answered error with bits 4:0
reading 11110, and FLASH_ADDR, FLASH_ID and all 64 buffer words must be
unchanged, with no program, erase, page read or ID read at the flash. The
flash model's block protect bits are then set and cleared, and bits 15:8
must show each new value within two polls (150 cycles). Over 40 µs the
flash must see 26 to 28 status reads. The flash model logs every frame from
the FLASH_CMD write on, and the log must hold a write enable, the program
frame of 2,080 bits and then only 05h frames of 16 bits, each after the
chip select was high for 9 cycles (180 ns) and each 74 cycles after the
one before. Once the flash is let go, timed out must clear within two
polls, leaving error, refused and done (0x0E) with flash status 00h. An
accepted FLASH_ADDR write then clears refused alone, the read ID after it
clears error, and a program of another page reads back exact. An erase
into the held flash then ends timed out the same way after 27 status
reads, a read ID is refused, and a reset of the engine clears FLASH_STATUS
and ends the polls (no frame in the ten poll periods after it).

Updates cut short. The bench builds two images in the slot's factory
layout: 256 bytes of FFh, then the part line as ecppack writes it (FF 00,
``Part: LFE5U-85F-8CABGA756``, 00 FF) with the preamble FF FF BD B3 after
it at 0x11D in page 1, then seeded random bytes. The new image ends at
0x27A0 (40 pages, page 23 blank), the old one at 0x2F10 (48 pages), and
the bench checks that neither holds a second preamble. Each run writes the
old image into the flash model and starts the update in the order of the
design: an erase of sector 0, the 38 non-blank pages in ascending order
with BD B3 at 0x11F and 0x120 left FFh in page 1, then page 1 again whole
(39 programs). It cuts the update at one command in one of two ways. A stop
writes that command's FLASH_CMD and nothing after it, as when the host loses
power, and the engine ends the command by itself. A reset holds the engine
in reset for two cycles at a given SCK edge of the command: in the write
enable (edge 4), in the address (edge 19), in data byte 100 (edge 837), at
the byte boundary after data byte 15 or 99 (edges 160 and 832), or in the
first status read. Both programs of page 1 are also cut at the byte boundary
between BD and B3, after data byte 31 (edge 288). Nothing is sent after a
cut. Once the flash model is idle, the bench looks for FF FF BD B3 in the
first 48 pages. A preamble must stand in front of a whole image, byte for
byte the new one or the old one, and each run must also end in the state
the table gives.

=======================================================  ====  ===========
Cut                                                      Runs  Slot
=======================================================  ====  ===========
none                                                     1     new image
erase: stop, reset in the status read                    2     no preamble
erase: reset in the write enable or the address          2     old image
first program of page 1 (BD B3 held): a stop, all six    8     no preamble
resets and the reset between BD and B3
pages 4, 7, 11, 15, 19, 22, 26, 30 and 33 of the 37      18    no preamble
others (the tenths): a stop and one reset each, the
resets taking the five points in turn
the last page before page 1 again: a stop and all six    7     no preamble
resets
page 1 again: stop, reset in the status read, reset      3     new image
after data byte 99
page 1 again: reset in the write enable, the address,    5     no preamble
data byte 100, after data byte 15, between BD and B3
=======================================================  ====  ===========

The reset after data byte 99 of the second program of page 1 leaves the
first 100 bytes programmed again with the values they already hold, BD B3
among them, and the rest of the page as the first program left it, so the
slot holds the whole new image. Every other reset in that program ends
before BD B3 are in. The 46 runs take 165.1 ms of the bench's simulated
time.

The reset between BD and B3 is the one cut that lands inside the preamble.
The flash model writes a program into its array when the chip select rises,
so BD reaches the array and B3 never does. For these two runs the bench also
compares all 48 pages with the slot it expects, byte for byte. After the
second program of page 1 that is the new image with B3 still FFh, so the
slot reads FF FF BD FF at 0x11D and holds no preamble although every other
byte is in place. After the first program, where BD is held at FFh, page 1
holds the image up to 0x11E and the rest of the slot is erased. The bench
prints both:

.. code-block:: text

   op 1 (page 1, BD B3 held), reset between BD and B3: slot reads ff ff ff ff at 0x00011d, 38 of 48 pages differ from the new image, 0 bytes from the expected slot
   op 39 (page 1), reset between BD and B3: slot reads ff ff bd ff at 0x00011d, 1 of 48 pages differ from the new image, 0 bytes from the expected slot

A power loss while the flash itself writes the page, after the chip select
has risen on the whole frame, is not modelled. The second program of page 1
clears bits only in BD and B3, since every other byte of the page already
holds its value. A part that stops during that program can leave the two
bytes partly programmed, but the preamble reads whole only once both are
complete, and the rest of the image is whole by then. This follows from how
NOR flash programs and was not simulated.

The first version of these cuts had 37 runs, without the seven in the
first program of page 1, and the order of release 1.2: every non-blank page but page 1 in
ascending order, then page 1 whole and once. In the run that ``make
sim-unit`` made with that order (merged with the engine of release 1.3,
commit 1343ab7) 36 of the 37 runs ended as expected, and the bench failed
on the reset at the byte boundary after data byte 99 of page 1: the flash
programmed the first 100 bytes of page 1, preamble included, and left the
rest of the page at FFh, so the slot held a preamble in front of an image
with one page incomplete (``preamble at 0x00011d in front of an incomplete
image, 1 of 48 pages differ from the new image``). A real part does the same
with a program whose chip select rises on a byte boundary, and the engine
behaves as "Controller interface" states. The window lay in the update
order, since a cut of the last program at any byte boundary after data byte
32 (the preamble's last byte) and before the last data byte left such a
slot. The device would then have found the image incomplete only through
its CRC and loaded the fallback, which has not been seen on a device. The
order of release 1.2 is kept in the bench as ``+plant=old_order`` (below).

With the order of the design the bench runs all 46 cuts as the table gives
and passes (``cut updates, an erase and 39 programs each: 46 runs, 23 frames
cut, slot after them: old image 2, no preamble 40, new image 4, preamble
with the image incomplete 0``), in ``make sim-unit`` on commit 4868b9b. The
cut between BD and B3 ends on a byte boundary, so it is not among the
frames cut. Before those two cuts were added, the bench ran the other 44 and
passed in ``make sim-unit`` on commit 5516849 and built alone through
``tb/run_unit.sh`` on commit aa4e95c (95.1 s of CPU, beside the host client
runs).

The flash engine bench failed, as it should, on a byte of the image altered in
the flash model after the programs (``+plant=flip_byte``, one word and one
byte differ), on the timed-out checks run without the held flash
(``+plant=no_stuck``, 26 failures), on an update that programs page 1 whole
in its ascending place (``+plant=preamble_first``, 32 failures, a preamble in
front of an incomplete image after 26 cuts from the first program of page 1
on), on the order of release 1.2 (``+plant=old_order``, one failure, the
reset after data byte 99 of page 1 as above; both plants on the bench of
commit aa4e95c), on the engine of release 1.2 (25
failures, among them the command ended without timed out, FLASH_CMD taken
while the flash was busy, the read ID it sent reported by the flash model as a
command while busy, and 9Fh in the frame log), on a copy of the engine whose
timed out never clears (timed out still set two polls after the flash was
ready and every write after it refused, the run stopped after these), on a copy of the engine that
takes page buffer writes while busy (four failures, among them the buffer word
and the page changed) and on a copy that sends no write enable before a
program or erase (the flash model's protocol errors, the last page of the slot
left erased, and status 03h never seen). A throw-away bench that drives the
flash model directly made it report a chip select raised after 5 bits, a
program without write enable, a read while busy and MOSI changing with the
rising SCK edge.

With the cuts between BD and B3 the order of release 1.2 fails three times
(``+plant=old_order`` on the bench of commit 4868b9b). Besides the reset
after data byte 99 as above, the slot after each cut between BD and B3
differs from the one the bench expects: by 222 bytes after the one program
of page 1, which left every byte after BD erased, and by 59 bytes after op
1, which is page 2 in that order.

The JTAG bridge bench failed, as it should, on a copy of the bridge that
starts an access on every Update-DR, and the framer bench catches the planted
fault M03 of ``tests/mutation/faults.tsv``. The tone engine bench failed on a
copy of the engine with the cosine negated in quadrant 3 (first at the first
sample of that quadrant) and on one without the unity bypass of the envelope
(amplitude mismatches only). Its reference takes a tone's start phase and
drift sign with the tree inputs, in cycle 2 of the sample after, which is
when the engine reads them.

The loop station of ``phy_loop_tb.sv`` stands where the controller would. It
samples the PHY's RXD on both RXC edges and sends on its own clock (200 ppm
slow, ±30 ppm over 23 µs, so the two clocks drift apart both ways) with TXC
a quarter period after the data. The bench first reads the EEPROM model
over I2C (the record, a random read from byte 9, and no acknowledge when
absent) and runs the PHY's registers over MDIO through reset, negotiation,
the latched link bit, a restart, a 100 Mb/s partner, a register reset, the
reset pin and the clock delays on page 2, which it sets as the host port
does. It runs the model's negotiation after the reset pin on the 4 µs of a
restart. It then loops 17 frames of 60 to 1514 bytes, queued back to
back, through the station unchanged and compares them. With the station
answering as a small controller of "Host register protocol", it runs ARP,
echo, the hello, 400 accesses in three requests, a batch that stops on an
error and on not ready, a lost reply, a restart, a gap, and 365 posted
accesses with two requests in flight and a DIR_COMMIT that waits for both.

Each check of the models was seen to fail on a bad input in the same bench:
a looped frame with a bad FCS, a runt, a 1604-byte frame, a short preamble,
a gap of 8 bytes, TXC 0.3 ns after the data, an MDIO write with turnaround
11, a frame sent with the receive delay off, the transmit delay on, and a
reply with a UDP checksum each count exactly the expected errors.

SRAM pipeline. ``sram_pipeline_tb.sv`` runs ``sram_subsystem`` with the
SRAM model on its pins and checks the registered path between the sram core
and the sixteen caches in the middle of every sram cycle. sram and dsp run at
120 and 90 MHz with their rising edges together every 33.3 ns, as they leave
PLL A, sram_rd at 285° and ctl at 50 MHz. The bench writes the posted
command port one entry per ctl cycle while ``post_room`` is set and
``post_refused`` clear. The register port is tied off.

Each of twelve seeds plans a sequence of ten gates, uploads it and runs ten
episodes. The first gate lasts 300 to 1,099 samples, so a pass is armed
sometimes with full caches and sometimes with every tone fetched, and the
others last 64 to 263 samples. In each gate a tone has no segment (one in
ten), one to four segments (two in ten), or segments to the gate end (seven
in ten), each of 32 to 47 samples. The last of these starts 4 to 8 samples
before the gate end, or a few more where the rest does not split into such
segments, and up to three more follow it that must never be fetched. The
upload is SEG_ADDR and SEG_DATA0 to 4 for the segments, then DIR_DURATION,
DIR_TONE0 to 15 and DIR_COMMIT for each gate, then the sequence entries.

The reader on dsp starts a pass when ``armed_dsp``, ``sram_ready_dsp`` and
``desc_valid`` are set and every tone with segments in the first gate shows
``seg_valid``, which is the condition of ``start_ready``. Frame sample 0 is
three dsp cycles later, and ``playing_dsp`` stays set to the last sample. The
reader pops each descriptor at the first sample of its gate and each segment
at its start sample, 0 to 2 dsp cycles late at random, so a tone takes a
segment of D samples every 3D dsp cycles on average. Every seed runs each
kind of episode below once and two more drawn at random, in a random order.

=====================  ==============================================================
Episode                What happens
=====================  ==============================================================
clean                  an arm and a pass played to its end, with eight segments
                       written again unchanged during it, so host writes compete for
                       slots; 200 sram cycles after the pass no descriptor and no
                       segment may be left
arm during fetch       an arm, 0 to 599 sram cycles later a second arm that must be
                       refused (no restart within 300 cycles), then a disarm, an arm
                       and a clean pass
repeat                 an arm with repeat, the first pass played to its end, the second
                       started from the caches refilled during the first, and a disarm
                       at a random sample of it
disarm                 an arm, play, and ARM with bit 0 clear at a random sample
reader flush           an arm, play, and a one-cycle ``desc_flush`` at a random sample
sram reset in play     an arm, play, and ``sram_rst_req`` for 4 to 63 sram cycles at a
                       random sample
sram reset in fetch    an arm and ``sram_rst_req`` 0 to 899 sram cycles later
dsp reset              an arm, play, and ``dsp_rst`` for 4 to 15 dsp cycles at a random
                       sample
=====================  ==============================================================

After every episode the reader stops, and the bench waits 300 sram cycles,
then until sram is out of reset and its ready flag is seen on dsp, and 100
cycles more. The checks follow "Design specification", sections "Stages
between the core and the caches" and "Credits and the arbiter's fill", with
n the sram cycle:

=====================  ==============================================================
Check                  Rule
=====================  ==============================================================
landing stages         at every cache ``reset_landed`` in n equals the core's
                       ``in_reset`` in n − 2, and outside four cycles of a core reset
                       ``flush_landed`` equals ``restart`` in n − 2 and
                       ``word_valid_landed`` is set exactly when a word of that tone
                       left the end of the tag pipeline in n − 2, with its data
return stages          outside four cycles of a core reset ``returned_count`` and
                       ``returned_run`` of each tone equal ``wr_count`` and ``wr_run``
                       of its cache in n − 2
credit invariant       for each tone whose returned run flag is set, except in the
                       cycle of a restart or of the first core reset edge and the
                       four after it: returned fill + ``credit`` = ``wr_count`` in
                       n − 2 + the bursts granted to the tone before n whose word 3
                       was not written into the cache before n − 2
credits cleared        every ``credit`` is 0 in the cycle after a restart or a cycle
                       of core reset
cache room             the arbiter's fill of a tone whose returned run flag is set is
                       at most 16; a grant goes only to a tone with its returned run
                       flag set, an arbiter's fill below 16 and no burst between a
                       grant and its word 3 at the end of the tag pipeline; word 0 is
                       never written while ``wr_count`` is 16, and ``write_last`` is
                       set exactly with word 3
ready flag             ``ready`` in n is the inverse of ``in_reset`` in n − 3, so it
                       falls and rises three edges after the core reset
flush requests         three edges after the core reset every cache and the descriptor
                       FIFO hold ``writer_request``, and three edges after a restart
                       so does every one whose writer ran an edge earlier
armed                  when the sram-side armed flag rises after an arm, every tone
                       either has all its segments of the first gate granted, none in
                       flight and no credit, or its returned run flag set and an
                       arbiter's fill of 16
descriptors, segments  every descriptor popped has its gate's duration, last bit and
                       16 counts; every segment due is shown (no underrun) and equals
                       the 144 bits written to its address
restart recovery       every returned run flag comes back within 4,000 sram cycles of a
                       restart or core reset
SRAM timing            the SRAM model reports no setup or hold violation
=====================  ==============================================================

A landing on the same edge as a read is a cycle in which a cache completes
a segment and its ``wr_count`` does not rise, because the reader's pointer
moved on the same edge. The release must then fall although the returned
fill stays where it was. In steady play this is rare, since the refill of a
full cache lands about 22 sram cycles after the read that made room, and the
tone's next read is at least 128 cycles away. The segment cut 4 to 8 samples
after its start puts a tone's last read in a gate 16 to 35 sram cycles
before its first read in the next gate, which is where that refill lands.
The run ends with its counts, and it fails below these minimums:

========================================================  =======  ============
Count                                                     Minimum  Run
========================================================  =======  ============
landings on the same edge as a read                       100      199
invariant checks                                          1 M      15.7 M
segments read                                             10,000   59,567
restarts with a read burst in flight                      8        32
core resets applied with a read burst in flight           4        19
passes armed with every tone fetched, with a tone full    10 each  47, 65
episodes of each kind                                     12       13 to 17
========================================================  =======  ============

The figures of the last column are those of the bench merged with the RTL
of commit ed23614, built through ``tb/run_unit.sh``: 45 passes, 790
descriptors, 77,782 grants, 310,841 words landed, 226 restarts, 31 core
resets, no underrun and ``UNIT PASS sram_pipeline_tb, 12 seeds`` after 8 ms
of simulated time in 7.5 s of CPU. The bench carries the line ``// build:
-MAKEFLAGS OPT_FAST=-O3``, with which the build took 66 s and the run takes
about a tenth of its time at ``-O0``.

The bench failed, as it should, on copies of that RTL with one fault each,
each run with the bench as it is here:

================================================  ================================================
Fault                                             First failure
================================================  ================================================
credit released a cycle early                     sram cycle 11812 tone 0: returned fill 0 +
                                                  credits 0 != writer's fill two cycles
                                                  earlier 0 + bursts not yet written 1
arbiter's fill without the credits                sram cycle 12414 tone 2: grant with returned run
                                                  1 and arbiter's fill 16
a tone ready for armed while it holds a credit    sram cycle 98794 tone 15: armed with 12 of 12
                                                  segments granted, in flight 0, credits 1,
                                                  returned fill 9 (47 failures, one in each pass
                                                  armed with every tone fetched)
descriptor FIFO flush landing a cycle late        sram cycle 11751: no descriptor FIFO flush
                                                  request three cycles after a restart
ready flag fed from the reset after one stage     sram cycle 91: ready 1, core reset three cycles
                                                  earlier 1
word data landing a cycle after its strobe        sram cycle 11807 tone 0: word landed 000000000,
                                                  word sent 204ea1c41
returned fill a stage late at the prefetcher      sram cycle 11813 tone 0: returned fill 0 run 1,
                                                  cache two cycles earlier 1 run 1
bit 40 of each segment inverted at the reader     pass 0 tone 8 sample 0: segment daf041b5...
                                                  read, 0x1ff09 is daf041b5... (the words differ
                                                  in bit 40)
read grants only in one sram cycle of 64          pass 0 tone 1: underrun at sample 839, segment
                                                  0x1ff89, with no credit or landing failure
================================================  ================================================

The third fault passed the bench while every first gate lasted 700 samples
or more, because a tone with fewer than 16 segments in it was then never the
last to be ready. The first gates now start at 300 samples. The bench does
not read the SRAM back or compare host writes during play, which rewrite
segments with their own contents, and it does not model the segment player's
loads during a ramp. The gate sequencer's own use of ``start_ready`` is
checked by the ``armed_start`` cases, not here.

Rate run
========

``make rate-run`` runs two long cases that keep the SRAM, the host port and
the links at the specification's rates together, outside CI.
``tb/rate_run.py`` writes each case into ``build/tb/rate/rate.case``, runs it
in a build of its own (``build/tb/rate/sim``) that binds
``tb/rate_monitor.sv`` into the testbench, and writes the figures to
``build/tb/rate/figures.txt``. The second case, the spread layout
(``--layout spread``), goes to ``build/tb/rate/spread/`` in the same way.
The target runs both even when the first fails, and fails when either does.

In the case all sixteen tones play 32 back-to-back gates of 1024 samples,
each holding 32 segments of 32 samples for every tone. The gates take their
segments in four arrangements from 64 segments per tone, so every tone plays
1024 segments and passes through its 16-segment cache 64 times. From sample
1024 the host posts 864 segments at addresses that no gate uses, as 12
segment blocks of 72 with two requests in flight, each sent as soon as the
protocol allows, and once the play has ended it posts 864 more in the same
way. UNDERRUN, TONE_ERRORS and ERRORS bit 4 must read zero after the play
and at the end, SEGMENTS_WRITTEN must count every segment, and every sample
of the case is compared with the model as in any other case. The uploads are
posted in bulk to measure the path's rate, so they run far behind their
sample by design. The script passes ``+bulk_accesses``, with which the
testbench still requires every access to execute (and every segment block
entry to enter the command FIFO in order) but does not time it against the
write slack. ``RATE_PLUSARGS=+segment_writes`` sends the same uploads as
SEG_ADDR and SEG_DATA writes in requests of 181 accesses.

The monitor logs every word registered at the SRAM pins and, once the
testbench stops collecting, the words of each link lane and the contents of
every written SRAM address. The script takes the figures from that log:

======================  ==================================================================
Figure                  How it is measured
======================  ==================================================================
SRAM read rate          read words at the SRAM pins after the start trigger. Every tone
                        starts a segment on the same sample, so the reads come in rounds
                        of 16 bursts, and the rate is the words of every round but the
                        last over the time from the first round to the last. It must
                        reach 60 M words/s, and the reads must be exactly the 65,536
                        words of the played segments.
Upload rate             segments after the first over the time from the first word of the
                        first segment to that of the last, at the SRAM pins, with 144 bits
                        of payload a segment. The upload while playing must reach 2.5 M
                        segments/s. The upload while playing must lie within the
                        play's reads, the idle one after them and after the last
                        gate-active word. Every uploaded word must be written exactly once
                        and must be in the SRAM model at the end.
Link word rate          words after the first on each lane over the time from the first
                        word to the last, from the frame start to the end of the case,
                        times four lanes, with 16 payload bits a word. It must reach
                        1.92 Gb/s, and every slot must hold a word.
======================  ==================================================================

The spread layout is the same case with other segments. In each of the
four gates, every tone plays a run of segments of 32 to 47 samples that
holds each of the sixteen lengths at least once and ends exactly at the
gate's end (25 to 27 segments, 1663 in the library). The tones' segments
then end at different samples, so the tones ask for their next segment in
changing groups and at changing offsets to each other. The play needs
fewer words than 60 M/s, so the read rate over the play is given without a
requirement, beside the words/s that the played segments need, and the
60 M words/s requirement applies to the fastest run of 64 read words after
the start. The reads must be exactly the 53,208 words of its played
segments, and every other figure and check is that of the fixed layout.

In the run of commit ae9c6b0 (record in ``runs/rate/``) the uploads reached
4.7236 M segments/s while playing and 4.7122 M segments/s idle, against
1.1174 and 1.1172 M segments/s with SEG_DATA writes before, with SRAM reads
at 60.000 M words/s and every link at 1.920000 Gb/s.

The run ends with ``RATE PASS`` or ``RATE FAIL`` and fails on a failed
testbench check (a sample that differs from the model, a register read, a
late operation), on a figure below its requirement, which is printed as
``MISS``, on a figure that cannot be made, on a log that cannot be read or
ends early, and when ``RATE_TIMEOUT`` (3600 s of wall time) passes.
``RATE_PLUSARGS`` passes plusargs to the simulator and ``RATE_OUT`` names
another output folder. With ``+rate_sram_slot=N`` the monitor holds the ready
between the SRAM controller and the prefetcher low in all but one sram cycle
of N, as a slower SRAM would, and with N = 10 the bursts fall to 12 M/s, below
the 15 M/s that play needs.

Planted faults
==============

``make mutation`` plants each fault of ``tests/mutation/faults.tsv`` in its
own copy of the design and runs the row's check there, as described in
"Planted faults". Every case's register traffic passes through the host
port, so host port rows are checked by ``make sim`` like the rest of the RTL.
On a mutant the run stops at the first failing case, since one is enough to
catch it.

Before the rows are judged, every check that a row uses must pass on an
unmutated copy, the baseline. For ``sim`` and ``sim-host`` the baseline
takes the testbench of the main build folder instead of building its own,
when that build's stamp matches the copy. The stamp
(``Vtb_top.stamp`` and ``Vtb_host.stamp`` beside the binaries, written by
``flow/sim_stamp.py`` after each build) holds the SHA-256 of every source
that Verilator read, of every make prerequisite, of the ``Makefile`` and
every make file in the tree, and Verilator's version. The comparison is by
content, so a checkout that only changed file times still matches, and any
changed, missing or new file makes the baseline build its own testbench as
before. The main build's BUILD_ID file is left out, since the copy's value
differs from it only in the dirty bit. Make variables given on the main
build's command line are not compared.

Every make step of the run is limited in CPU seconds of all its processes
(``MUTATION_CPU_LIMIT``, 7,200 s) rather than in wall time, so a step is
not stopped because other work shares the machine. The heaviest step seen,
the baseline's ``sim`` over all 52 cases, used at least 395 CPU s beside two
other Verilator builds, and a cold build of the host testbench in another
build folder 485 CPU s, so the limit leaves a wide margin. A step that uses less
than one CPU second in ``MUTATION_STALL`` seconds (600) of wall time is
stopped as hung. Each case gets ``MUTATION_CASE_CPU`` CPU seconds (300,
because the host testbench is compiled without optimization and its longest
case takes about 126 s) and a
wall-clock limit of ``MUTATION_CASE_TIMEOUT`` (1200 s) against a hang
without CPU use, and each unit bench 300 CPU seconds and 1200 s. A stopped
step is an error, and so is a row whose first failing case only reached its
wall-clock limit, because that can come from load rather than from the
fault. A case that reaches its CPU limit catches the fault.

The host port rows are these:

=====  ==========================  ==========  ==================================================
Row    Fault                       Check       Result
=====  ==========================  ==========  ==================================================
M06    ``host_regs`` sets the      sim         caught at the bring-up of ``conditioning``, the
       error of every block 6                  first case run, where the HOST_STATUS read
       access                                  returns status 3
M07    ``host_regs`` pads the      lint        caught, the pad over [19:20] is out of range
       event view on ``>=``                    (SELRANGE), since 20 events are counted
M08    ``host_mgmt`` never sets    sim         caught at the bring-up, HOST_STATUS 0x00000da7
       the set-up bit
=====  ==========================  ==========  ==================================================

The rows drawn from the segment block path, in the execute stage and the
command FIFO's arbiter, are these:

=====  ==========================  ==========  ==================================================
Row    Fault                       Check       Result
=====  ==========================  ==========  ==================================================
M09    ``proto_execute`` clears    none        equivalent, eth is held in reset whenever ctl is
       ``exec_failed`` in reset
M10    ``proto_execute`` clears    none        equivalent, for the same reason
       ``exec_busy`` in reset
M11    the arbiter offers the      sim-host    caught by ``host_block_fifo_full``: the block
       host port a slot without                that should time out is queued whole, and entries
       FIFO room                               written into a full FIFO are lost
M12    ``proto_execute`` ends a    sim         caught, a HOST_STATUS read returns unknown
       run on its condition
       alone
=====  ==========================  ==========  ==================================================

M11 passed every top-level case, because the command FIFO never fills
there, so its check is ``sim-host``, which the runner builds and runs like
``sim``. These results come from ``make mutation`` in a scratch copy whose
testbench already expected only the first SEG_ADDR entry of a segment block,
as the committed testbench now does.

M08 first ran through every case, because the bring-up checked HOST_STATUS
bits 0 to 4 and 7 only. The bring-up now checks every bit that a good 1000
Mb/s link sets (5, 6, 8, 9 to 10, 11) and bits 12 and 13 clear, and
catches it. M07 was equivalent while 19 events were counted and was run
alone (``flow/mutate.py run --ids M07``) after ``DELAY_MISMATCH`` made the
count 20.

Image identity checks
=====================

Three checks keep BUILD_ID, the netlist, the USERCODE and the manifest
together ("Design specification", section "Image identity").

Every place-and-route run checks its own bitstream. ``flow/pnr_report.py``
runs ``flow/usercode_check.py`` on the run's ``amber.bit``, the netlist that
nextpnr read and ``amber.manifest.json``, writes its one line under "Image
identity" in ``summary.md``, keeps the manifest beside the record and fails
the run unless the line says PASS. The check fails unless all of these
hold:

* the USERCODE of the bitstream equals the value held by the INIT words of
  the 32 LUTs ``u_ctl_regs.g_build_id[k].u_bit`` in the netlist's top module,
  each all ones or all zeros;
* the manifest has exactly the keys of the specification in that order, its
  ``build_id`` is that value, and its ``bytes``, ``sha256`` and
  ``bitstream`` are those of the bitstream file;
* when the manifest has the image keys, both images are files beside the
  bitstream with the manifest's size and SHA-256;
* the manifest's ``release`` and ``version`` equal the VERSION default of
  ``ctl_regs``;
* in a run, the value equals the BUILD_ID that the netlist was synthesized
  with.

A file that cannot be read, a net that is missing or has a bit that is not
0 or 1, and a bitstream that cannot be walked to its end all fail. The
bitstream is walked command by command: an optional comment header (FF 00,
null-terminated strings, FF), the preamble FF FF BD B3, then each command
byte with its three bytes of information and its payload. The frames of
``LSC_PROG_INCR_RTI`` (82h) are 142 bytes each on the LFE5U-85F, followed by
a CRC and dummy bytes as the command's flags say, and the check refuses
frames of any device whose IDCODE is not 0x41113043. ``ISC_PROGRAM_USERCODE``
(C2h) carries its code in the four bytes after its information, most
significant byte first, and a CRC when bit 7 of the information is set.
The walk fails on an unknown command, on a command after
``ISC_PROGRAM_DONE``, on a missing DONE and unless there is exactly one
USERCODE command. On a real ``ecppack --usercode`` output of an empty
LFE5U-85F the USERCODE command sits at the end as
``C2 80 00 00 81 23 AB CD`` and a CRC for the value 0x8123abcd.

``make usercode-check`` is part of ``make test`` and runs after ``synth``.
It packs a one-line configuration (``.device LFE5U-85F``) with ``ecppack
--usercode`` into full-size bitstreams, writes their manifests with the
flow's writer and runs the check against the committed seed's netlist. For
the three image cases the flow's generator builds the slot and factory
images of the matched bitstream:

======================================================  ========
Case                                                    Expected
======================================================  ========
matched bitstream, netlist and manifest                 PASS
the same, also against the netlist's own BUILD_ID       PASS
matched set with its slot and factory images            PASS
manifest ``slot_sha256`` of another file                FAIL
factory image named in the manifest missing             FAIL
USERCODE of another build id (bit 8 flipped)            FAIL
netlist word with bit 8 flipped                         FAIL
manifest ``build_id`` of another build                  FAIL
manifest ``sha256`` of another file                     FAIL
BUILD_ID of another tree                                FAIL
bitstream cut in half                                   FAIL
no bitstream                                            FAIL
netlist without the net                                 FAIL
netlist word with an unknown bit                        FAIL
no manifest                                             FAIL
======================================================  ========

The broken netlists are small hand-made JSON files in the build folder,
and nothing is committed. The step fails when any case ends otherwise,
and when the netlist's word differs from its BUILD_ID. With the netlist
comparison taken out of a copy of the check, the step failed on the two
cases that need it (another USERCODE, the flipped netlist bit).

``make build-id-test``, also in ``make test``, copies the tree (the folders
that a planted-fault copy takes) to ``build/flow/build-id-test``, commits
the copy to a fresh git repository and runs make on it with the scratch
build folder:

* a clean checkout gives a value with bit 31 clear;
* an unchanged tree gives the same value again, the value file keeps its
  time, ``make -q`` on the netlist exits 0 and ``make -n`` runs no yosys
  (an empty netlist file, newer than every input, stands in for a
  synthesis);
* one LPF line changed (``10 MHZ`` written as ``10.000 MHZ``) makes
  ``make -q`` exit 1 and ``make -n`` show the yosys command, and the value
  changes with bit 31 set; the line restored gives the first value again;
* ``primary_bootaddr`` of ``flow/flash_image.json`` set to 0x400000
  changes the value and sets bit 31, and the file restored gives the first
  value again;
* a step added to the ``Makefile``'s test list, a changed case time-out in
  ``tb/tb.mk`` and a changed check in ``flow/checks.mk`` leave the value
  as it is, with bit 31 clear, and ``make -q`` still finds the netlist up
  to date;
* a changed RTL list in ``flow/sources.mk`` and ``-nowidelut`` taken out of
  ``flow/synth.tcl`` each change the value and set bit 31;
* ``RTL_FILES`` set in the ``Makefile`` instead of ``flow/sources.mk``
  makes the digest fail, and the restored files give the first value;
* an untracked RTL file changes the value and sets bit 31;
* a hook added to ``flow/pnr.sh`` but not to the input list, and a listed
  file that is gone, make the digest fail;
* the copy without its ``.git`` gives the first value with bit 31 set.

The step takes about 3 s. With the ``+`` prefix taken out of the digest's
rule in a copy of the tree, make no longer runs the digest under ``-q`` and
``-n`` and the step failed on the two unchanged-tree make steps. With the
``Makefile`` listed again as an input in a copy of the tree, the step failed
on the changed test targets (another value, the netlist out of date) and on
the setting moved into the ``Makefile``, which the digest then accepts. With
``flow/sources.mk`` left out of the list and the make variable check taken
out of ``flow/build_id.py``, it failed on the changed RTL list, which then
left the value as it was.

The testbench tops (``tb_top``, ``tb_host``, ``client_top`` and ``tb_x``)
take the committed seed's BUILD_ID as their parameter ``BUILD_ID`` and pass
it to ``amber_top`` through ``AMBER_TOP_PARAMETERS``, and every case run
gets it as ``+build_id=<hex>``. Each simulation build keeps the value it was
built with beside its binary (``Vtb_top.build_id`` and so on), and its runs
read the plusarg from there, because another make in the same build folder
may rewrite ``build_id`` between a build and a run. The netlist smoke test
synthesizes with the same value, and there the testbench's parameter only
stands beside the plusarg, because the netlist's ``amber_top`` has no
parameters left.

Flash image checks
==================

The image check ``amber_host.flash_image`` and the generator
``flow/flash_image.py`` are tested at three levels ("Design specification",
section "Factory image and slot image").

The client's unit tests (``host/tests/test_flash_image.py``, run by
``make client-test``) build bitstreams in Python with random frame and EBR
data and correct CRCs, lay them out as the slot and factory images, and
check the good ones and broken copies: a moved preamble, another USERCODE,
a plain bitstream, BOOTADDR at the fallback, a jump elsewhere, stray bytes
in every erased region, a byte after the slot image, cut images, CRC errors
in a frame, an EBR block and the USERCODE, another IDCODE and a fallback of
another build. They also set each of the eight BOOTADDR bits and read it
back, and run the command line on every outcome.

``make flash-image-test``, in ``make test``, works on real tool output. It
writes a configuration of an empty LFE5U-85F with nextpnr's part comment and
two initialized block RAMs, packs it with ``ecppack --usercode`` (1,932,361
bytes), runs the generator with the committed settings and with the
primary's BOOTADDR set to the fallback, and runs the command-line check on
each result. The generator must refuse a file that is not a bitstream and a
BOOTADDR that no ``ecpmulti`` copy names, and stop when ``ecpmulti`` fails on
a comment header followed by 100 bytes of junk. The check must pass on the
two good images and print FAIL and exit 1 on each of these:

==================================  ==========  ==============================
Image                               Checked as  Fault
==================================  ==========  ==============================
``preamble_moved_one_byte``         slot        one 0xFF before the pad
``preamble_moved_one_page``         slot        the pad 512 bytes long
``wrong_usercode``                  both        USERCODE bit 8 expected flipped
``bootaddr_fallback``               both        BOOTADDR 0x400000 from the
                                                generator
``jump_elsewhere``                  factory     the jump names 0x800000
``stray_after_primary``             factory     0x00 three bytes after the
                                                primary
``stray_at_helper``                 factory     0xFE at 0x800100
``stray_before_jump``               factory     0x7F at 0xFFFEFF
``plain_bitstream``                 slot        ecppack's ``amber.bit``
``truncated``                       both        the slot's last page cut, the
                                                factory cut at 0x400000
``crc_error``                       slot        one bit of frame 1000
``crc_error_fallback``              factory     the same bit in the fallback
``byte_after_end``                  slot        one 0xFF after the image
==================================  ==========  ==============================

The broken slot images are kept in ``build/flow/flash-image-test/cases``, and
the broken factory images are removed after their check. The step takes
about 13 s. With the CRC comparison taken out of a copy of the check, the
step failed on the two CRC cases, and with the erased-region test taken out,
on the three stray bytes.

Every place-and-route run builds both images of its bitstream and checks
them against its own BUILD_ID (``flow/pnr.sh``). ``flow/pnr_report.py`` puts
the generator's and the check's lines under "Flash images" in
``summary.md`` and fails the run unless the generator and both checks
passed. ``make flash-image`` builds and checks the images of the committed
seed from an earlier ``make pnr``, and fails when that run left no
bitstream.

Global networks and reset copies
================================

``make global-check-test`` checks the two guards against a clock left
without a global network ("Clock and reset plan", section "Global
networks"). ``flow/global_check_test.py`` runs the allocation of
``flow/global_check.py`` on the clock order of release 1.2, where it must
leave out sram_core_clk, eth_clk, dsp_clk and rx_clk, on that of release
1.3, where it must leave out none, and on nine block RAM clocks, where it
must leave out the ninth, and it runs the run record's log check on the
release 1.2 log lines typed into the test, which must name the same four
clocks. ``flow/global_check_run.sh`` synthesizes
``tests/cases/nine_ram_clocks.v`` and places and routes it twice in about
ten seconds. Without the pre-place check nextpnr must end with exit 0,
eight clocks on global networks and one net in the post-route list of nets
without a wire. With the check the run must stop before placement.

``make clock-trace-test`` checks the clock trace of the bitstream ("Clock
and reset plan", section "Clock trees in the bitstream") on a design of its
own, ``tests/cases/clock_trace_design.v`` with its LPF beside it. One PLL,
fixed to the lower left corner beside bank 6, gives three outputs. ``CLKOP``
feeds an ``ECLKSYNCB`` and a ``CLKDIVF`` for an ``ODDRX2F`` serializer on a
bank 6 pin, ``CLKOS`` feeds a DCCA for a block RAM and a counter, and
``CLKOS2`` clocks slices, a multiplier and an ``IDDRX1F`` and ``ODDRX1F``
pair on bank 1. A fifth clock comes from a pin through a DCCA.
``flow/clock_trace_run.sh`` synthesizes and places the design (a few
seconds), requires nextpnr's log to have no warning and every promoted clock
routed, and packs the configuration. ``flow/clock_trace_test.py`` then
unpacks the bitstream with ``ecpunpack`` and runs these cases:

==================  ========================================================  ======================
Case                Input                                                     Expected
==================  ========================================================  ======================
clean               the bitstream as packed                                   pass, loads per clock
branch              a tap's branch driver (``L_HPBX`` or ``R_HPBX``) deleted  fail
centre-mux          a quadrant clock input of the centre mux deleted          fail
edge-clock          the ``ECLKSYNCB`` input from the PLL deleted              fail
buffer-input        a DCC input pointed at another PLL output                 fail
truncated           the first 200,000 bytes of the bitstream                  status 1
unplaced netlist    the netlist before placement                              status 1
missing bitstream   a path with no file                                       status 1
==================  ========================================================  ======================

Each edited copy is made by finding the line by its tile type and arc
pattern in the unpacked configuration, editing it, packing the result with
``ecppack`` and unpacking it again, and the case fails when no line matches
or when the copy does not differ from the clean one by exactly that line.
The centre-mux case takes a quadrant in which its clock has loads, and the
buffer-input case picks the new source among the PLL outputs of that mux in
the Trellis database. An edited copy passes only when the check fails, and
every clock it names must be one that the edited wire carries according to
nextpnr's own routes in the ``--write`` netlist. A mux input that needs no
bit cannot be deleted this way, because the copy would not change, so the
edge-clock case cuts the sync input rather than the I/O register's select.
The step needs ``/usr/bin/python3`` with ``pytrellis`` (``.ci/run`` checks
it) and builds the routing graph twice, once in the check's own command
line and once for the edited copies. It took between 2 min 47 s and
3 min 25 s on this machine beside other jobs.

``make reset-fanout-check`` reads the synthesized netlist with
``flow/reset_fanout.py``. It fails when two names of the dsp reset or its
copies land on one flop (a merge), when there are not exactly 49 copies, and
when a reset net of the dsp domain has more than 1,000 loads. The netlist of
release 1.2 fails it with no copy and dsp_rst at 9,258 loads.

Place-and-route watch
=====================

Every nextpnr run of ``flow/pnr.sh`` goes through ``flow/pnr_watch.py``,
which starts nextpnr as its own child, follows the log that nextpnr writes
and stops the child when one of two limits of ``flow/pnr_limits.conf`` is
broken:

=====================  =====================================================
Limit                  Value
=====================  =====================================================
ceiling                7,200 s of wall time for the seed's whole nextpnr
                       run, static and heap placer together
progress rule          router1 cuts its remaining arcs by at least 3,000, or
                       by 10 % of those left at the window's start, in every
                       300 s of routing
=====================  =====================================================

The ceiling and the 3,000 arcs come from runs 10 to 22, and the share from
the router1 lines kept in the records of runs 23 to 27
(``runs/pnr-limits/``). The share only asks for less than 3,000 below 30,000
arcs. On the recorded tables it lets a finish go on there that slows to 50 s
per batch of 1,000 iterations, where 3,000 arcs alone allowed 30 s, while a
router that circles near the end, as run 23's seed 2 did, is still stopped.
The rule reads the "arcs" and "total(sec)" columns of router1's progress table, which
router1 prints every 1,000 iterations, and takes the line "Routing N arcs."
as the point at 0 s. A window that ends while no new line has come counts
the time since the last line, so a router that stops printing is stopped as
well. The watch fails, and nextpnr is stopped if it still runs, when a line
between the table's heading and "Routing complete." is not a progress line
or goes back in iterations or time, when the heading is not the expected
one, and when nextpnr ends with status 0 without a complete table. The
watcher then exits with status 124 and writes ``pnr_watch.json`` with the
reason ("stopped by the flow: ..."), nextpnr's own status and the last
lines of the table. ``flow/pnr_report.py`` puts the reason at the head of
the seed's result and the table lines under "Ceiling and progress rule",
and ``pnr.sh`` does not place a stopped seed again with the heap placer.
``PNR_CEILING_S`` lowers the ceiling for a trial run, never raises it, and
the run record then says so.

``make pnr-watch-test``, part of ``make test``, takes about 7 s. It runs
the committed rule over four tables in ``tests/cases/`` and then the
watcher around a stand-in for nextpnr, a Python process that writes a table
into its log and then exits or sleeps:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``pnr_progress_stalled.txt``, seed 2 of run 21 from 150,000 to
       210,000 iterations
     - stopped at 205,000 iterations (763 s of routing)
   * - ``pnr_progress_finished.txt``, seed 4 of the first release 1.2
       attempt, whole table
     - no stop, smallest fall 22,042 arcs in 300 s
   * - ``pnr_progress_garbled.txt``, a line without its time columns
     - stopped, cannot parse
   * - ``pnr_progress_slow.txt``, the finished table with every batch
       below 30,000 arcs at 44.69 s (a batch of run 23's seed 2), checked
       at every line and every second between
     - no stop, smallest fall 1,480 arcs, finished at 3,061 s
   * - ``pnr_progress_slow.txt`` under the rule without the share
       (``window_percent = 100``)
     - stopped at 331,000 iterations (2,507 arcs from 16,319)
   * - limits file without ``window_percent``, and with 101
     - both refused
   * - stand-in, finished table, status 0
     - status 0
   * - stand-in, slow table, status 0
     - status 0
   * - stand-in, slow table, rule without the share, then asleep
     - status 124, stopped
   * - stand-in, stalled table, then asleep
     - status 124, stand-in ended
   * - stand-in, garbled table, then asleep
     - status 124, cannot parse
   * - stand-in asleep, ceiling of 2 s
     - status 124 after 2 s
   * - ceiling above the limits file
     - refused, nextpnr not started
   * - stand-in, status 0 without a table
     - status 124, table not complete
   * - stand-in, heading without a line, window of 2 s
     - status 124 after 2 s

A sleeping stand-in runs under a ceiling of 20 s, so a watcher that misses
its stop ends the case with the wrong reason instead of hanging the test.
The slow table is written by the test itself
(``python3 flow/pnr_watch_test.py --write-slow tests/cases/pnr_progress_slow.txt``),
and the test fails when the committed file differs from what it writes.
With the finished table given in place of the stalled one
(``--stalled tests/cases/pnr_progress_finished.txt``), the step failed on
both stalled cases, 8 of 10 outcomes as expected, before the slow table was
added. With the stalled table given as the slow one, it failed on three
slow cases (14 of 17), and with ``window_percent = 100`` in a copy of the
limits file on the two slow cases of the committed rule (15 of 17).

Netlist smoke test
==================

``make sim-netlist`` synthesizes the whole design with the shortened monitor
and host times of ``tb/latency.svh`` as top-level parameter overrides,
writes the netlist with yosys, and builds this testbench on it with yosys's
ECP5 cell library (LUT4, flip-flop, carry and distributed RAM models) and
our own models of DP16KD and MULT18X18D in ``tb/netlist/``, which that
library leaves as black boxes. The netlist's DP16KD model takes every shape
and replaces the one of ``tb/models/``. It then runs one case (``NETLIST_CASE``,
``wait_trigger`` by default) through the host port at the RGMII pins and
compares its link words with the model. The loss cases cannot run on the
netlist, because the testbench times them with two probes inside the design.

``make netlist-cells-check`` keeps the two models honest. It synthesizes 21
small memories and multipliers (every width, write mode, reset mode, byte
enable and signedness that yosys's mapping can produce), simulates each
beside its netlist for 40,000 cycles and fails on any difference. Yosys
never maps to the DP16KD output register, so the OUTREG mode of the netlist
model, which the table block RAMs use, is not covered by this check. It is part
of ``make test``. The smoke test itself takes about half an hour (the
synthesis and the Verilator build of the flat netlist) and is run with each
full place and route.

Release run
===========

``make release`` runs every full-size run that a release needs, outside CI
and from a clean checkout. The steps run side by side, each in a build
folder of its own (``build/release/<step>``), and they share only the
Verilator compiler cache (``build/ccache``). Every step runs to its end even
when another has failed, so that one run shows every result, and the release
fails when any step fails or cannot run.

=============  ==========================================  =====  =====  ==============================================
Step           Command                                     Cores  Limit  Figures from
=============  ==========================================  =====  =====  ==============================================
test           ``make -j3 --output-sync=target test``      8      3 h    its log: model tests, client tests, cases, host
               ``TB_JOBS=8 MUTATION_JOBS=8``                             cases, unit benches, coverage, four-state run,
                                                                         cell models, pins, synthesis, packing, faults
pnr-seeds      ``make pnr-seeds PNR_JOBS=4``               4      6 h    ``runs/pnr/seeds.md`` and each seed's
                                                                         ``summary.md``
sim-netlist    ``make sim-netlist TB_JOBS=2``              2      3 h    its log
rate-run       ``make rate-run TB_JOBS=2``                 2      2 h    ``tb/rate/figures.txt`` and
                                                                         ``tb/rate/spread/figures.txt`` of its build folder
client-rtl     ``make client-rtl TB_JOBS=2``               2      2 h    the pass and fail lines of its log
model-figures  ``make model-figures``                      1      1 h    ``model/figures.txt`` of its build folder
model          ``make model``                              3      2 h    ``formal/summary.txt`` of its build folder
=============  ==========================================  =====  =====  ==============================================

A step starts, in table order, as soon as its cores fit within
``RELEASE_CORES`` (the output of ``nproc`` by default). The cores are the
step's own job settings as the scheduler counts them, not a limit on the
step. On 15 cores ``test``, ``pnr-seeds``, ``sim-netlist`` and
``model-figures`` start at once, and ``rate-run``, ``client-rtl`` and
``model`` start when ``make test`` ends. ``pnr-seeds`` is the longest step
(26 to 29 minutes a seed in run 15, after a synthesis of each seed's own
netlist, 2 min 32 s for seed 1 in the ``make pnr`` run of commit 53139e0),
and the release takes about as long as that step. Every seed runs under the
place-and-route watch (section "Place-and-route watch"), so with four seeds
side by side the step ends within the 7,200 s ceiling and a synthesis,
well inside its limit of 6 h, and a seed that router1 cannot finish fails
instead of holding the release.

The folders are kept apart because in one build folder the steps would race
on the model library (``build/model``, built by ``make test``,
``sim-netlist``, ``rate-run`` and ``model-figures``) and on the synthesized
design (``build/flow/seed-1/amber_top.json``, written by both ``make test``
and ``pnr-seeds``). The only outputs outside ``build/`` are the place-and-route
records in ``runs/pnr/``, which ``pnr-seeds`` alone writes. The price is a
second synthesis of the design and a build of the model library in each
step, a few minutes each on one core. Each step's folder is emptied before
it starts, so no product of an earlier run is taken.

A step fails when make exits non-zero (a target that does not exist, such as
``client-rtl`` on a branch without it, ends with "No rule to make target"),
when a tool it needs is missing from the PATH, when it passes its time limit,
and when its record is missing, older than the step, or lacks a line that
the driver looks for. The tools are checked before anything starts, and a
step without them is not started. The Murphi step needs Debian's ``rumur``
(``apt-get install rumur``), which neither ``.ci/run`` nor the release
installs. At its time limit the driver stops the step's whole process tree.
``make pnr-seeds`` fails on any failing seed, which is stricter than the
release rule of the committed seed and one of three others, so the record
also says whether that rule is met.

``flow/release.py`` writes ``runs/release/README.md``: the command, the
commit and whether the tree was clean before the run, the core count, the
tool versions, each step's command, start, wall time and result with its
reasons, the figure lines of each step's record, the last lines of a failed
step's log, and the total wall time. The full logs stay in
``build/release/logs/``. The release record is committed together with the
records in ``runs/pnr/`` that the same run wrote.

Two variables are meant for work on the driver only. ``RELEASE_STEPS``
selects steps by name, and ``RELEASE_TIMEOUT`` sets one time limit in
seconds for every step. A run with ``RELEASE_STEPS`` is no release, so it
writes its record to ``build/release/README.md`` and marks it as a
development run, for example::

    make release RELEASE_STEPS="client-rtl model-figures" RELEASE_CORES=2

So far the driver has been run on cheap steps only, with two cores.
``model-figures`` passed in 1 min 26 s. ``client-rtl``, whose target did not
exist yet, failed with "no make target client-rtl", ``model-figures`` with a
20 s limit was stopped and failed, and ``model`` with ``rumur`` removed from
the PATH failed before it started. The failing runs ended with exit status
2 from make and the passing one with 0. The full release has not been run.
