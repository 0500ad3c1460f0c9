=======================
SRAM I/O timing budget
=======================

The SRAM runs from sram (120 MHz, ``T`` = 8.333 ns). Address and control
leave from ODDRX1F cells used as output registers (D0 = D1), write data from
fabric flops on sram (an I/O logic block has one clock, and the DQ blocks hold
the IDDRX1F on sram_rd), and the SRAM clock is an ODDRX1F with D0 = 0 and D1 = 1, so the part sees a clock
inverted to sram and every signal we launch on a rising edge of sram arrives
about half a cycle before the SRAM samples it. Read data are captured by
IDDRX1F cells on sram_rd, another output of PLL A at the same frequency, and
the rising-edge sample appears on Q0 at the following rising edge of sram_rd
and is taken into an sram register at the next rising edge of sram. This document derives the sram_rd phase and the margins of
every path at the pins.

Figures
=======

FPGA delays are read from the Project Trellis timing database for speed
grade 8 (cells ``IOLOGIC`` and ``PIO``, LVCMOS33). Where the database gives a
spread we take its smallest and largest values. Board and SRAM figures are
assumptions until the board and the part are chosen. The SRAM figures are
those of a typical 36 Mbit NoBL pipelined part of about 200 MHz grade.

==============================================  ==============  ===========
Figure                                          Value (ns)      Source
==============================================  ==============  ===========
ODDRX1F clock to output                         0.739 to 0.743  database
LVCMOS33 output buffer                          1.819 to 2.193  database
LVCMOS33 tristate buffer (PADDT to pad)         2.113 to 2.542  database
LVCMOS33 input buffer                           0.921 to 0.970  database
IDDRX1F setup, hold at its data input           0.305, 0.197    database
IDDRX1F clock to Q0                             0.281           database
Skew between sram and sram_rd at the I/O cells  ±0.3            assumed
Board trace, every SRAM signal and the clock    0.3 to 0.5      assumed
SRAM clock to output ``tCO``, maximum           3.0             assumed
SRAM output hold after clock ``tDOH``           1.3             assumed
SRAM clock to high impedance ``tCHZ``           3.0             assumed
SRAM input setup, hold                          1.4, 0.4        assumed
Fabric flop to the tristate control of a pin    0.4 to 1.6      assumed
==============================================  ==============  ===========

An output register and its buffer together take 2.558 to 2.936 ns from the
sram edge to the pad.

Address, control and write data
===============================

Take a rising edge of sram at time 0. The address it launches reaches the
SRAM between 2.858 and 3.436 ns, and the SRAM clock edge that samples it
arrives at ``T/2`` plus the same kind of output path, between 7.025 and
7.603 ns. Write data leave two cycles later from fabric flops, so their path
to the pad is the fabric figure plus the output buffer and the trace, 2.5 to
4.3 ns.

=================================================  ==========
Check                                              Slack (ns)
=================================================  ==========
Address SRAM setup (7.025 − 3.436 − 1.4)           2.19
Address SRAM hold (2.858 + T − 7.603 − 0.4)        3.19
Write data SRAM setup (7.025 − 4.293 − 1.4)        1.33
Write data SRAM hold (2.519 + T − 7.603 − 0.4)     2.85
=================================================  ==========

The output enable comes from a fabric register too. For the first word of a write after a read
or an idle cycle the pad turns on by 1.6 + 2.542 + 0.5 = 4.64 ns, which
leaves 0.98 ns before the setup point at 7.025 − 1.4 ns. This is the
tightest output path and must be confirmed once the placement of the DQ
registers is fixed.

Bus turnaround
==============

A NoBL part needs no idle cycle between a read and a write. For a read at
SRAM edge ``a`` and a write at ``a+1``, the SRAM releases DQ by
``a + 2T + tCHZ`` = 19.67 ns, and our earliest drive reaches the SRAM at
20.21 ns (longest clock path, shortest enable path). The gap of 0.54 ns
rests on the assumed ``tCHZ``.

Read capture and the sram_rd phase
==================================

A read address launched at time 0 is sampled by the SRAM at its edge ``n``
(about 7.3 ns). The data are driven ``tCO`` after edge ``n+1`` and held
until ``tDOH`` after edge ``n+2``. At the IDDRX1F input they are valid

* from 1.5 T + 2.936 + 0.5 + 3.0 + 0.5 + 0.970 = 20.41 ns,
* until 2.5 T + 2.558 + 0.3 + 1.3 + 0.3 + 0.921 = 26.21 ns,

so the eye is 5.81 ns wide. With the IDDRX1F setup and hold and the clock
skew removed, the capture edge must lie between 21.01 and 25.72 ns, which is
4.34 to 9.05 ns after the third sram edge (16.67 ns), or 188° to 391° of
sram_rd.

The captured word then has to reach an sram register by the next sram edge,
which leaves ``(360° − φ) · T / 360°`` for the Q0 output, the route into the
fabric, the register setup and the skew. We keep that at 2.4 ns and place
the capture below 270°, so no extra edge is needed.

==========  ===================  ==================  ===============
Phase       Setup margin (ns)    Hold margin (ns)    Transfer (ns)
==========  ===================  ==================  ===============
240°        1.21                 3.49                2.78
255°        1.56                 3.15                2.43
270°        1.91                 2.80                2.08
285°        2.25                 2.45                1.74
==========  ===================  ==================  ===============

We choose 255°, which is 5.903 ns after the sram edge. In PLL A, whose VCO
runs at 720 MHz, a coarse phase step is one VCO cycle (1.389 ns, 60° of
sram_rd) and a fine step is an eighth of that (7.5°). 255° is four coarse
and two fine steps, so CLKOS2 takes ``CLKOS2_DIV = 6``,
``CLKOS2_CPHASE = 9`` (zero phase at ``DIV − 1 = 5``) and
``CLKOS2_FPHASE = 2``.

With this phase a read word is in the sram register four cycles after its
address left the controller's command register: the output register at
+1, the SRAM edges at +1.5 and +2.5, the capture at +3 (255°) and the sram
register at +4. ``sram_controller`` holds this count as ``READ_DELAY``. A
phase past 270° would need one more cycle there and a register on the
falling edge of sram_rd between the IDDRX1F and sram, so that the transfer
keeps half a cycle.

The IDDRX1F to sram transfer is an on-chip path, and nextpnr reports it with
the rest of the design once the I/O cells are placed on their pins.
