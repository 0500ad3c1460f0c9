=========
Floorplan
=========

The LFE5U-85F has 127 columns by 96 rows of tiles, numbered from 0 to 126
and from 0 to 95 in the Trellis tile grid. Logic tiles fill the core from
column 2 to 124 and row 2 to 93, the four PLLs sit in the corners (A upper
left, B lower left, C lower right, D upper right), and the 156 MULT18X18D
sites lie in three rows at y 10, 34 and 58, 52 sites each in pairs from
column 4 to 119.

The pins fix the edges that each core faces ("Pins and banks"). The SRAM
and the RGMII pins lie along the top edge (banks 0 and 1), links 0 and 1
on the left edge (bank 6, rows 47 to 74) with ions 0 to 3, links 2 and 3 on
the right edge (bank 3) with ions 4 to 7, the reference at the upper left
beside PLL A (bank 7), and the triggers, markers, EEPROM, PHY control and
lights on the bottom edge at the right (bank 4).

Most of the design is placed freely by nextpnr. The place-and-route flow
adds three kinds of region and one fixed LUT in a pre-place hook
(``flow/regions.py``), which fails when a cell it constrains is not found or
a count is wrong.

Synchronizers of PLL outputs
============================

The flops that sample a PLL output as data sit in the 4 by 4 logic tiles
beside that PLL, so the output reaches them over a short local route:

============  ====================  ====================================================
Region        Tiles (x, y)          Flops
============  ====================  ====================================================
PLL A corner  2 to 5, 2 to 5        dsp epoch synchronizer
PLL B corner  2 to 5, 90 to 93      link_l epoch synchronizer, link_l divcheck sample
PLL C corner  121 to 124, 90 to 93  link_r epoch synchronizer, link_r divcheck sample
============  ====================  ====================================================

Without them the PLL output crossed the die on general routing and the
clock-skew rows of the clock plan failed on every seed (run 10 in
``runs/pnr-history/``). Inside the two link corners the first flop of the
divcheck and of the epoch synchronizer are fixed side by side in row 93
(tiles X2 and X3 beside PLL B, X122 and X123 beside PLL C), the tiles next
to the PLL, and the second flops stay free inside the region. The two flops
of a pair cannot share a tile, because nextpnr allows one reset net per
logic tile and they have their own resets. The first flop of the dsp epoch
synchronizer is fixed at ``X2/Y4`` beside PLL A. These three epoch flops sit
on the epoch nets whose routes the flow binds with the PLL feedbacks
("Clock and reset plan", section "Holdover switch").

Multipliers of each ion
=======================

Each ion uses 13 multipliers: three in each of its two tone engines (the
envelope and the two correction products), four in the mixer and three in
the conditioning. Left free, the placer put some of them up to 95 columns
from both of their registers, and dsp missed on one to three seeds of
runs 9, 11 and 12. Each ion's 13 now take a stretch of exactly 13 sites of the
middle rows, the ions of the left links on the left:

====  ==========  ==================
Row   Columns     Ion
====  ==========  ==================
34    4 to 31     0
34    32 to 59    1
34    62 to 91    4
34    92 to 119   5
58    4 to 31     2
58    32 to 59    3
58    62 to 91    6
58    92 to 119   7
====  ==========  ==================

The registers and logic of each ion gather around its stretch. The top row
stays free, because ions there pushed the SRAM prefetcher away from the
SRAM pins (run 13), and the prefetcher registers the returned words once
before it decodes them, so that it may sit some rows below the pins.

SRAM core
=========

The SRAM core (the prefetcher and arbiter, the controller, the gate tables
and the command stage) exchanges everything with the sixteen caches through
registers at both ends ("Design specification", section "SRAM and
prefetch"). Left free, the placer pulled the prefetcher's end of those
registers towards the caches and spread its per-tone logic from row 18 to
row 71, and sram missed inside the prefetcher on two seeds of run 28. The
core's logic, flops and distributed RAM are kept to the tiles x 30 to 96,
y 2 to 24, under the SRAM pins (columns 11 to 105 of the top edge). Its
block RAMs and the caches stay free, so each cache's landing and return
registers sit beside its block RAM and the wire between the two ends has a
cycle of its own.

Holdover switch
===============

The holdover LUT (``u_plls.u_holdover_switch``) is fixed at
``X2/Y11/SLICEA.K0``, the first logic tile in the row of the reference pin
(C5, ``X0/Y11/PIOA``). Its input from the reference buffer then stays in
that row, and its output reaches CLKI of PLL A seven rows up over three
wires. The routes to PLL B and C are long whatever the site. From this one
the route to PLL B runs down the left edge, and the one to PLL C runs east
on six-tile wires along row 11 and down the right edge, so both stay clear
of the dsp core around the middle multiplier rows. The first flop of the
monitor's reference synchronizer, the other sink of the reference net, is
fixed in the next tile (``X3/Y11/SLICEA.FF0``). The sites and the routes of
the LUT's two nets and of the three epoch nets are the same on every run
("Clock and reset plan", section "Holdover switch").

Result
======

The placement of the committed seed in run 27, the release 1.3 run's place and
route, is drawn in ``runs/pnr/seed-1/placement.png``, one block per tile and
a colour per top-level instance (the legend is in that seed's summary). The
dsp core fills most of the die around the multiplier rows, the SRAM
subsystem lies in patches along the top, above the upper multiplier row and
across the lower third, the host port takes the right half of the middle
rows, and the two link sides sit in the middle rows at the edges beside
their banks, link_l at the left beside bank 6 and link_r at the right
beside bank 3. Only the regions above are fixed, so another seed or netlist
places the rest differently. The pictures of runs 22, 19,
18 and 15 are kept in ``runs/pnr-history/22-release-1.2/``, ``runs/pnr-history/19-release-1.1/``,
``runs/pnr-history/18-release-1.0/`` and
``runs/pnr-history/15-sram-return-register/``.
