=====================================
Link side and reference monitor runs
=====================================

These runs time the link side and the reference monitor out of context, a
third faster than their clocks in the design, and check that yosys and
nextpnr take the four PLLs as configured. Each run is one make target:

.. code-block:: sh

   make -f flow/ooc/link.mk ooc-link-all OOC_LINK_SEED=1 OOC_LINK_DIR=build/ooc-link/seed1

The wrappers, constraint files and checkers are in ``flow/ooc/link/``.

``ooc-link`` builds ``link_ooc_top``. That is one link side with a PLL whose
dividers are scaled to a 400 MHz edge clock, so the CLKDIVF gives a 200 MHz
link clock. The side has ``link_clocking``, the link phase finder, the ring
with its dsp write side on a 90 MHz pin clock, both framers with their ten
ODDRX2F in bank 6, and ``link_regs``. Wide inputs come from scan chains, so
the wrapper needs few pins. ``check_link.py`` fails the run below 200 MHz or
when the dsp-to-link path of the ring is missing or longer than 16.78 ns
(17.78 ns of steady slot less 1 ns for setup). ``ooc-ref`` builds
``ref_ooc_top`` with eth at 166 MHz and ctl at 66 MHz. ``ooc-plls`` places
``clock_plls`` with a counter on each clock, and ``check_plls.py`` fails
unless every PLL is fixed to its corner and all fourteen derived clocks have
the planned frequency. nextpnr runs without ``--timing-allow-fail``, so any
clock below its constraint fails the target.

Results
=======

Tools: yosys 0.69 (``synth_ecp5 -nowidelut``), nextpnr-ecp5 0.11.1, LFE5U-85F
grade 8, CABGA756. The ``ooc-link`` figures come from the RTL of commit
63cc00a with the changes of this record, seeds 1 to 3 run side by side. The
``ooc-ref`` figures are those of the earlier run and were not repeated.

==========  ===========  ========  ========  ========  =====================
Clock       Constraint   Seed 1    Seed 2    Seed 3    Run
==========  ===========  ========  ========  ========  =====================
link_clk    200 MHz      202.8     212.6     209.2     ``ooc-link``
eth         166 MHz      231.3     224.8     230.6     ``ooc-ref``
==========  ===========  ========  ========  ========  =====================

The routed dsp-to-link path of the ring was 2.40, 2.40 and 2.54 ns. The link
side used 1059 flip-flops and 842 TRELLIS_COMB cells, of which 556
flip-flops are the ring's three slots and its copy, and the monitor 244
flip-flops and 377 LUTs. Seed 1 is within 1.4 % of the link target. On every
seed the critical path runs from the framers' expected tag through the tag
compare into ``tag_misaligned`` or ``ring_stale``, 1.29 to 1.75 ns of logic
and 3.03 to 3.64 ns of routing, and yosys has merged the identical tag logic
of the two framers.

.. code-block:: text

   Info: Max frequency for clock              '$glbnet$link_clk': 202.80 MHz (PASS at 200.00 MHz)
   Info: Max delay posedge $glbnet$dsp_clk$TRELLIS_IO_IN -> posedge $glbnet$link_clk             : 2.40 ns
   Info: Max frequency for clock '$glbnet$eth_clk$TRELLIS_IO_IN': 231.27 MHz (PASS at 166.00 MHz)
   PASS: 4 PLLs fixed, 14 derived clocks as planned

What changed on the way
=======================

The first link run reached 127.2 MHz. Its critical path went from the
previous tag through an 8-bit increment and compare, the misalignment state
and the 19-bit parity into the word register. We now keep the expected tag
(previous tag plus one) in a register, check the tag in cycle 3 and build the
words in cycle 4 straight into the shift registers, which the five-cycle
sample leaves room for. The next limit was the clear of the shift registers
fanned out from the phase finder, so ``active`` is now registered in each
framer.

In that run the ring slots had become distributed RAM, and the dsp-to-link
path did not show in the cross-domain report at all. The slots are now
flip-flops (``ram_style = "logic"``), so the bound can be read from the
routed design.

Making the missing-edge check one cycle faster put the period compares on
the path into the monitor's state machine, and eth fell to 145.8 and
159.4 MHz on two of three seeds. The compares are now registered one count
ahead.

==========  ========================  ========================
Clock       Before (seeds 1 to 3)     After (seeds 1 to 3)
==========  ========================  ========================
link_clk    127.2 (seed 1)            204.1, 241.0, 224.4
eth         159.4, 176.6, 145.8       231.3, 224.8, 230.6
==========  ========================  ========================

Reference monitor after the full run of commit ebc326c
=======================================================

In that run eth missed on seed 2 (121.5 MHz) on the path from ``period_ok``
through ``reference_ok``, the ``period_error_seen`` term and the state logic
into the enable of ``relock_count`` (4 LUT levels, 6.93 ns of routing). The
state machine now sees one flop, ``reference_bad``, equal to
``!reference_ok || period_error_seen`` at every cycle: it is set a cycle
ahead from the next values of ``period_ok`` and ``freq_ok`` and from
``period_error``, so the decisions fall on the same cycles as before. The
wide compares of ``good_count``, ``relock_count`` and ``settle_count`` with
their limits are flags kept with the counts (``good_full``, ``relock_full``,
``settle_full``). ``make -f flow/ooc/link.mk ooc-ref`` on the RTL of commit
63cc00a, before and with the changes of this record:

==========  ========================  ========================
Clock       Before (seeds 1 to 3)     After (seeds 1 to 3)
==========  ========================  ========================
eth         225.6, 214.6, 223.1       219.0, 244.5, 247.5
==========  ========================  ========================

Before, every seed was limited by ``good_count`` into the enable of
``relock_count`` or ``settle_count``, 5 LUT levels. After, the enable of
``relock_count`` is at most 3 LUT levels from flops (2 from
``reference_bad``, 1 from ``relock_full``), and the limits are the gate
counter's wrap into its own and ``edge_count``'s reset (4 LUT levels,
seeds 1 and 2, logic not changed) and the frequency compare into
``reference_bad`` (seed 3, the compare that fed ``freq_ok`` before). Levels
are LUT4 and CCU2C cells between flops in the yosys netlist. The monitor
and its wrapper take 252 flip-flops, 174 LUT4 and 85 CCU2C (249, 163 and 92
before). The reference cases of ``make sim`` pass unchanged.

Register read path after the full run of commit ebc326c
========================================================

In the full run of commit ebc326c, link_r missed on seed 2 (142.15 MHz) and
passed by 0.006 ns on seed 1, both on the register read of the link side.
The path ran from the bridge's ``reg_addr`` through the offset compare and
the read multiplexer of ``link_regs`` into ``reg_rdata``, a chain of seven
LUTs with 1.65 ns of logic and 5.01 to 5.38 ns of routing. link_l has the
same logic (six LUTs in that netlist).

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source u_bus.u_link_r_bridge.reg_addr_TRELLIS_FF_Q_4.Q
   Info:      logic  0.18  6.54 Source u_link_regs_r.misaligned_LUT4_B_Z_LUT4_D_Z_LUT4_Z_28.F
   Info:      setup  0.00  6.66 Source u_link_regs_r.reg_rdata_TRELLIS_FF_Q_13.DI
   Info: 1.65 ns logic, 5.01 ns routing

ABC maps for the depth of the deepest path and then recovers area on the
paths with slack, so a wide compare can be chained far deeper than it needs
(seven LUTs in the full design, four out of context). We now split the
decode over two registered steps and take the read data in a third, so no
cone has more than six inputs. The first step registers a zero flag for each
of the three upper offset nibbles and a read select for each register from
the low nibble and ``reg_write``. The second combines them into a one-hot
select, and the third forms ``reg_rdata`` and ``reg_error`` from the select
and raises ``reg_ack``. The acknowledge now comes three link cycles after
the request instead of one. The bridge waits for it without a cycle count,
and every request still gets exactly one acknowledge. A domain reset in those
cycles drops the access, and the bridge answers it from the ready flag as
before. Reads have no side effects in this block, and a write or an
undecoded offset is still answered with error and zero data.

The read path figures below are the longest routed path into the read flops
(``reg_rdata``, ``reg_error`` and the decode registers). nextpnr prints only
the worst path of each clock, which is the framers' tag path in all six
runs, so the read path was summed from an SDF that nextpnr wrote for the
same netlist and seed (same fmax), with the maximum delays that nextpnr's
own report uses. The LUT levels of the full design were counted in the
netlist of that full run and in the netlist of ``make synth`` with this
change.

==============================  ========================  ========================
Figure                          Before (seeds 1 to 3)     After (seeds 1 to 3)
==============================  ========================  ========================
link_clk (MHz)                  221.5, **196.5**, 210.0   202.8, 212.6, 209.2
read path, routed (ns)          4.28, 4.09, 4.10          2.86, 2.49, 2.71
read path, LUT levels           4                         2
full design, LUT levels         6 (link_l), 7 (link_r)    2, 2
==============================  ========================  ========================

Before is the RTL of commit 63cc00a. Its seed 2 failed at 196.50 MHz on the
framers' tag path into the reset of ``tag_error``, not on the read path, and
the change does not touch that logic. The tag path limits link_clk in both
columns, so its spread follows the placement. The full design has not been
placed and routed with this change.

``make sim`` (31 of 31 cases), ``make sim-unit``, ``make sim-x`` and ``make
lint`` pass with the change. The cases read LINK_STATUS, ALIGN_SLIPS and
TAG_ERRORS of both sides, but none writes to blocks 3 and 4 or reads an
undecoded offset there. Those answers were checked only in a module-level
Icarus comparison outside the test suite, where the old module, fed every
request two cycles late, gave the same acknowledges, data and errors as the
new one over 200,000 cycles of random traffic, apart from the cycles around
a reset.

Framer tag rule of release 1.5.1
================================

Release 1.5.1 keeps ``ring_stale`` set from a stale slot or start-up until
data resume, which adds the flop's own value to its next-state logic.
``make -f flow/ooc/link.mk ooc-link`` on the RTL of commit 98c3b86, seeds 1
to 3 side by side, each in a build folder of its own:

==============================  ========================  ========================
Figure                          RTL of 63cc00a            RTL of 98c3b86
==============================  ========================  ========================
link_clk (MHz)                  202.8, 212.6, 209.2       213.5, 212.8, 237.0
ring path, routed (ns)          2.40, 2.40, 2.54          2.33, 2.58, 2.50
==============================  ========================  ========================

The left column is the previous ``ooc-link`` run of this record, on RTL
that has changed in more than the tag rule since (the ring's tag copies for
each framer among them). The critical path of every seed still starts at a tag copy and
runs through the tag compare of a framer. Seed 1 uses 1,238 flip-flops and
838 TRELLIS_COMB cells.

.. code-block:: text

   Info: Max frequency for clock              '$glbnet$link_clk': 213.54 MHz (PASS at 200.00 MHz)
   Info: Max frequency for clock              '$glbnet$link_clk': 212.81 MHz (PASS at 200.00 MHz)
   Info: Max frequency for clock              '$glbnet$link_clk': 237.02 MHz (PASS at 200.00 MHz)

PLLs in nextpnr
===============

nextpnr derives every PLL output constraint from the CLKI net and
``FEEDBK_PATH``, and handles the CLKOS and CLKOS3 feedback correctly. It does
not carry a constraint through the holdover LUT, so without
``FREQUENCY NET "u_clocking.pll_ref_mux" 10 MHz`` PLL A, B and C were timed at
its 12 MHz default. It also ignored ``LOCATE COMP`` on the PLL cells and
placed PLL A in the lower right corner, which is why the PLLs carry ``BEL``
attributes. The checker was run on the log of that first attempt and failed
on both points.

Not covered
===========

The out-of-context clocks come from pins or from a PLL of their own, so the
clock skew between dsp and link, and between each epoch and its sampling
clock, is not in these figures. Those bounds must be read from the routed top
level. The ring figure above is only the data path. nextpnr reported no hold
analysis in these logs. The PLL phases and the divider alignment were checked
in simulation with the testbench's behavioural primitive models only.

Stale tag kept as a flop
========================

Run 10 of the full design (``runs/pnr-history/10-pipelined-at-cause/``)
reached 151.1 MHz on link_r on seed 2, on the framers' stale-tag compare,
which subtracted 3 from the expected tag in front of an 8-bit compare. The
framer now keeps ``expected_tag - 3`` as a flop of its own, set with the
expected tag. ``make -f flow/ooc/link.mk ooc-link`` on the RTL of commit
4be293d, seeds 1 to 3 side by side:

==========  ========================  ========================
Clock       Before (seeds 1 to 3)     After (seeds 1 to 3)
==========  ========================  ========================
link_clk    202.8, 212.6, 209.2       236.2, 215.2, 225.9
==========  ========================  ========================

The limit is now the in-order tag compare into ``tag_error`` or
``tag_misaligned`` (1.29 to 1.40 ns of logic, 2.83 to 3.35 ns of routing).
The routed dsp-to-link path of the ring was 2.33, 2.28 and 2.48 ns.
