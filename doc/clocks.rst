=========================
Clock and reset plan
=========================

Every clock that touches a sample comes from the customer's 10 MHz reference
through PLL A, B and C, and Ethernet and control come from the 25 MHz
oscillator through PLL D. The frequencies and uses of the clocks are those of
the specification, and here we add the settings and timing behind them.

PLLs
====

The PLLs are instantiated in ``clock_plls`` (``rtl/clocking/clock_plls.sv``).
The module cannot be called ``clocking`` as the module table has it, because
``clocking`` is a SystemVerilog keyword.

PLL A, B and C take the reference through the holdover switch and close their
loop through the 10 MHz epoch output with ``CLKFB_DIV = 1``. The epoch edge at
the PLL is then aligned to the reference edge at the PLL input, and every
other output keeps a fixed phase to it. PLL D uses the usual CLKOP feedback.

.. list-table::
   :header-rows: 1

   * - PLL
     - Corner
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Phase to the epoch
   * - A
     - upper left
     - CLKOP, dsp
     - 8
     - 11
     - 0
     - 4 VCO cycles, 5.56 ns (180°)
   * -
     -
     - CLKOS, sram
     - 6
     - 5
     - 0
     - 0
   * -
     -
     - CLKOS2, sram_rd
     - 6
     - 5 + n / 8
     - n mod 8
     - ``SRAM_RD_PHASE_DEG``, 285° in ``amber_top`` from the SRAM I/O timing budget (n = 38)
   * -
     -
     - CLKOS3, epoch_a (feedback)
     - 72
     - 71
     - 0
     - 0
   * - B, C
     - lower left, lower right
     - CLKOP, eclk_l and eclk_r
     - 2
     - 1
     - 0
     - 0
   * -
     -
     - CLKOS, epoch_b and epoch_c (feedback)
     - 60
     - 59
     - 0
     - 0
   * -
     -
     - CLKOS2, divcheck_l and divcheck_r
     - 4
     - 6
     - 0
     - 3 VCO cycles, 5.0 ns (270°)
   * - D
     - upper right
     - CLKOP, eth (feedback)
     - 4
     - 3
     - 0
     - 0
   * -
     -
     - CLKOS, eth_txc
     - 4
     - 4
     - 0
     - 1 VCO cycle, 2.0 ns (90°)
   * -
     -
     - CLKOS2, ctl
     - 10
     - 9
     - 0
     - 0
   * -
     -
     - CLKOS3, holdover
     - 50
     - 49
     - 0
     - 0

Here ``n = round(SRAM_RD_PHASE_DEG · 48 / 360)``, the sram_rd phase in eighths
of a 720 MHz VCO cycle (7.5° steps). We write zero phase as ``CPHASE = DIV −
1`` and count a shift in VCO cycles from there. Some tools instead count every
output from the same base. For PLL A, B and C the two readings give the same
phases, because every output divider divides the feedback divider, so the
difference of the bases is a whole number of output periods. For PLL D they
differ only for ctl and holdover, whose phase to eth is not used. The analog
settings (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8) are the ones that the Trellis
``ecppll`` tool writes. None of this has been checked on hardware.

How nextpnr handles the PLLs
----------------------------

We ran nextpnr-ecp5 0.11.1 on ``clock_plls`` alone (``make -f
flow/ooc/link.mk ooc-plls``). It derives the output constraints of a PLL from
the frequency of the net on its CLKI and from ``FEEDBK_PATH``, and the CLKOS
and CLKOS3 feedback of PLL A, B and C gives the right values (90, 120, 120,
10, 300, 10 and 150 MHz). Two things need care:

* The input of PLL A, B and C is the output of the holdover LUT, and nextpnr
  does not carry the reference constraint through a LUT. Without a constraint
  on that net every output of the three PLLs is timed at the 12 MHz default.
  The LPF must therefore carry
  ``FREQUENCY NET "u_plls.pll_ref_mux" 10 MHZ;``, with the instance path
  of ``clock_plls`` in ``amber_top``.
* nextpnr ignores ``LOCATE COMP`` for PLL cells and placed PLL A in the lower
  right corner. Each PLL now carries a ``BEL`` attribute with its corner.

``flow/ooc/link/check_plls.py`` reads the nextpnr log and fails if a PLL was
not fixed to its corner or a derived clock is missing or wrong.

Global networks
---------------

The design has 12 clocks on global networks. Five of them also drive block
RAM clock pins (ctl, dsp, eth, sram and the RGMII receive clock), and a
clock with any load other than a flop clock, a LUT RAM write clock or an
I/O register clock must use one of networks 0 to 7 in nextpnr-ecp5. nextpnr
hands the networks out in the order of its cell table, and a clock that
needs one of 0 to 7 and finds them taken is left without a network, and
without any route, while nextpnr still ends normally. That happened to dsp,
eth, sram and the RGMII receive clock in every run up to release 1.2
(``runs/pnr-globals/``).

We therefore give the seven clocks that drive only flops their own DCCA
where nextpnr would otherwise promote them late: sram_rd_clk, eth_txc_clk,
jtck and the two divcheck clocks (the link clocks are promoted among the
first and need no buffer). nextpnr visits the buffers it creates before the
netlist's own, so the five block RAM clocks and the two link clocks take
networks 0 to 6. The divcheck flop that samples the PLL output as data
keeps the PLL output itself, and the start sequencer of ``link_clocking``
runs on the buffered copy. ``flow/global_check.py`` repeats nextpnr's
allocation before placement and stops the run when a clock would get no
network, the run record fails when the log promotes a clock that it does
not route, and the post-route hook lists every net with loads and no routed
wire, which must be empty.

Clock trees in the bitstream
----------------------------

The three guards above read nextpnr's log and database, and in release 1.2
the log, the timing report and the run records all looked clean while four
clocks had no tree. The device only ever sees the bitstream, so
``flow/clock_trace.py`` traces the clocks in the bitstream itself. It runs
under ``/usr/bin/python3``, the one interpreter here that loads Trellis's
``pytrellis``, unpacks the bitstream into Trellis's routing graph of the
LFE5U-85F and takes the placed cells from the netlist that nextpnr writes
after routing (``--write``).

Every clock pin of a placed cell is a load: slice clocks, LUT RAM write
clocks, block RAM ``CLKA`` and ``CLKB``, multiplier ``CLK0`` to ``CLK3``, and
the ``CLK`` and ``ECLK`` of the I/O registers (the link serializers'
``ODDRX2F`` among them). From the wire of each load the check walks upward,
one driver at a time, and takes as a driver only:

* an arc that the bitstream configures, or the input of a mux that needs no
  bit when all of the mux's bits are clear (the I/O registers' edge clock
  select is one),
* a fixed connection of the device,
* a join of the global network that Trellis's graph leaves out: a branch
  wire to its tap, a tap to its spine, a spine to its quadrant's output of
  the centre mux, and a bank's edge clock to its buffer. These come from
  Trellis's tap, spine and quadrant tables and its I/O bank table.

A wire with no such driver, or with two, ends the trace. At a DCCA,
``ECLKSYNCB``, ``CLKDIVF`` or edge clock buffer the walk goes on from the
cell's input, and it stops at any other cell output. The first cell above
the load must be a PLL output, a ``CLKDIVF``, an ``ECLKSYNCB``, a DCCA or a
pin, and the whole chain of cells must be the chain of drivers that the
netlist gives for the load's net. A slice clock of the dsp domain, for
example, must reach its slice through a branch, a tap, a spine and the
centre mux from the DCCA that nextpnr placed for ``dsp_clk``, and that
DCCA's input must come from ``CLKOP`` of PLL A. A tile's clock select alone
proves nothing, since it is only the last arc of the chain.

The check prints, per clock, the loads traced and failed and the source
chain, then a line for each failed load (the first 20 of each clock, and
all of them into a tab-separated file with ``--failures``) with the clock,
the cell, its tile and where the trace ended, for example::

    FAIL fabric_clk: TRELLIS_FF X82/Y5/SLICEA.FF0.CLK (tile R5C82:PLC2):
      trace ends at G_URPCLK1 at X0/Y0: no configured arc drives it (tile MIB_R22C68:CMUX_UR_0)

It ends with status 1 on a failed load and on anything it cannot read: a
missing or corrupt bitstream, a netlist without placements, an arc that
names no wire of the device, or a pin that the database does not know.
``flow/pnr.sh`` runs it on the bitstream of every seed, and the run record
gives the table under "Clock trees in the bitstream" and fails with the
check. On seed 1 of release 1.2 the check fails and names dsp_clk, eth_clk,
sram_core_clk and rx_clk, none of whose trees is configured, and on seed 1
of release 1.3 it passes with 47,347 loads of 14 clocks
(``runs/clock-trace/``). Building the routing graph takes about 40 s and
3.7 GB of memory.

Note that ``ecppack``, ``ecpunpack`` and the check all read one Trellis
database. An error in that database, such as a wrong bit for an arc or a
missing fixed connection, would pass all three, and this is unchecked. The
joins of the global network are taken from Trellis's tables as well, and
neither they nor the database have been compared with the vendor's tools
or a device. The check ends at the PLL output without reading the PLL's own
settings, and it says nothing about the delay of a tree.

Holdover switch
---------------

The reference of PLL A, B and C is a LUT that selects the holdover clock while
``holdover_select`` from the reference monitor is set. A glitchless clock
switch waits for an edge on the clock it leaves, which a stopped reference
never gives. The select comes straight from an eth flip-flop, so a switch can
cut a period short. The PLLs either ride through the step or lose lock and
lock again, and the monitor expects both.

The LUT is an explicit ``LUT4`` instance (``u_plls.u_holdover_switch``, INIT
``16'hCACA``, the reference on A, the holdover clock on B and the select on
C) and is kept through synthesis under that name. Left to the placer and
router it moved from run to run, and with it the delay ``D`` from the
reference pin to the dsp edges, by up to 1.9 ns over the four seeds of
run 19. The flow now fixes it beside the reference pin ("Floorplan",
section "Holdover switch"), and a pre-route hook (``flow/reference_route.py``)
binds five nets before the router starts, each wire and pip at locked
strength, from the committed table ``flow/reference_route.tsv``:

==============  ==============================================================
Leg             Net and its sinks
==============  ==============================================================
reference       reference input buffer to input A of the LUT and to the first
                flop of the monitor's reference synchronizer
switch          LUT output to CLKI of PLL A, B and C
feedback_a      PLL A epoch output (CLKOS3) to its CLKFB and to the first flop
                of the dsp epoch synchronizer
feedback_b      PLL B epoch output (CLKOS) to its CLKFB and to the first flop
                of the link_l epoch synchronizer
feedback_c      PLL C epoch output (CLKOS) to its CLKFB and to the first flop
                of the link_r epoch synchronizer
==============  ==============================================================

Every sink of the five nets is bound, not only the arcs on the path of
``D``. nextpnr's ECP5 delay model adds a fanout term to a pip for every other
bound pip that leaves the same wire, so an arc left to the router that
branches off a bound route still moves the bound route's delay. In the first
bound run the reference net's arc to the monitor branched off the LUT's
route on three of four seeds and added 0.013 ns to it. The synchronizer
flops on these nets are therefore fixed as well ("Floorplan").

The hook fails the run when the table names another net than the design,
when a wire or pip is not in the device, when a pip does not continue its
leg, when a wire is listed twice or is already bound, or when a leg does not reach its
source and every sink. nextpnr's router1 (``common/route/router1.cc``) keeps
these routes: at set-up it walks back from each sink wire through the bound
pips, takes an arc that reaches its source as routed and does not queue it,
and unbinds only wires below locked strength that no arc uses. While it
routes other arcs its search skips every wire and pip held by another net
above strong strength, and its timing-driven rip-up leaves nets with locked
wires alone. With the table router1 logs 11 arcs fewer to route than on
the same placement without it, one for each bound sink (run 20). The
post-route hook writes the routed legs, and the run record fails when they
differ from the table. The table is written by ``flow/reference_route_table.py`` from a
routed run with the LUT at its site, and it must be written again when the
site, the pins or the PLL sites change.

``make reference-check``, part of ``make test``, runs the hook in nextpnr on
``clock_plls`` alone with the reference and oscillator pins of the LPF. The
committed table must bind and route there with its legs unchanged, and
copies of it with a pip or a wire that is not in the device, a gap in a
leg, a wire listed twice, a renamed net, and the hook run twice over one
design must each stop nextpnr with the hook's own message. The same target checks the
run record's ``D`` and route comparisons on hand-written inputs in
``tests/cases/``.

The bound route enters the LUT's slice on D0 and reaches input A through
nextpnr's permutation pip from D0 to A0_SLICE. Still open on the ``D`` path
are the hop from PLL A's CLKOP to the dsp global buffer, which the global
router lays, and the delay of the LUT itself, which the Trellis database
gives as 0.153 to 0.180 ns over its inputs. The specification states ``D``
with a tolerance for the LUT delay and its own rounding ("Gate controller
design specification", section "Trigger timing at the pins"), and the run
record fails if the hop moves ``D`` outside it.

Sample grid
===========

Times below are taken from a reference rising edge at the PLL inputs, where
the three epoch outputs are aligned to it. The example is the first sample
after that edge, sample 0.

============================  ==================================
Edge                          Time (ns)
============================  ==================================
epoch rising edge             0
first dsp edge, cycle 0       5.56, then every 11.11
first link edge, cycle 0      3.33, then every 6.67
divcheck rising edge          5.00, then every 6.67
============================  ==================================

The epoch edge therefore sits half a period from the edges of the clock that
samples it, 5.56 ns in dsp and 3.33 ns in a link domain. A sample starts at
the first edge of its clock after the reference edge.

Link divider alignment
----------------------

``link_clocking`` drives ECLKSYNCB and CLKDIVF for one side. A sequencer on
divcheck, which runs straight from the PLL, holds the edge clock stopped and
the divider in reset until the PLL lock has been steady for 256 cycles, then
releases the divider and starts the edge clock. The divider can start on
either edge of the 300 MHz clock, so link edges fall at 3.33 ns (right) or at
0 ns (wrong) in the table above. Sampled with the link clock, divcheck reads 0
in the right phase and 1 in the wrong one, with 1.67 ns to either divcheck
edge. After 16 settling cycles the link side samples divcheck. If the sample is
1 it pulses ALIGNWD for one link cycle, counts the slip in ALIGN_SLIPS, waits
16 cycles and samples again. The ODDRX2F cells leave reset one cycle after the
divider is aligned. When the lock drops, the sequencer first holds the link
side in reset for 16 cycles, then stops the edge clock and starts over at the
next lock.

Phase finder
------------

``sample_phase_finder`` samples its epoch through two flip-flops and detects
the rising edge, which it sees in cycle 1 of a sample whose index is a
multiple of three. Once its enable (PLL A lock in dsp, divider aligned in a
link domain) has been steady for 64 cycles, the first edge seen loads cycle 2
and slot 0, and ``phase_valid`` is set. The tag only counts samples and is
never loaded. From then on the counters free-run, and every cycle the detected edge is compared with ``cycle == 1``
and ``slot == 0``. An edge at another place, or a missing edge, sets the
sticky ``mismatch`` flag, clears ``phase_valid`` and starts a new search. The
wait for a steady enable is there because a PLL's outputs can be irregular for
a few cycles around a lock.

Sample ring
-----------

dsp writes slot ``p`` with the clock edge that ends cycle 2 of its sample
``p``, at 5.56 + 33.33 ns after the reference edge of the example. The link
side copies slot ``p`` with the edge that ends cycle 2 of its sample ``p+1``,
at 3.33 + 33.33 + 20.00 = 56.67 ns. The slot has then been steady for
17.78 ns, and it is written again 82.2 ns after the copy. Our unit simulation
with the primitive models measured 17.78 ns at the least. The ring is built
from flip-flops, so this path appears in nextpnr's cross-domain report.

The framer checks each copied tag in cycle 3. A tag other than the previous
one plus one sets ``tag_misaligned`` and turns the sample into zero words
(data zero, lost flag and parity set). After an unexpected tag ``X`` in a ring
that is not stale (below), sample ``X+1`` is still sent as zero words and data
resume with ``X+2`` if both were in order. TAG_ERRORS and the tag error flag
count only a tag that breaks an in-order run.

When dsp stops writing (lock loss, phase loss, dsp reset) the link side reads
stale slots, the first of which carries the tag of three samples before. The
three slots read in turn look in order, so a framer that resumed on the
second in-order tag would send the last stale sample as data and count a tag
error every three samples. From a stale tag, and from start-up, when the ring
may hold anything, the ring therefore counts as stale until data resume.
While it is stale, no tag counts as an error, every tag out of order starts
the count again, and data resume only on the third consecutive in-order tag.
Three slots read in turn never give three in-order tags in a row, whatever
they hold: the three samples dsp wrote last, a ring in which dsp wrote one or
two samples between two resets and the third slot is older (read in turn as
``0x9F``, ``0x18``, ``0x19``, for example), or the power-up content. When dsp
writes again after stale slots, data resume at the latest with ``m+3``, where
``m`` is the first tag it writes, wherever ``m`` falls among the stale slots.
At the switch from holdover to the reference during power-up, dsp stops a
sample or two before the link sides do, and the same rule applies. The words
are built in cycle 4 and leave the serializers in the next sample. While the
link phase is not valid, every lane, the frame clock included, stays low.

Resets
======

``reset_sequencer`` runs on ctl. Each domain has a reset request held in ctl,
which passes a three-flop synchronizer (``reset_sync``) in its own clock, so
both assertion and release are synchronous in the domain and the logic uses
synchronous resets. A request is released once the domain's PLL lock has been
steady for 1024 ctl cycles, and a later lock loss never asserts it again. The
synchronizer flip-flops and the lock qualification start from their
configuration values, so ctl itself can be held in reset until PLL D has
locked.

=========  ===========  ================  ===================
Domain     Clock        Released after    DOMAIN_RESET bit
=========  ===========  ================  ===================
ctl        ctl          PLL D             none
eth        eth          PLL D             4
rgmii_rx   rgmii_rx     PLL D             5
dsp        dsp          PLL A             0
sram       sram         PLL A             1, a request
link_l     link_l       PLL B             2
link_r     link_r       PLL C             3
=========  ===========  ================  ===================

The eth and rgmii_rx requests have no lock of their own and follow ctl, so
they wait for PLL D through it. ctl is reset only from configuration until
PLL D has been locked for 1024 cycles, and nothing resets it afterwards.

The dsp reset reaches most flip-flops of the dsp domain, and as a single
net spread over the die it stalled router1 on some placements. Inside
``dsp_core`` the reset is therefore not ``dsp_rst`` but a set of local
copies. Each copy is a
flip-flop of its own that registers the synchronizer's second stage
(``dsp_rst_early``), so it takes the place of the third stage and equals
``dsp_rst`` in every cycle, from configuration on. ``dsp_rst`` itself still
resets the dsp logic outside the core (ready flag, bridges, crossings, the
sram side and the markers).

==================  ======  ==============================================
Unit                Copies  Registers reset
==================  ======  ==============================================
``dsp_core``        1       sample step flag, ``playing_dsp``
gate sequencer      1       the whole unit
segment player      16      one per tone
capture buffer      1       dsp side
register block      1       block 2 control and status registers
datapath control    1       decode, acknowledge, read-back, status delay
tone                16      tone engine, its start phase, drift sign and
                            phase steps
ion                 8       gain, skew and offset of the ion
frame unit          4       one each for the frame time with its trees,
                            the ftw staging registers, the submit logic
                            and the update queue
==================  ======  ==============================================

The copies and the synchronizer chains are ``keep`` processes, because
synthesis would otherwise merge flip-flops with the same input back into one
net, ``dsp_rst`` included. The fan-out of each copy after synthesis is
listed in ``runs/reset-tree/``.

The frame is lost from configuration and from every dsp reset until the host
re-arms. The gate sequencer's frame-lost and sample-lost flags are set at
configuration and by the reset, the status delay of the datapath resets to
lost samples, and the synchronizer that brings the monitor's loss into dsp
resets to a loss. While dsp searches for its sample phase the status delay
keeps shifting, and the sequencer marks each of those samples lost. The
first samples that dsp writes into the rings after configuration, a dsp
reset or a phase search therefore carry the lost flag, and STATUS bit 6 and
``led[1]`` stay set while dsp is held in reset.

The sram output is a request, which the sram core applies after its current
burst. The core sends the applied reset to the caches and the descriptor
FIFO through a send and a landing register, and the ready flag that dsp
synchronizes takes it through two registers of its own, so it falls on the
sram edge at which the caches raise their flush requests, three edges after
the core applied the reset. A link domain reset reaches its logic only while its link clock runs,
which it does once the divider sequencer has started it. The divider
alignment and ALIGN_SLIPS follow the PLL lock, not the domain reset.
Likewise the rgmii_rx reset reaches its logic only while RXC runs. RXC
comes from the PHY, which eth holds in reset during every eth reset and for
10 ms after it, so rgmii_rx leaves reset three RXC edges after the PHY
starts to drive RXC.

A domain reset also reaches the reference monitor. An eth reset restarts
the monitor in holdover with the loss set, and a dsp, link_l or link_r reset
drops that domain's sample phase, which the monitor treats as a loss. The
outcomes at the ports are listed in "Controller interface", section "Where
requests meet".

Reference monitor
=================

``ref_monitor`` runs on eth and samples the reference through two flip-flops.

=============================  ==========================================
Check                          Limit
=============================  ==========================================
period between rising edges    11 to 14 eth cycles (88 to 112 ns)
no edge                        loss as soon as the count passes 14
frequency over a 1 ms gate     10,000 edges ± 10 (0.1 %)
=============================  ==========================================

A count of 14 without an edge already means a long period, so a stopped
reference is reported 14 eth cycles after its last detected edge. With the two
synchronizer cycles and the state register, a unit simulation with the
primitive models showed ``loss`` 130 to 134 ns after the last rising edge at
the pin. The specification's loss chain counts 124 ns for this step without
the synchronizer, so about 10 ns more of the 2 µs budget is used.

The monitor has three states. After reset it is in holdover, with the PLLs on
the holdover clock and ``loss`` set. Once the reference has passed every check
for 10 ms (``GOOD_CYCLES``) it selects the reference again and waits for PLL
A, B and C and the three phase finders to stay locked and valid for 1 ms
(``SETTLE_CYCLES``). Lock and phase drops in that wait only restart it, and a
wait longer than 10 ms after the switch sets ``relock_timeout`` until the next
switch. After the wait, ``loss`` clears and ``rearm_allowed`` is set. In that
state any failed check, lock loss or phase drop switches back to holdover and
sets ``loss``. REF_PERIOD and REF_COUNT reach ctl through a hold register and
a toggle handshake, about once every 100 ns.

Clock crossings
===============

Every crossing of the design is listed here, and synchronizer inputs must
not be fed by logic. The table is also the input of ``flow/crossing_check.py``,
which compares every bounded row with the routed design after each
place-and-route run (see "Checking the routed crossings" below). The last
four columns are therefore read by the check and follow a fixed form:

* Routed figure names what is measured. ``sync delay`` is the worst arrival
  at the first flop of a synchronizer, counted from the launching clock edge
  (clock to output and routing), and that flop must be fed straight from a
  flop of the source domain. ``data delay`` is the same for held data, where
  logic is allowed. ``pointer skew`` is the spread of the arrivals at the
  first flops of one Gray-coded pointer, each fed straight from a flop of the
  source domain. ``clock skew`` is the difference between the routed delays
  from the PLL to the data pin and to the clock pin of a flop that samples a
  PLL output. ``pin sync`` rows sample a pin, whose input buffer must feed
  the first flop directly, and carry no bound. ``none`` rows carry no bound,
  and ``not routed`` rows are not yet in the design.
* Bound (ns) starts with the number that the figure must stay below, and the
  derivation follows in parentheses. Where the text asks for setup and hold,
  we keep 0.5 ns for them.
* Skew term is the share of the clock network skew ``T`` that the row adds
  to its figure before the comparison (see "Clock network skew" below).
* First flops are cell name patterns in the routed netlist, where ``*``
  matches any text. A row takes every crossing endpoint that one of its
  patterns matches and that no earlier row has taken.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
     - Routed figure
     - Bound (ns)
     - Skew term
     - First flops
   * - ctl
     - sram
     - posted command FIFO, write pointer
     - Gray FIFO
     - pointer skew
     - 8.33 (one sram period)
     - ``2T``
     - ``u_sram.u_command_fifo.u_fifo.u_write_pointer.meta*``
   * - sram
     - ctl
     - posted command FIFO, read pointer
     - Gray FIFO
     - pointer skew
     - 8.33 (one sram period)
     - ``2T``
     - ``u_sram.u_command_fifo.u_fifo.u_read_pointer.meta*``
   * - sram
     - dsp
     - segment caches, descriptor FIFO, write pointers
     - Gray FIFO
     - pointer skew
     - 8.33 (one sram period)
     - ``2T``
     - ``u_sram.g_cache*.u_write_pointer.meta*``
       ``u_sram.u_descriptors.u_fifo.u_write_pointer.meta*``
   * - dsp
     - sram
     - segment caches, descriptor FIFO, read pointers
     - Gray FIFO
     - pointer skew
     - 8.33 (one sram period)
     - ``2T``
     - ``u_sram.g_cache*.u_read_pointer.meta*``
       ``u_sram.u_descriptors.u_fifo.u_read_pointer.meta*``
   * - ctl, sram, dsp
     - ctl, sram, dsp
     - FIFO flush request and acknowledge
     - two-flop
     - sync delay
     - 8.33 (one sram period)
     - ``T``
     - ``u_sram.*u_fifo.u_read_flag.meta*``
       ``u_sram.*u_fifo.u_write_flags.meta*``
   * - sram
     - ctl
     - sram in reset, command FIFO
     - two-flop
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_sram.u_command_fifo.u_in_reset.meta*``
   * - sram
     - dsp
     - armed, sram ready
     - two-flop
     - sync delay
     - 11.1 (one dsp period)
     - ``T``
     - ``u_sram.u_armed.meta*`` ``u_sram.u_ready.meta*``
   * - dsp
     - sram
     - playing, held through a flush asked for by dsp
     - two-flop
     - sync delay
     - 8.33 (one sram period)
     - ``T``
     - ``u_sram.u_playing.meta*``
   * - ctl
     - dsp, sram, link_l, link_r
     - register bridges, request toggle
     - two-flop
     - sync delay
     - 6.67 (one link period, the shortest target period)
     - ``T``
     - ``u_bus.*_bridge.u_req_sync.meta*``
   * - ctl
     - dsp, sram, link_l, link_r
     - register bridges, address and write data
     - held from the request toggle until the acknowledge
     - data delay
     - 12.8 (two link periods minus setup)
     - ``T``
     - ``u_bus.*_bridge.*``
   * - dsp, sram, link_l, link_r
     - ctl
     - register bridges, acknowledge toggle and target ready
     - two-flop
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_bus.*_bridge.u_ack_sync.meta*`` ``u_bus.*_bridge.u_ready_sync.meta*``
   * - dsp, sram, link_l, link_r
     - ctl
     - register bridges, read data and status
     - held, as above
     - data delay
     - 40.0 (two ctl periods)
     - ``T``
     - ``u_bus.*_bridge.*``
   * - dsp
     - ctl
     - capture buffer
     - dual-clock block RAM, read while capture is stopped
     - none
     - none, the done flag is two-flop
     - none
     - ``u_dsp.*capture*``
   * - dsp
     - link_l, link_r
     - sample ring
     - slot timing, no synchronizer
     - data delay
     - 17.28 (slot steady for 17.78, minus setup)
     - ``T``
     - ``u_side_l.u_ring.*`` ``u_side_r.u_ring.*``
   * - eth
     - dsp
     - reference loss
     - two-flop
     - sync delay
     - 11.1 (one dsp period)
     - ``T``
     - ``u_loss_sync.meta*``
   * - ctl
     - dsp
     - re-arm
     - pulse by toggle, two-flop
     - sync delay
     - 11.1 (one dsp period)
     - ``T``
     - ``u_rearm_sync.u_sync.meta*``
   * - any
     - ctl
     - STATUS levels and sticky error sources
     - two-flop in ``ctl_regs`` and the top level
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_ctl_regs.u_status_sync.meta*`` ``u_error_sync.meta*``
   * - eth, ctl
     - ctl, eth
     - REF_PERIOD and REF_COUNT request and acknowledge
     - toggle handshake, two-flop
     - sync delay
     - 8.0 (one eth period)
     - ``T``
     - ``u_monitor.u_figures.u_request_sync.meta*``
       ``u_monitor.u_figures.u_ack_sync.meta*``
   * - eth
     - ctl
     - REF_PERIOD, REF_COUNT
     - hold register
     - data delay
     - 40.0 (two ctl periods)
     - ``T``
     - ``u_monitor.u_figures.*``
   * - ctl
     - every domain
     - domain resets
     - three-flop synchronizer
     - sync delay
     - 6.67 (one link period, the shortest destination period)
     - ``T``
     - ``u_resets.u_*_reset.chain*``
   * - async
     - ctl, dsp, divcheck
     - PLL locks
     - two-flop
     - none
     - none
     - none
     - ``u_resets.u_lock_sync.meta*`` ``u_link_clocking_*.u_lock_sync.meta*``
       ``u_phase_*.u_enable_sync.meta*``
   * - PLL A
     - dsp
     - epoch_a, sampled as data
     - designed phase, then two-flop
     - clock skew
     - 5.06 (the epoch edge is 5.56 from the dsp edge, minus setup and hold)
     - ``T``
     - ``u_phase_dsp.u_epoch_sync.meta*``
   * - PLL B, C
     - link_l, link_r
     - epoch_b, epoch_c, sampled as data
     - designed phase, then two-flop
     - clock skew
     - 2.83 (the epoch edge is 3.33 from the link edge, minus setup and hold)
     - ``T``
     - ``u_phase_link_l.u_epoch_sync.meta*`` ``u_phase_link_r.u_epoch_sync.meta*``
   * - PLL B, C
     - link_l, link_r
     - divcheck, sampled as data
     - designed phase, then two-flop
     - clock skew
     - 1.17 (1.67 to either divcheck edge, minus setup and hold, with the
       CLKDIVF delay included)
     - ``T``
     - ``u_link_clocking_*.u_divcheck_sample.meta*``
   * - divcheck
     - link_l, link_r
     - divider sequencer running
     - three-flop synchronizer
     - sync delay
     - 6.67 (one link period)
     - ``T``
     - ``u_link_clocking_*.u_link_reset.chain*``
   * - dsp, link_l, link_r
     - eth
     - phase valid
     - two-flop
     - sync delay
     - 8.0 (one eth period)
     - ``T``
     - ``u_monitor.u_phase_sync.meta*``
   * - async
     - eth
     - PLL A, B and C locks into the reference monitor
     - two-flop
     - none
     - none, a PLL lock output is not launched by a clock edge
     - none
     - ``u_monitor.u_lock_sync.meta*``
   * - ref pin
     - eth
     - reference, sampled as data
     - two-flop
     - none
     - none
     - none
     - ``u_monitor.u_ref_sync.meta*``
   * - eth
     - PLL A, B, C input
     - holdover select
     - LUT on the clock net, asynchronous
     - none
     - none, a cut period is accepted
     - none
     - ``u_plls.u_pll_*``
   * - sram_rd
     - sram
     - SRAM read data
     - same PLL, fixed phase, from the falling-edge register of sram_rd
     - data delay
     - 5.90 (transfer from the falling sram_rd edge at 105° to the next sram
       edge, with the capture at 285° in the SRAM I/O timing budget)
     - ``T``
     - ``u_sram.u_io.read_data*``
   * - jtck
     - ctl
     - JTAG bridge request toggle
     - two-flop
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_jtag_bridge.u_request_sync.meta*``
   * - jtck
     - ctl
     - JTAG bridge command
     - held since Update-DR
     - data delay
     - 40.0 (two ctl periods, and JTAG shifts for at least 56 TCK periods
       before it changes the command again)
     - ``T``
     - ``u_jtag_bridge.*``
   * - ctl
     - jtck
     - JTAG bridge done toggle
     - two-flop
     - sync delay
     - 40.0 (one jtck period)
     - ``T``
     - ``u_jtag_bridge.u_done_sync.meta*``
   * - ctl
     - jtck
     - JTAG bridge result
     - done toggle, two-flop, result held
     - none
     - none, the result is loaded at the next Capture-DR, many TCK periods
       after the done toggle
     - none
     - ``u_jtag_bridge.*`` ``jtdi_*`` ``jtdo1*`` (the result shift flops take
       the names of the JTAG data nets)
   * - eth
     - rgmii_rx
     - host port receive enable
     - two-flop
     - sync delay
     - 8.0 (one rgmii_rx period)
     - ``T``
     - ``u_host.u_mac_rx.u_enable.meta*``
   * - eth
     - rgmii_rx
     - host port frame FIFO flush request
     - two-flop
     - sync delay
     - 8.0 (one rgmii_rx period)
     - ``T``
     - ``u_host.u_mac_rx.u_fifo.u_flush_request.meta*``
   * - eth
     - rgmii_rx
     - host port frame FIFO read pointer
     - Gray pointer, two-flop
     - pointer skew
     - 8.0 (one eth period, the pointer steps at most once an eth
       cycle)
     - ``2T``
     - ``u_host.u_mac_rx.u_fifo.u_read_pointer.meta*``
   * - rgmii_rx
     - eth
     - host port frame FIFO flush acknowledge
     - two-flop
     - sync delay
     - 8.0 (one eth period)
     - ``T``
     - ``u_host.u_mac_rx.u_fifo.u_flush_acknowledge.meta*``
   * - rgmii_rx
     - eth
     - host port frame FIFO publish pointer
     - Gray pointer, two-flop
     - pointer skew
     - 8.0 (one rgmii_rx period, the pointer steps at most once an
       rgmii_rx cycle)
     - ``2T``
     - ``u_host.u_mac_rx.u_fifo.u_publish_pointer.meta*``
   * - ctl
     - rgmii_rx
     - host port receive counter snapshot, acknowledge
     - toggle, two-flop
     - sync delay
     - 8.0 (one rgmii_rx period)
     - ``T``
     - ``u_host.u_regs.u_rx_snapshot.u_acknowledge_sync.meta*``
   * - rgmii_rx
     - ctl
     - host port receive counter snapshot, request
     - toggle, two-flop
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_host.u_regs.u_rx_snapshot.u_request_sync.meta*``
   * - eth
     - ctl
     - host port execute request, MDIO finished, transmit counter
       snapshot request
     - level or toggle, two-flop
     - sync delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_host.u_engine.u_execute.u_request.meta*``
       ``u_host.u_regs.u_finished_sync.meta*``
       ``u_host.u_regs.u_eth_snapshot.u_request_sync.meta*``
   * - ctl
     - eth
     - host port execute state, MDIO go, transmit counter snapshot
       acknowledge
     - level or toggle, two-flop
     - sync delay
     - 8.0 (one eth period)
     - ``T``
     - ``u_host.u_engine.u_exec_state.meta*``
       ``u_host.u_regs.u_go_sync.meta*``
       ``u_host.u_regs.u_eth_snapshot.u_acknowledge_sync.meta*``
   * - MDIO and EEPROM SDA pins
     - eth
     - host port management inputs
     - two-flop
     - pin sync
     - none
     - none
     - ``u_host.u_mgmt.u_mdio.u_mdio_sync.meta*``
       ``u_host.u_mgmt.u_eeprom.u_sda_sync.meta*``
   * - eth
     - rgmii_rx
     - host port MAC address
     - held while the receiver is disabled, copied when the synchronized
       enable rises
     - data delay
     - 8.0 (one rgmii_rx period)
     - ``T``
     - ``u_host.u_mac_rx.*``
   * - eth, rgmii_rx
     - ctl
     - host port execute job fields, MDIO result, counter snapshots
     - held from the request until the acknowledge
     - data delay
     - 20.0 (one ctl period)
     - ``T``
     - ``u_host.*``
   * - ctl
     - eth
     - host port reply fields and MDIO command
     - held from the request until the acknowledge
     - data delay
     - 8.0 (one eth period)
     - ``T``
     - ``u_host.*``

Checking the routed crossings
-----------------------------

``flow/crossing_check.py`` reads the run folder of one place-and-route run
and this table. nextpnr reports only the worst path of each clock pair in
its log, so the check takes the arrival time of every endpoint from the
detailed net timings of the ``--report`` file instead. An endpoint between
two clocks belongs to the first row whose patterns match it and whose To
column names its capture clock. For a Gray pointer the figure is the latest
arrival at any bit minus the earliest, taken over each pointer in turn. Note
that the detailed report names one launching clock per net, so an endpoint
reached from two clocks is seen under one of them only. The check therefore
also compares the worst arrival it has found for each clock pair with the
"Max delay" line of the log and fails if the log shows more.

nextpnr does not time a PLL output that reaches a flop data pin. For the
``clock skew`` rows the post-route hook (``flow/placement_dump.py``) writes
the routed delay of every arc of the clock networks into
``route_delays.tsv``, and the check adds up the arcs from the PLL output to
the data pin and to the clock pin of each sampling flop. The hook also keeps
the nets into the PLLs and into the holdover LUT and the hops between the
I/O registers and their pads, from which the run record works out the
reference legs and the trigger window of the link output timing budget. These are
the delays of the nextpnr model, which must be kept in mind when the figures
are read:

* The global network from a DCCA to the flops has zero delay in the model,
  so the clock side of a figure is the PLL to DCCA hop only (0.15 ns), while
  the epoch or divcheck side is general routing of 2 to 5 ns.
* The DCCA, ECLKSYNCB, the edge clock buffer and CLKDIVF add no delay of
  their own. The divcheck figure is therefore routing only, and the CLKDIVF
  delay that its bound names is not part of it.
* The two PLL outputs are taken to leave the PLL at their designed phases.

Left to itself the placer puts an epoch or divcheck synchronizer wherever
its loads pull it, and the PLL output then crosses the die on general
routing (figures of 1.50 to 5.14 ns in run 10 of the place-and-route
history, against bounds of 1.17 to 5.06 ns). The place-and-route flow therefore confines the
two flops of each of these synchronizers to the 4 by 4 logic tiles beside
their PLL (``flow/regions.py``, a pre-place hook that fails when a
synchronizer is not found). A test design with the PLL in the lower right
corner routed CLKOS to such a flop in 0.81 ns.

Inside its region the divcheck flop still landed where its loads pulled it.
On release 1.0 (run 18) the divcheck figure was 0.37 or 0.58 ns, the route
of PLL C's CLKOS2 to the sampling flop (0.77 or 0.98 ns) less the 0.40 ns
hop of CLKOP to its DCCA, and nothing else, since the model gives the
network no delay. The hook therefore fixes the first flop of each link
side's divcheck and epoch synchronizers in neighbouring tiles of row 93
next to the PLL (X2 and X3 for PLL B, X122 and X123 for PLL C). On run 19,
the release 1.1 run's place and route, CLKOS2 reaches the flop in 0.62 ns
on every seed, so the figure is 0.22 ns and the row keeps 0.44 ns beside
its 0.50 ns skew term. The row would therefore hold for any network skew up
to 0.94 ns, nearly twice the assumed figure.

A wrong decision is one in which the link edges reach the link flops more
than 1.67 ns from where the table above puts them, so that divcheck is
sampled on the far side of its edge. The divider is then slipped into the
phase that suits the late edges rather than the designed one. The case
``divcheck_edge_delay`` forces this with a 2.5 ns delay in the ECLKSYNCB
model on both sides. Each divider slips once where ideal clocks need no
slip, no misalignment is flagged, the trigger latency stays 11 samples, and
the words leave the pins 0.83 ns earlier than with ideal clocks (2.5 ns late
and one 300 MHz period early), which the case checks through the marker
lead. Only the output timing at the pins moves, by less than one 300 MHz
period, and the link output timing budget must allow for it if the real
edge clock delay is ever found to be that large.

The real global network also has an insertion delay ``I``, which moves the
clock side later. A figure ``F`` from the model then becomes ``|F − I|``,
which stays within ``F`` as long as ``I`` is below ``2F``. We have no figure
for ``I`` of this device, so beyond the skew term below the clock skew rows
rest on the model.

A row fails when its figure plus its skew term reaches the bound, when no
endpoint matches it, when a ``sync delay`` or ``pointer skew`` flop is fed
through logic or from another clock than the row's source, when a ``pin
sync`` flop is fed from anything but a pin, or when the figure cannot be
worked out. A crossing between two clocks that no row takes fails as
unlisted, and so does a ``not routed`` row that finds endpoints. ``none``
rows are shown with their worst arrival where nextpnr times one. ``flow/pnr.sh`` runs the check after every run and writes
``crossings.md`` into the run record, and a failure there fails the record.
``make crossing-check RUN=<run folder>`` runs it on an existing run.

Clock network skew
------------------

nextpnr gives every global network zero delay, so its figures take the two
clocks of a crossing to reach their flops at the same time, and the flops of
one clock to be clocked together. The part has a skew between the loads of
its primary clock network, which the ECP5 and ECP5-5G Family Data Sheet
gives as tSKEW_PRI in its table of external switching characteristics. The
speed grade 8 value was not read from that table for this plan, so we take
the clock network skew ``T`` as 0.50 ns, an assumed figure to be replaced by
the data sheet's. We also assume that two primary networks fed from
different PLLs differ by no more than ``T`` at any pair of loads, because
nextpnr gives none of them a delay to compare.

The skew term of each row follows from which flops the skew can move apart:

================  ==========  ===================================================
Routed figure     Term        Reason
================  ==========  ===================================================
``sync delay``    ``T``       the launching and the capturing flop sit on two
                              networks
``data delay``    ``T``       as above
``pointer skew``  ``2T``      the bits leave flops of one network and arrive at
                              flops of another, and each network can move two
                              bits apart by ``T``
``clock skew``    ``T``       the sampling flop's clock comes over the network,
                              the PLL output over general routing
================  ==========  ===================================================

A row passes when its figure plus its term is below its bound. The sample
ring row, for which the difference of the dsp and link networks used to be
left to the reader, now carries it as its term.

With the terms, the SRAM read data row failed on every seed of run 15
(``runs/pnr-history/15-sram-return-register/``), where the word went from
the IDDRX1F straight into sram with a bound of 2.43 ns at the 255° capture.
It would have failed on seed 2 for any ``T`` above 0.10 ns. The word now
passes a register on the falling edge of sram_rd, and the capture has moved
to 285° (SRAM I/O timing budget, section "Read capture and the sram_rd
phase"), so the bound is 5.90 ns. The rows nearest their bounds, on run 15
and on run 18, the release run's place and route
(``runs/pnr/seed-*/crossings.md``):

=================================  ===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
Row                                Bound        Term   Run 15                          Run 18
                                                       seed 1  seed 2  seed 3  seed 4  seed 1  seed 2  seed 3  seed 4
=================================  ===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
sram_rd to sram, SRAM read data    2.43, 5.90   0.50   2.10    2.33    2.30    2.10    1.65    1.83    1.62    1.84
PLL B, C divcheck                  1.17         0.50   0.45    0.58    0.58    0.43    0.37    0.58    0.37    0.58
PLL B, C epoch_b and epoch_c       2.83         0.50   0.62    0.87    0.75    0.85    0.89    0.78    0.64    0.68
PLL A epoch_a                      5.06         0.50   0.64    0.64    0.64    0.64    0.64    0.64    0.64    0.64
=================================  ===========  =====  ======  ======  ======  ======  ======  ======  ======  ======

The SRAM row's bound is 2.43 ns on run 15 and 5.90 ns on run 18, where the
row keeps at least 3.56 ns. The divcheck row passes with 0.09 ns to spare on
seeds 2 and 3 of run 15 and on seeds 2 and 4 of run 18. The IDDRX1F to
falling-edge register path is inside sram_rd and is timed by nextpnr (sram_rd
266 to 322 MHz on run 18, against a half period of 4.17 ns).

Host port synchronizers
-----------------------

Every synchronizer of the host port has a row of its own ahead of the rows
for the port's held data: the ``sync_bit`` instances of the receive MAC, the
frame FIFO's Gray pointers and flush handshake, the protocol engine's request
and state, the MDIO go and finished levels, the two counter snapshots, and
the JTAG bridge's request and done toggles. The port instantiates neither
``async_fifo`` nor ``pulse_sync``. The MDIO and EEPROM data inputs are
``pin sync`` rows. The rows of held data that follow take the remaining
endpoints of the port, among them the MAC address copied while the receiver
is disabled, the MDIO command and result fields and the snapshot hold
registers, each within one destination period.

On every seed of run 15 the receive enable row failed. Its first flop
(``u_host.u_mac_rx.u_enable.meta``) was fed by a LUT
(``u_host.u_mac_rx.u_enable.d_LUT4_Z``, net ``u_host.u_mac_rx.enable``),
the AND of ``address_valid`` and ``link_up`` that ``host_port`` passed to
``mac_rx`` as its enable. The two eth flops can change in one cycle, so the
AND could glitch into the rgmii_rx synchronizer. ``host_port`` now registers
the AND in eth (``receive_enable``) and passes the flop, and on seeds 1 and
2 of the current run the synchronizer is fed from
``u_host.receive_enable_TRELLIS_FF_Q`` with 0.94 and 1.12 ns. Every other
synchronizer of the port is fed straight from a flop of its source domain,
and the MDIO and SDA flops straight from their pins.

The check was also run against edited copies of the routed report of seed
1, and it failed on each as it should: a LUT between MDIO go and its
synchronizer, a LUT on bit 3 of the frame FIFO's read pointer, the execute
busy flag launched from rgmii_rx instead of ctl, a LUT between the MDIO pin
and its synchronizer, a document without the value of ``T``, and a row whose
skew term is not a multiple of ``T``. A copy with the receive enable driven
from a flop passes that row.

Hold slack
----------

nextpnr-ecp5 0.11.1 gives no hold slack per clock and no worst hold path, so
the run records give the number of hold violations only. We tried these on
a two-clock test design and read the logs and reports of run 15:

* The log of a run with the flow's options has, after placement and after
  routing, the Fmax of each clock, the ``Max delay`` line of each clock
  pair, a slack histogram and the critical path of each clock and clock
  pair, all of them for setup.
* ``--verbose`` and ``--debug`` add placer and router detail to the same
  timing report. The debug log of the test design does not contain the
  word hold.
* ``--report`` writes a JSON file with the sections ``fmax``,
  ``critical_paths`` and ``utilization``, and ``--detailed-timing-report``
  adds ``detailed_net_timings``, the arrival at each sink of each net as a
  minimum and a maximum, with no required time or slack.
* In a post-route hook, the Python API's ``ctx.timing_result`` has a single
  field, ``clock_fmax``.
* A 64-flop shift register routed with ``--no-promote-globals`` on three
  seeds, to provoke a violation with clocks on general routing, printed no
  hold line either.

The only hold output is the block ``N Hold/min time violations (showing 10
worst paths):`` followed by one ``Hold/min time violation for clock '...'``
or ``for path '...' -> '...'`` error and its path per violation, which
nextpnr prints only when N is above zero. A run record therefore counts the
violations as zero when that line is absent, as on every seed of run 15.
