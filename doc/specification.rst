=====================================
Gate controller design specification
=====================================

The controller plays Mølmer-Sørensen gates on eight ions from one LFE5U-85F
(grade 8, CABGA756). Sixteen tone engines, a red and a blue sideband for each
ion, evaluate a cubic amplitude spline and a 48-bit phase accumulator at
30 MS/s. Each ion's two tones are mixed, summed and corrected into one 16-bit
complex stream, and four LVDS links carry two ions each to the DAC boards.
Spline segments are read from one 1M×36 pipelined synchronous SRAM. A host
reaches every register over gigabit Ethernet, and for bring-up over the
FPGA's JTAG port.

Tone ``t`` (0 to 15) belongs to ion ``t / 2``. Even tones are the red
sideband, odd tones the blue sideband. Link ``k`` (0 to 3) carries ions
``2k`` and ``2k+1``.

Clocks
======

Everything that touches a sample is derived from the customer's 10 MHz
reference. Ethernet and control run from the local 25 MHz oscillator, which
also watches the reference. No VCO frequency between 400 and 800 MHz is a
multiple of both 90 and 300 MHz, so the datapath and the link serializers come
from different PLLs and all four PLLs are used.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ref
     - 10 MHz
     - LVDS25 input, bank 7, pin C5/D5 (ULC_GPLL0T/C)
     - reference of PLL A, B and C, through the holdover switch
   * - xo
     - 25 MHz
     - LVCMOS33 input, bank 1, pin B29 (URC_GPLL1T)
     - reference of PLL D
   * - dsp
     - 90 MHz
     - PLL A CLKOP
     - datapath, three cycles per sample
   * - sram
     - 120 MHz
     - PLL A CLKOS
     - SRAM controller, prefetcher, tables
   * - sram_rd
     - 120 MHz, phase from the SRAM timing budget
     - PLL A CLKOS2
     - SRAM read-data capture
   * - epoch_a
     - 10 MHz
     - PLL A CLKOS3, also the PLL A feedback
     - sample phase of dsp
   * - eclk_l, eclk_r
     - 300 MHz
     - PLL B (lower left) and PLL C (lower right) CLKOP, through ECLKSYNCB
     - edge clocks of banks 6 and 3
   * - link_l, link_r
     - 150 MHz
     - CLKDIVF (divide by 2) of each edge clock
     - link framers, ODDRX2F system clock
   * - epoch_b, epoch_c
     - 10 MHz
     - PLL B and C CLKOS, also their feedback
     - sample phase of link_l and link_r
   * - divcheck_l, divcheck_r
     - 150 MHz
     - PLL B and C CLKOS2
     - checks the CLKDIVF phase after lock
   * - eth
     - 125 MHz
     - PLL D CLKOP
     - MAC transmit side, protocol engine, reference monitor
   * - eth_txc
     - 125 MHz at 90°
     - PLL D CLKOS
     - RGMII transmit clock
   * - rgmii_rx
     - 125 MHz
     - RXC pin, bank 1 (PCLKT1_0)
     - MAC receive side
   * - ctl
     - 50 MHz
     - PLL D CLKOS2
     - register bus, reset sequencer
   * - holdover
     - 10 MHz
     - PLL D CLKOS3
     - substitute reference while the customer's is lost

PLL settings
------------

PLL A, B and C close their feedback through their 10 MHz epoch output with a
feedback divider of 1. The epoch output is then phase-locked to the reference
at the PLL input, and every other output of the PLL has a fixed phase to the
epoch because the output dividers are reset together. With the usual CLKOP
feedback the epoch divider could settle in any of 30 positions (9 for PLL A)
after each lock, which would move the sample grid of each domain by multiples
of 3.33 ns (11.1 ns) between power cycles.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - VCO
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - CLKOP
     - CLKOS
     - CLKOS2
     - CLKOS3
   * - A
     - ref (switched)
     - 720 MHz
     - 1
     - 1
     - CLKOS3
     - 90 MHz (÷8)
     - 120 MHz (÷6)
     - 120 MHz (÷6, shifted)
     - 10 MHz (÷72)
   * - B, C
     - ref (switched)
     - 600 MHz
     - 1
     - 1
     - CLKOS
     - 300 MHz (÷2)
     - 10 MHz (÷60)
     - 150 MHz (÷4)
     - unused
   * - D
     - xo
     - 500 MHz
     - 1
     - 5
     - CLKOP
     - 125 MHz (÷4)
     - 125 MHz (÷4, 90°)
     - 50 MHz (÷10)
     - 10 MHz (÷50)

Sample timing
=============

A sample lasts three dsp cycles and five link cycles, and one reference period
holds exactly three samples. Sample boundaries are fixed to the rising edge of
the reference: a reference edge is always the start of a sample whose free
running sample index is a multiple of three.

Each reference domain (dsp, link_l, link_r) finds sample 0 once after its PLL
locks by sampling its own epoch clock, then free-runs a cycle counter (0 to 2
in dsp, 0 to 4 in the link domains) and a sample index modulo 3. Every epoch
period it compares the sampled epoch edge with its counters. A mismatch sets
that domain's misalignment flag, which is treated as a reference loss. The
epoch edge is placed half a period of the sampling clock away from its edges
by the PLL phase settings, which gives 5.5 ns of margin on either side in dsp
and 3.3 ns in the link domains before routing skew.

The CLKDIVF divider can start on either edge of its edge clock, so link_l can
come up in one of two phases to the 300 MHz clock and to the reference. After
each lock the link domain samples divcheck with link_l. If the sampled value
is not the expected one it pulses ALIGNWD, which slips the divider by one edge
clock cycle, and samples again after the divider settles. Only then does the
phase finder look for sample 0.

dsp-to-link ring
----------------

Each link side has a ring of three slots, indexed by the sample index modulo
3. dsp writes slot ``p`` in the last cycle of its sample ``p``. The link side
reads slot ``p`` during its own sample ``p+1`` (cycle 2 of 5), which is the
same interval of time because both grids are fixed to the reference. The slot
has then been steady for at least 20 ns and needs no synchronizer. Every slot
carries an 8-bit tag from a free-running sample count that no trigger resets.
The framer expects the tag one higher than the previous sample's. On any other
tag it sends zero words (data zero, lost flag set) and sets its misalignment
flag, and it resumes when two consecutive tags are in order, or three after a
stale slot or start-up ("Clock and reset plan", section "Sample ring").

Datapath arithmetic
===================

This section is the bit-exact definition that the model and the RTL share.
``>>>`` is an arithmetic shift right (floor division by a power of two),
``sat(x, n)`` clamps ``x`` to the range of an ``n``-bit two's complement
number, and every sum is taken modulo the width of its register.

Per sample
----------

For each sample ``n`` the order of operations is:

1. Apply the frame start (``n = 0``): every tone's phase is loaded from its
   start phase and the frame time is set to 0. ftw, Δ and r keep their
   values.
2. Apply an update whose commit time is ``n`` (ftw values, Δ and drift rate).
3. Form every tone's amplitude from ``Y(n)`` and its sin/cos from ``θ(n)``,
   and mix and condition them into the outputs of sample ``n``.
4. Advance ``φ(n+1) = φ(n) + ftw + s · (Δ >>> 16)`` for every tone,
   ``Δ(n+1) = Δ(n) + r`` and the spline accumulators.

Phase and drift
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - ``φ``, phase accumulator
     - 48
     - unsigned turns, ``2^48`` = one turn
   * - ``ftw``, tuning word
     - 48
     - unsigned, frequency ``ftw · 30 MHz / 2^48``
   * - start phase register
     - 32
     - ``φ(0) = start_phase << 16``
   * - ``A``, ``B``, phase step registers of a tone
     - 32
     - unsigned, ``2^32`` = one turn, as the start phase
   * - ``O(n)``, offset of a tone in sample ``n``
     - 32
     - ``A``, ``B`` or 0 (section "Phase step")
   * - ``θ``, angle of a tone
     - 48
     - ``θ(n) = (φ(n) + (O(n) << 16)) mod 2^48``
   * - ``s``, drift sign of a tone
     - 2
     - ``0`` none, ``1`` plus, ``3`` minus (``2`` acts as none)
   * - ``Δ``, drift accumulator
     - 64
     - signed, 16 bits below the ftw LSB
   * - ``Δ0``, drift offset of an update
     - 48
     - signed ftw units, loads ``Δ = Δ0 << 16``
   * - ``r``, drift rate
     - 32
     - signed, units of ``2^-16`` ftw LSB per sample

Δ is accumulated rather than formed as ``r · (n − n0)``, so it has no wrap
point except its own 64-bit range. The sum ``s · (Δ >>> 16)`` is taken modulo
``2^48``. The frame unit computes ``Δ`` once and broadcasts ``Δ >>> 16`` to
every tone engine.

Sin and cos
-----------

Sin and cos are taken at the angle ``θ``, which is the phase accumulator
moved by the tone's offset. ``φ`` itself never takes the offset. The top 20
bits of ``θ`` give a quadrant ``q = θ[47:46]``, a table address
``a = θ[45:36]`` and a residual ``f = θ[35:28]``. One quarter-wave table ``S``
and one slope table ``D`` of 1024 entries each are sampled at the middle of
each step::

   K      = 131071
   α(a)   = (a + 0.5) · (π/2) / 1024
   S[a]   = round(K · sin α(a))                 17 bits unsigned
   D[a]   = round(K · sin α(a) · 2π / 8)         17 bits unsigned

The first-order correction uses the signed residual ``f − 128``::

   corr_s = ((f − 128) · D[1023 − a] + 2^16) >>> 17
   corr_c = ((f − 128) · D[a]        + 2^16) >>> 17
   su     = S[a] + corr_s
   cu     = S[1023 − a] − corr_c

``su`` and ``cu`` stay within 0 to 131071 for every input, so no clamp is
needed (the model's unit test checks all 2^18 combinations). The quadrant then
gives the 18-bit signed outputs:

=====  ==========  ==========
``q``  sin         cos
=====  ==========  ==========
0      ``su``      ``cu``
1      ``cu``      ``−su``
2      ``−su``     ``−cu``
3      ``−cu``     ``su``
=====  ==========  ==========

The tables are written by the model's table generator into
``rtl/tables/sin_quarter.mem`` and ``rtl/tables/sin_slope.mem`` (1024 lines of
5 hex digits each), so the RTL and the model use the same numbers.

Spline evaluator
----------------

Each tone keeps four 48-bit signed accumulators ``Y``, ``D1``, ``D2`` and
``D3``. The amplitude of a sample is the top 18 bits of ``Y``::

   A(n) = Y(n) >>> 30                          18 bits signed

so one amplitude LSB is ``2^30`` in ``Y``. The 16-bit output LSB is four
amplitude LSBs, because one full-scale tone maps ``A = 2^17`` to ``2^15`` at
the output. Loading a segment sets::

   Y  = y0 << 27     (y0, 21 bits signed)
   D1 = d1 << 12     (d1, 36 bits signed)
   D2 = d2 << 9      (d2, 36 bits signed)
   D3 = d3 << 5      (d3, 36 bits signed)

and after each sample of the segment the accumulators advance with their old
values::

   Y  += D1
   D1 += D2
   D2 += D3

In the RTL one adder does the three sums in the three cycles of a sample, in
the order above, so each sum reads a value that has not yet changed.

The envelope ``E`` is an 18-bit unsigned factor with unity at ``2^17``, common
to all tones. The engine's amplitude output is::

   A_env(n) = (A(n) · E(n)) >>> 17

A tone that is holding (no segment, waiting, idle, after its segments have
ended, or after an underrun) has ``A = 0`` and ``O = 0``.

Envelope ramp
-------------

A reference loss, a host abort, an sram reset during play and a cache
underrun start the envelope ramp. Its step ``k`` counts from 0 at the first
sample after the cause is seen in dsp, and::

   E(k) = ((16 − k) · 2^17) >>> 4    for 0 ≤ k ≤ 16, and 0 after

so the outputs reach zero 16 samples (533 ns) after the ramp starts. Without a
ramp ``E = 2^17``. A ramp ends only at the next accepted start trigger, which
needs the controller armed and, after a loss, a REARM.

A loss marks the frame lost from step 0 of its ramp. An underrun is seen at
the sample in which a tone finds its cache empty. That tone holds zero from
this sample to the end of the frame, and step 0 of the ramp is the sample
after it.

When the ramp reaches zero (step 16) with a gate playing or waiting, the
sequencer ends the gate and the sequence. From that sample on the
gate-active flag and ``marker[1]`` are low, the controller no longer reports
playing and no further entry starts, so a new frame needs an arm (and a
re-arm after a loss). For example, a ramp with step 0 in sample 301 of a
1200-sample gate is at zero in sample 317, which is also the first sample
without the gate-active flag.

The later gates of the sequence, and with the repeat bit the next pass, may
already be in the caches and the descriptor FIFO at that point. The
sequencer therefore flushes both from the dsp side as it ends the sequence,
which leaves the prefetcher idle and unarmed with the repeat bit clear. A
start trigger after a sequence ended by the ramp is refused until the host
arms again, also with repeat. A sequence that reaches the end of its last
entry before the ramp is at zero ends normally and keeps a repeat pass.

Mixer and combiner
------------------

For ion ``i`` with red tone ``r = 2i`` and blue tone ``b = 2i+1``::

   I_sum = A_env,r · cos θ_r + A_env,b · cos θ_b
   Q_sum = A_env,r · sin θ_r + A_env,b · sin θ_b
   I_m   = sat((I_sum + 2^16) >>> 17, 18)
   Q_m   = sat((Q_sum + 2^16) >>> 17, 18)

One full-scale tone gives ``|I_m| ≤ 131071``. Two tones whose amplitudes add
past full scale saturate here.

Output conditioning
-------------------

Gains and skew are 18-bit signed with unity at ``2^16``. Offsets are 16-bit
signed output LSBs::

   I_out = sat(((g_I · I_m + 2^17) >>> 18) + o_I, 16)
   Q_out = sat(((g_Q · Q_m + k · I_m + 2^17) >>> 18) + o_Q, 16)

Reset values are ``g_I = g_Q = 2^16``, ``k = 0``, ``o_I = o_Q = 0``. A register
write takes effect from a sample boundary. Whether a write lands on one sample
or the next is free.

Precision targets
-----------------

Two targets are fixed for the model's output and are never eased:

* Every spur is at least 90 dB below a single full-scale tone in the 16-bit
  output, at any ftw.
* The amplitude differs from a double-precision evaluation of the intended
  spline by at most 2 output LSBs peak, for every segment duration from 32 to
  1424 samples.

A spur is measured on the complex output ``I + jQ`` of one ion with one tone
at ``A = 131071``, the other tone at zero, unity gain and no offsets or skew.
The record is 65,536 samples with a 7-term Blackman-Harris window. The spur is
the largest bin outside ±12 bins of the tone, DC and images included, in dB
below the tone's bin. The sweep takes the listed tones that stress rounding
(fractions of the sample rate, Nyquist, powers of two, words with long runs of
ones) and random tones, each with a random start phase.

The amplitude error is ``|A − A_ideal| / 4`` in output LSBs, taken at every
sample of every measured segment, where ``A`` is the 18-bit amplitude and
``A_ideal`` the cubic evaluated in double precision. Every duration from 32
to 1424 is measured with full-range Chebyshev cubics, ramps and random cubics,
each also with its coefficients nudged so that all four words round the same
way.

An offset only moves the angle at which the same tables are read, so both
targets hold for segments of every flag code. The figures of the latest full
run are in the model's run record (``runs/model/figures.md``): 1.946 LSB
worst amplitude error and −93.3 dB worst spur, and also −93.3 dB for tones
played with offsets.

Segments
========

A segment is one SRAM burst of four 36-bit words at a segment address
(18 bits, SRAM word address ``segment << 2``).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 35:32
     - flags
   * - 0
     - 31:21
     - duration in samples, 11 bits
   * - 0
     - 20:0
     - ``y0``, 21 bits signed
   * - 1
     - 35:0
     - ``d1``, 36 bits signed
   * - 2
     - 35:0
     - ``d2``, 36 bits signed
   * - 3
     - 35:0
     - ``d3``, 36 bits signed

Flags codes 0, 1 and 2 are spline segments. Code 0 plays at the frame phase,
and codes 1 and 2 play with the tone's phase step A or B (section "Phase
step"). Any other code plays the segment at zero amplitude for its duration
and sets the segment error flag. A
duration below 32 plays as 32 and sets the segment error flag. Durations from
32 to 1424 are within the precision target. Longer ones (to 2047) play as
written and set the segment error flag.

Encoding
--------

The host (and the model's encoder) turns a cubic ``A(n) = c0 + c1·n + c2·n² +
c3·n³`` in amplitude LSBs into forward differences and rounds each to its
word::

   y0 = round((c0 + 0.5) · 2^3)
   d1 = round((c1 + c2 + c3) · 2^18)
   d2 = round((2·c2 + 6·c3) · 2^21)
   d3 = round(6·c3 · 2^25)

The half LSB added to ``c0`` makes the floor in ``A = Y >>> 30`` a rounding.
The accumulated error can reach 8 amplitude LSBs, and ``Y`` wraps past
``2^47``, so a cubic must stay within ``±(2^17 − 9)`` LSBs over its segment.
The model's case loader rejects a segment whose encoded spline misses its
cubic by more than 2 output LSBs.
The alignments follow from the largest cubic that stays within full scale
(``±2^17``) over the shortest segment of 32 samples. Its third difference is
at most ``192 · 2^17 / 32^3 = 768`` LSBs, its second about ``12,288`` and its
first about ``73,728``, which fit the 36-bit words at ``2^-25``, ``2^-21`` and
``2^-18`` LSB per word LSB.

Maximum segment duration
------------------------

Rounding each word leaves an error that the accumulation multiplies. After
``m`` steps the error in ``A`` is at most::

   0.5 + 2^-4 + m · 2^-19 + C(m,2) · 2^-22 + C(m,3) · 2^-26   LSBs of A

(the rounding in ``A`` itself, ``y0``, ``d1``, ``d2`` and ``d3``). The target
allows 2 output LSBs, which is 8 LSBs of ``A``. The bound stays at or below 8
up to ``m = 1426`` (7.99 at the last sample of a 1427-sample segment), and
the largest duration within the target is set at 1424 samples. The ``d3`` term
alone is 7.1 of it.

Gates and sequences
===================

Gate directory
--------------

The directory holds 256 gates. A gate has a duration in samples (24 bits,
at least 1) and, for each tone, the first segment address (18 bits) and a
segment count (14 bits). The host writes a gate into a staging entry and
copies it to the directory with a commit write that names the gate. The copy
is atomic with respect to the prefetcher, which never latches a half-written
entry. Segment ``j`` of a tone is at the first address plus ``j``, modulo
2^18.

A gate that carries segments (any tone with a nonzero count) must last at
least 32 samples, the shortest segment. Shorter gates with segments are not
supported, because their tones would load segments faster than a cache can
hand them to dsp (one segment per four dsp cycles) and faster than the fetch
budget below allows. The commit of such a gate is refused: the directory
entry keeps its old contents, and DIR_STATUS shows the gate with its refused
bit. Gates without segments may be as short as one sample.

Sequence list
-------------

The sequence list holds 1024 entries of 32 bits:

=========  =====================================================
Bits       Field
=========  =====================================================
7:0        gate number
8          wait for a trigger before the gate starts
10:9       trigger input to wait for
11         last entry of the sequence
31:12      zero
=========  =====================================================

The start trigger starts entry 0, whose wait bit is ignored. A list without
a last bit runs from entry 1023 on to entry 0 as one endless pass.

Prefetching and play
--------------------

The prefetcher on sram is the only reader of the directory and the sequence
list. It reads the sequence entries and their gate durations as a pipeline,
one entry per sram cycle, and passes one descriptor per gate to dsp through
the descriptor FIFO, which holds 512 descriptors in block RAM. A gate without
segments is passed on as soon as its duration is read, so runs of one-sample
gates play back to back. A gate with segments stops the pipeline: its
sixteen tone entries are latched, its descriptor is passed on and its
segments are fetched before the walk goes on with the next entry. Once the
walk holds the tables it reads at least 16 entries. It then pauses while a
host read or command waits for the tables and gives them up once its
pipeline is empty, and after each host read or command the walk has the
next turn. A stream of host table writes (a directory commit takes about 20
sram cycles) therefore leaves the walk at least 16 entries in every 50 sram
cycles or so, against the one entry in four that one-sample gates need. A host write to an entry that is already
latched changes the first pass latched after it ("Controller interface",
"Where requests meet").

The walk goes on past a gate with segments once all its segments are
fetched, which is at the latest when no tone has more than 16 segments
left to play (a cache's depth), and from there it runs up to 512 gates
ahead of play. The next gate with segments is therefore latched, and its
first segments fetched, while the gates before it play. A run of short
gates without segments ahead of it leaves that fetch one sample per gate,
up to 511.

.. list-table::
   :header-rows: 1

   * - Descriptor field
     - Width
   * - gate duration
     - 24
   * - wait, trigger select
     - 1, 2
   * - last entry
     - 1
   * - per-tone segment count
     - 16 × 14

Within a gate, tone ``t`` plays its segments back to back from the gate's
first sample. Segment ``j`` starts at ``c_j``, the sum of the (clamped)
durations of segments 0 to ``j−1``. It is fetched and played only if ``j`` is
below the tone's count and ``c_j`` is below the gate duration. A segment that
runs past the gate end is cut there and sets the tone's cut flag. A tone whose
segments end early holds zero amplitude until the gate ends. The prefetcher
applies the same rule, reading each segment's duration as the burst arrives,
so the cache never holds a segment that dsp will not play.

The next entry starts on the sample after the gate ends. An entry with the
wait bit holds every tone at zero amplitude from there. The frame time and
every phase accumulator keep running through the wait. A rising edge of the
selected trigger seen in sample ``m`` of the wait starts the gate at sample
``m + L_wait``. Edges before the wait began are ignored.

After the last entry the controller is idle and unarmed, unless the repeat
bit of the arm register is set. With repeat, the prefetcher goes on from entry
0 as soon as it has latched the last entry, the controller becomes armed again
as soon as the caches are ready, and the next start trigger begins a new
frame. The repeat continues until the host writes ARM with bit 0 clear or the
ramp ends a sequence.

Arming and the start trigger
----------------------------

An arm write (ARM with bit 0 set) flushes every cache and the descriptor FIFO
and restarts the prefetcher at entry 0. The prefetcher arms the pass on sram
once the first gate of the pass that has segments is latched and every tone
is ready for it. A tone is ready when its fetch for the gate is done, no
burst of it is in flight and it holds no credit, so that every burst has
landed in its cache and been counted there, or when its returned run flag
is set and its arbiter's fill is 16 (section "SRAM and prefetch"). The gates
without segments before it are in the descriptor FIFO by then. A pass
without a gate with segments is armed once its last gate is latched, and a
pass whose gates without segments fill the descriptor FIFO before one with
segments is reached is armed then. So a pass that begins with a short gate
without segments does not start before the caches of the gate after it are
filled.

Whether a start trigger is accepted is decided on dsp. The gate sequencer
registers ``start_ready`` in every dsp cycle from three conditions:

* the pass is armed on sram (``armed``, through two synchronizer flops),
* the first descriptor is shown at the descriptor FIFO's reader,
* every tone that the first gate plays shows a segment at its cache's reader
  (``seg_valid``). A tone plays in the gate when its segment count is nonzero
  and the gate's duration is nonzero.

DSP_STATUS bit 0 and STATUS bit 8 (armed) show ``start_ready``, and the phase
step rule reads the same flag. A start trigger (trigger input 0) is accepted
only while ``start_ready`` is set, no frame plays, the frame is not lost and
sram is out of reset. A start trigger whose rising edge is seen in dsp sample
``m`` makes sample ``m + L_start`` the first sample of the frame (frame time
0). It is accepted when ``start_ready`` is set in cycle 0 of sample ``m + 1``,
where the sequencer plans that sample. A start trigger that is not accepted
is counted in the refused-trigger counter and changes nothing else.

The time from arming to the first start trigger that can be accepted follows
from two paths. We count from sram edge ``w``, at which word 3 of the last
burst of the pass is written into its cache:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - the burst's credit released, the tone counted as ready
     - ``w + 2`` and ``w + 3`` (sram)
   * - the pass counted ready, ``armed`` set
     - ``w + 4`` and ``w + 5`` (sram)
   * - ``armed`` through the synchronizer
     - the second dsp edge after ``w + 5``
   * - the cache's write pointer through its synchronizer and decode
     - the third dsp edge after ``w``
   * - the segment read from the block RAM (four words) and shown
     - the eighth dsp edge after ``w``
   * - ``start_ready`` set
     - one dsp edge after the later of the two paths

Five sram cycles are 41.7 ns, so ``armed`` arrives on dsp by the sixth dsp
edge after ``w``, and the segment path is the longer one when the last burst
carries the first segment of its tone. ``start_ready`` is then set on the
ninth dsp edge after ``w``, at most 100 ns after the write. When every tone's
first segment is already shown, it is set on the third dsp edge after ``armed``
rises on sram, at most 33.3 ns (one sample) later. In both cases a start
trigger seen in the sample in which ``start_ready`` rises is accepted, and a
rise on the edge that begins cycle 0 of a sample counts for the sample before
it. A host that waits for STATUS or DSP_STATUS to show armed before it
triggers therefore never has its start refused for a cache that is still
filling.

An arm write is refused from the arm until its sequence has ended. That is
while the first pass is prepared, while the controller is armed, while a
frame plays or waits for a trigger, and with the repeat bit through every
later pass and the wait for its start trigger. A refused arm changes nothing
and is counted in ARM_REFUSED. The write itself returns ok, because block 1
writes are posted, so the host learns of the refusal from ARM_REFUSED or from
the armed and busy bits of PREFETCH_STATUS. The refusal is decided on sram.
There the controller counts as armed until play has been seen, so the two
overlap and a start trigger can never meet a refill of the caches. Play is
seen on sram until at most 16 samples after the sample in which the sequence
ends in dsp, because the playing flag crosses through two flops and is held
through the flush at the ramp's zero.

To arm again while armed or playing, the host first writes ARM with bit 0
clear. That write is never refused. It flushes the caches and the descriptor
FIFO in the same way, clears the repeat bit and leaves the prefetcher idle.
A frame in play then underruns at the next segment of each tone, and at the
next gate if the sequence goes on, and the ramp ends it. For example, a
repeating sequence disarmed in its second pass underruns, ramps to zero and
ends, a start trigger after that is refused, and the next arm and start
trigger play the sequence from entry 0.

Table writes, arm writes and segment writes pass through one posted command
FIFO from ctl to sram and are executed in the order written. Segments reach
that FIFO in one of two ways: as register writes to SEG_ADDR and SEG_DATA0
to SEG_DATA4 over the register bus, or from a segment block of the host
protocol, whose entries the host port writes into the FIFO's write port
directly, one per ctl cycle, without the bus. An arbiter in front of the FIFO
takes both, and the host port keeps its own bus writes and block entries in
request order. A directory commit, a sequence write or an arm therefore never
overtakes a segment written before it. A segment is written to the SRAM only
when all five of its words have reached sram since the last SEG_ADDR write,
the last segment or an sram reset ("Controller interface", section "Block 1,
sram").

Phase step
==========

Echo sequences shift the phase of a tone between the parts of a gate. Each
tone has two phase step registers, ``A`` (PHASE_STEP_A) and ``B``
(PHASE_STEP_B), in the format of the start phase, and every segment chooses
with its flag code which of them it plays with. The offset only moves the
angle at which sin and cos are read. The phase accumulator runs on as
before, so a tone is back on the frame phase in the first sample of a
segment with code 0.

=========  ====================================================
Code       Offset ``O`` while the segment plays
=========  ====================================================
0          0, the frame phase
1          ``A`` of the tone
2          ``B`` of the tone
3 to 15    0, and the segment plays zero amplitude and sets
           the segment error flag
=========  ====================================================

The host writes the steps between sequences, because the controller refuses
them while it is armed or playing ("Controller interface", section "Block 2,
dsp"). A frame therefore never sees a step change, and a repeating sequence
plays every pass with the same steps. A dsp reset returns both registers of
every tone to 0.

An echo gate
------------

Ion 2 plays a 1200-sample echo gate on tones 4 and 5, both a half turn away
for the second half. Before arming, the host writes ``A = 0x8000_0000`` for
tones 4 and 5. Each tone plays two segments of 600 samples, the first with
code 0 and the second with code 1. Samples 0 to 599 play at the frame phase,
and samples 600 to 1199 have ``θ = φ + 2^47``. That moves the quadrant by two
and leaves ``a`` and ``f`` as they are, so sin and cos of the second half are
exactly those of the frame phase with the sign changed. The next entry of the
sequence is a plain gate with code 0 segments, and its first sample is on the
frame phase again (``θ = φ``), because ``φ`` never took the offset.

Arithmetic
----------

For tone ``t`` in sample ``n``::

   O(n) = A_t   when the segment that plays sample n has code 1
          B_t   when it has code 2
          0     for code 0 and codes 3 to 15, and while the tone holds
   θ(n) = (φ(n) + (O(n) << 16)) mod 2^48

A step is an unsigned 32-bit fraction of a turn, and a negative step is its
two's complement: ``A = 0xFFFF_FFFF`` is ``−2^-32`` turn and
``B = 0xC000_0000`` a quarter turn back. The sum wraps at one turn, so a
phase just below ``2^48`` with ``A = 1`` gives an angle just above 0.

A tone holds with ``O = 0`` when it has no segment in the gate, while the
sequence waits for a trigger or is idle, after its segments have ended, and
after an underrun. Its amplitude is zero then, so the offset has no effect
on the outputs. A segment cut at the gate end, or one clamped to 32 samples,
keeps its offset for every sample it plays. A code 1 segment at sample 0 of a
frame plays with its offset from sample 0.

Segments during a ramp
----------------------

A ramp does not stop the sequence before its zero. Until then each tone
loads its next segment at the segment's start, when its cache holds it, and
plays it with its code and offset at the falling envelope. A segment does
not load when:

* its start is at or after the sample in which the ramp reaches zero,
  because that sample ends the sequence,
* its tone has underrun earlier in the frame,
* the caches were emptied before its start, by a disarm (ARM with bit 0
  clear) or by an sram reset, so the tone finds its cache empty and
  underruns there,
* or its gate has no descriptor, which ends the sequence for every tone.

A segment that does not load plays zero amplitude, and its offset cannot be
seen. The RTL and the model follow this rule.

An sram reset in play empties the caches as its ramp starts, because the
ready flag that dsp watches and the caches' flush requests change on one
sram edge. The segments due in step 0 of the ramp still load when dsp took
the reset in the step cycle of the sample before, and underrun when it took
it in cycle 0 or 1 ("Resets" gives the cycles). Every segment due after step 0 and before the
zero underruns, and a next entry due after step 0 finds no descriptor,
which sets all sixteen UNDERRUN flags and ends the sequence. A gate due in step 0 still
starts, and its first segments follow the rule for step 0.

.. list-table::
   :header-rows: 1

   * - Ramp
     - Caches until the ramp's zero
     - Segments that load before the zero
   * - reference loss, misalignment, link or eth reset
     - kept and refilled
     - every segment whose start comes before the zero
   * - abort
     - kept and refilled
     - every segment whose start comes before the zero
   * - underrun after a disarm
     - emptied by the disarm
     - none whose start comes after the flush; each tone underruns there
   * - sram reset during play
     - emptied in step 0 of the ramp
     - those due in step 0 when dsp took the reset in the step cycle, no
       later one; each tone with a segment due before the zero underruns
       there

For example, a reference loss with step 0 of its ramp in sample 590 of the
echo gate above loads the code 1 segments at sample 600. They play half a
turn away at ``E(10)`` to ``E(15)``, and the zero in sample 606 ends the
gate.

SRAM and prefetch
=================

The SRAM is a 1M×36 pipelined synchronous part with no bus turnaround cycles
(NoBL type). A read returns data two clocks after its address, and a write
takes its data two clocks after its address. The controller runs on sram with
four-word bursts, one address per clock.

Each tone's cache is a 16-segment FIFO in one block RAM, written on sram and
read on dsp with Gray-coded segment pointers. A reset of either side flushes
both pointers through a handshake. Until both sides have confirmed, the
reader sees the cache empty and the writer sees it full.

Stages between the core and the caches
--------------------------------------

The controller, the prefetcher and the arbiter sit beside the SRAM pins at
the top edge of the die, and each cache sits beside its tone, so most caches
are far from the core. No sram path crosses that distance in one cycle with
logic on it. Every signal from the core to a cache leaves from a send
register in the core and is taken into a landing register at the cache, and
every flag from a cache to the prefetcher leaves from a register at the cache
and is taken into a register at the prefetcher. The decode happens at either
end, never on the way.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Stages
     - Seen at the far end
   * - word strobe of the tone, word data
     - core to cache
     - send, land
     - two sram cycles later than release 1.3
   * - cache flush (the prefetcher's flush)
     - core to caches and descriptor FIFO
     - send, land
     - two sram cycles later
   * - sram reset
     - core to caches and descriptor FIFO
     - send, land
     - two sram cycles later
   * - fill count, run flag, reader-flush flag
     - cache to prefetcher
     - cache, prefetcher
     - in cycle ``n``, the cache's values of cycle ``n − 2`` (the *returned*
       fill, run and reader flush)

All four forward signals take the same two stages, so a cache sees words,
flushes and the reset in the order in which they left the core. The
descriptor FIFO's reset and flush take the two stages as well, so that it
flushes on the same edge as the caches. Its push and data do not, because a
push follows a restart by at least ten sram cycles.
The prefetcher ignores the descriptor FIFO's ready for the two cycles after a
restart, so a read never starts on room that the FIFO had before the flush
reached it. The descriptor FIFO's reader-flush flag and its fill reach the
prefetcher without the return stages. The fill is registered there and
counted together with every entry in the walk pipeline and every push that
the fill does not show yet, and the walk reads a new entry only while that
sum is below 511. The sum is registered, so it misses the entry read in the
cycle before, and FIFO and pipeline together reach at most 512, the FIFO's
depth.

Credits and the arbiter's fill
------------------------------

The returned fill lags the cache by two cycles, and a burst reaches the cache
some cycles after its grant, so the arbiter keeps a credit count per tone for
the bursts that the returned fill does not yet show. A read grant adds one
credit to its tone from the next cycle. When word 3 of the burst leaves the
end of the controller's tag pipeline in cycle ``c``, it is written into the
cache at edge ``c + 3``, and the returned fill holds it from cycle ``c + 5``.
The tone enters a release pipeline in cycle ``c``, and its credit is taken
away from cycle ``c + 5`` on, so the sum does not step when the burst is
counted. A restart (the prefetcher's flush, which also kills the controller's
bursts) and the sram reset clear the controller's tags, the release pipeline
and every credit on the same edge, so a killed burst drops its tag and its
credit together.

The *arbiter's fill* of a tone is its returned fill plus its credits. It is
registered, so it misses a grant of the cycle before, but that tone is in
flight until its word 3 returns and cannot be picked before then. The
arbiter fetches for the tone with the lowest arbiter's fill first, round
robin among equals. A tone is eligible while its gate fetch is not done, its
returned run flag is set, its arbiter's fill is below 16 (the cache's room)
and no burst of it is in flight, at most one per tone between the grant and
the return of word 3. The arbiter therefore never asks a cache for more than
it has room for, and a write into a full cache is an error, not a word that
the cache may drop. The gate walk moves to the next gate only when every
tone of the gate is done, nothing is in flight and no credit is held.

The counts agree in every sram cycle in which a cache's returned run flag is
set, except in the cycle of a restart or of the first reset edge and the four
cycles after it, in which the returned flags still show the cache before its
flush::

    returned fill + credits = the writer's fill (wr_count) two cycles
                              earlier + the bursts granted to that cache
                              whose word 3 had not been written into it
                              by then

SRAM efficiency
---------------

The controller starts a burst in the cycle in which the burst before gives
its last address, so the SRAM can move one word per sram cycle, 120 M
words/s. A sample is four sram cycles. Sixteen tones with 32-sample segments
need 16 bursts of four words every 128 sram cycles, which is 60 M words/s,
half of the SRAM. The rest is left to host writes, which take a slot only
when no cache needs a burst or while no gate plays. Each write is a whole
segment, so a read burst sees a segment either wholly old or wholly new.

The stages do not change how often a tone can be served. A grant in cycle
``g`` returns word 3 from the tag pipeline in cycle ``g + 10``, which
clears the tone's in-flight flag, and the arbiter's four stages and the pick
can grant the tone again in cycle ``g + 17`` at the earliest, as in release
1.3. That is one burst per tone in 17 cycles against the one in 128 that a
tone needs. The credits cost no SRAM cycles. They only hold the room that a
granted burst will take until the cache counts it, so the fill that the
arbiter compares is never below the cache's own. What the stages cost is
latency. A pop on dsp reaches the arbiter's fill three sram cycles later
than in release 1.3 (the two return registers and the registered sum), and
a granted burst lands in its cache two cycles later, so after a pop a full
cache is refilled five sram cycles later than before. Its other 15 segments
hold at least 15 × 128 sram cycles of play, so this never empties a cache.

I/O
---

The SRAM clock is forwarded inverted through an ODDRX1F (D0 = 0, D1 = 1), so
address, control and write data, which leave from I/O registers on sram,
arrive about half a cycle before its rising edge. Read data are captured in
input registers on sram_rd and moved to sram. The sram_rd phase is derived in
the SRAM I/O timing budget.

Common frame unit and updates
=============================

The frame unit keeps the 48-bit frame time, counted in samples from the
frame start, and the drift accumulator ``Δ``. Before the first frame the frame
time counts from reset. A start trigger sets it to 0 and discards every queued
update, and counts them in the discarded-update counter.

A host update carries a commit time (a frame time, or "as soon as possible"),
a set of fields (base ftw of all sixteen tones, ``Δ0``, ``r``) and their
values. "As soon as possible" is the frame time at acceptance plus
``L_lead = 64`` samples. Pending updates wait in time order in a queue of 8
entries in the frame unit's block RAM, and each stays queued until it commits.

An update is refused, with its reason in the update status register, when:

* its commit time is less than ``L_lead`` samples after the frame time at
  acceptance (in the past or too close),
* it is closer than ``L_space = 32`` samples to a queued update before or
  after it,
* or the queue is full.

The shadow registers of every tone and of the drift unit always hold the
earliest queued update's values. When an update arrives that is earlier than
the queued head, the complete shadow set is reloaded for it. After each commit
the complete set is reloaded for the next queued update. The commit strobe
travels a second tree of the same depth as the shadow tree, so all sixteen
tones switch on the same sample. ``L_lead`` and ``L_space`` cover the reload
and both trees.

Links
=====

Each link carries two ions on four data lanes. Lane 0 carries ion ``2k`` I,
lane 1 ion ``2k`` Q, lane 2 ion ``2k+1`` I and lane 3 ion ``2k+1`` Q. Each
lane sends one 20-bit word per sample, most significant bit first:

=======  ===================================================
Bits     Field
=======  ===================================================
19       parity, so that the 20 bits have even parity
18       frame lost (also set in zero words)
17       gate active (a gate is playing in this sample)
16       frame start (first sample of the frame)
15:0     sample, two's complement
=======  ===================================================

The clock pair carries the 30 MHz frame clock, ten ones followed by ten
zeros, through the same kind of serializer, so its rising edge marks bit 19 of
every word. Each lane is an ODDRX2F at 600 Mb/s. In link cycle ``c`` (0 to 4)
of a sample it sends word bits ``19−4c`` to ``16−4c`` on D0 to D3, D0 first.
Links 0 and 1 use bank 6 and links 2 and 3 use bank 3.

Host port
=========

The host reaches the register bus over gigabit Ethernet with the protocol of
"Host register protocol". The port works only on a 1000BASE-T full-duplex
link. It takes its MAC and IP addresses from an I2C EEPROM on the board, or
from the build default when the EEPROM cannot be used, and a status light
shows the link and the address source.

Link
----

After every eth reset the PHY is held in reset for 10 ms and given 50 ms to
settle. Its RGMII receive clock delay is then set and its transmit clock
delay cleared, both read back, and a wrong read-back sets HOST_STATUS bit 13
and counts ``DELAY_MISMATCH``. The PHY is then told to advertise 1000BASE-T
full duplex only, and auto-negotiation is restarted. From then on the link is polled over MDIO
every 10 ms. Frames are received and sent only while the PHY reports a link
at 1000 Mb/s full duplex. On a link at any other speed or duplex, which
arises from a partner without 1000BASE-T that the PHY finds by parallel
detection or from a PHY forced to another speed, the port neither receives
nor sends. HOST_STATUS then shows the speed and duplex the PHY reports and
the light is steady. The PHY's interrupt output is not used.

=================================================  ==============================
Event                                              Time
=================================================  ==============================
first MDIO frame after the eth reset ends          60 ms
link loss of any length to link down               at most 10.06 ms
link back at 1000 Mb/s to link up                  at most 20.2 ms
=================================================  ==============================

The PHY's link bit latches low, so a loss shorter than a poll interval is
still seen and takes the link down for at least one poll. The first poll
after a loss only clears the latch, which is why a returning link takes up
to two polls. Every change of the link is counted in ``LINK_CHANGE``.

Addresses
---------

The EEPROM (bus address 0x50) is read from offset 0 once after every eth
reset, which takes 1.9 ms. The 16-byte record is:

=======  ===================================================
Bytes    Contents
=======  ===================================================
0, 1     magic, 0x41 0x4D
2        layout version, 1
3 to 8   MAC address, first byte first
9 to 12  IP address, first byte first
13, 14   zero
15       checksum, making the sum of all 16 bytes 0 mod 256
=======  ===================================================

The outcome is shown in HOST_STATUS. Only a good record is used, and every
other outcome gives the build default, MAC 02:41:4D:53:00:01 and IP
192.168.1.100. When several faults apply, the first one in the table is
reported.

====  ===================  ==============================================
Code  Outcome              Condition
====  ===================  ==============================================
2     absent               no acknowledge of the device address
3     no acknowledge       no acknowledge of the offset or of the read
                           address
4     bad magic or         bytes 0 to 2 wrong
      version
5     bad checksum         sum of the 16 bytes not 0
6     bad address          multicast MAC (bit 0 of byte 3 set), IP
                           0.0.0.0 or 255.255.255.255
1     good                 none of the above
====  ===================  ==============================================

The addresses are used from the moment the outcome is known and do not
change until the next eth reset. A new EEPROM is therefore read by holding
eth in reset for a moment (DOMAIN_RESET bit 4). Because that reset also stops
the host port, it is given over JTAG, and the reference monitor on eth
restarts in holdover, so the frame is lost.

Status light
------------

====================  ==========================================================
Light                 Meaning
====================  ==========================================================
dark                  no link
steady                link at a speed or duplex other than 1000 Mb/s full
                      duplex, nothing received or sent
slow blink, 0.93 Hz   link up, addresses from the EEPROM
fast blink, 3.7 Hz    link up, build default addresses
====================  ==========================================================

The light is also dark until the PHY has reported its first link after an
eth reset.

ARP and ICMP echo
-----------------

The port answers ARP requests for its own IP address and ICMP echo requests
with up to 1480 bytes of ICMP message. It holds one ARP reply and one echo
at a time. A request that arrives while the previous one still waits, for
example behind a long register reply, is dropped and counted (ARP_IGNORED,
ICMP_DROPPED), and the host's ARP or ping retry gets the answer. Every other
frame that is not a register request (IP fragments, IP options, other
protocols and UDP ports, other IP addresses) is dropped and counted.

Counters and MDIO access
------------------------

Block 6 has a 16-bit wrapping counter for every receive MAC event and every
network and protocol event. A counter is cleared by the reset of its own
domain (rgmii_rx for the RX counters, eth for the ETH counters) and by
nothing else, neither by a read nor by a ctl reset. A read returns a value
that the counter held at most 200 ns before the register bus took the read,
and never a mix of two values. While its domain is held in reset, a counter
reads as it was when the reset began, and after the reset it counts from
zero.

An MDIO access from the host reads or writes one register of the PHY. It
runs between two polls and finishes within about 160 µs. Before the PHY has
been set up after an eth reset it waits, up to 60 ms.

Trigger latency and skew
========================

Trigger inputs are registered in their I/O cells on dsp, pass two more
flip-flops and are edge-detected. The latencies in samples are fixed by the
pipeline and do not depend on the lock or on power cycles, because every
sample grid is fixed to the reference:

.. list-table::
   :header-rows: 1

   * - Latency
     - Samples
   * - ``L_start``, start-trigger edge seen in dsp sample ``m`` to frame
       sample 0 in dsp
     - 2
   * - ``L_wait``, wait-trigger edge seen in sample ``m`` to the gate start
     - 2
   * - ``dsp_datapath``, segment and frame inputs to conditioned outputs
     - 6
   * - start trigger at the pin, seen in sample ``n`` (see below), to the
       frame's first word at the link pins
     - 11

The testbench measures the last figure on every case as 372.2 ns from the
trigger edge, the same for every PLL seed, both divider start phases and a
reference drift of ±50 ppm.

Trigger timing at the pins
--------------------------

The trigger pins are sampled on the rising edges of dsp. Because the epoch
sits half a dsp cycle from them, these edges fall 5.6 ns before the start of
every sample and 5.6, 16.7 and 27.8 ns after it. A trigger edge is seen in
sample ``n`` when it arrives after the dsp edge 5.6 ns before sample ``n``
starts and no later than the one 27.8 ns after. The first bit of the
frame-start word then leaves the link pins 383.3 ns (11.5 sample periods)
after the start of sample ``n``. An edge ``t`` ns after the start of its
sample therefore comes out 383.3 − ``t`` ns later, and an edge after the
27.8 ns dsp edge counts in the next sample and comes out one sample later.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Latency, trigger edge to the first bit of the frame-start word at the
       link pins, for a trigger asynchronous to the reference
     - 355.6 to 388.9 ns, spread evenly over one sample period (372.2 ns
       on average)
   * - Setup window of a trigger synchronous to the reference, relative to
       the start of a sample
     - 3.48 ns before to 25.68 ns after
   * - Latency of an edge ``t`` ns after the start of sample ``n`` inside
       that window (``t`` negative before it)
     - exactly 383.3 − ``t`` ns, the frame-start word in sample slot
       ``n + 11``

Samples start at the reference's rising edge and 33.3 and 66.7 ns after it,
so a trigger derived from the reference must put its edge within the setup
window of one of these three. The figures above are those of the simulation
with ideal pins, where the reference edge at PLL A and the dsp edges are
those of the pins, and the output buffer delay of the links adds to every
latency.

Each trigger is taken by an IDDRX1F in the I/O cell of its own pin, so the
input buffer (0.92 to 0.97 ns) and the register's setup and hold (0.305 and
0.197 ns, Trellis timing database, speed grade 8) do not change with the
placement. The window keeps 2.08 ns from the capturing dsp edge before it
and 2.10 ns from the one after it. It is 0.02 ns narrower at each end than
the dsp edges alone would need, for the tolerance of ``D`` below. The input
buffer and the register take most of the rest, which leaves 0.80 ns before
the late edge and 2.78 ns after the early one for the clock network skew and
the static phase error of PLL A. Neither has been measured.

In the routed design the dsp edges come later than the reference edge at its
pin. PLL A aligns its epoch output at CLKFB with the reference at CLKI, so
the delay ``D`` of a dsp edge at the trigger registers behind its place in
the sample grid is the LVDS input buffer, the route to the holdover LUT, the
LUT and its route to CLKI of PLL A, less the routed feedback from the epoch
output to CLKFB, plus the hop from PLL A to its global buffer. The LUT is
fixed beside the reference pin and its routes and the feedback are bound
before routing ("Clock and reset plan", section "Holdover switch"), so ``D``
no longer depends on the placement:

    ``D`` = 1.16 ± 0.02 ns

Every seed of run 20 (``runs/pnr-history/20-reference-bound/``) gives 1.143
to 1.170 ns. The tolerance covers the LUT delay of the Trellis database
(0.153 to 0.180 ns over its inputs) and the rounding of the figure. The hop
from PLL A to its global buffer is laid by the global router and is not
bound, and it read 0.150 ns on every seed of runs 19 and 20. Every
place-and-route record works out its own ``D`` from its routed arcs and
fails when it lies outside this figure. The setup window at the trigger
pins, the window of the table above moved by ``D``, therefore runs from
2.32 ns before to 26.84 ns after the reference edge that starts a sample. In release 1.1, with the LUT placed freely, ``D``
was 8.82 to 10.77 ns over the four seeds of run 19.

A testbench case sweeps the trigger edge across one sample period in steps
of 0.5 ns and checks every latency against the asynchronous window and every
edge inside the setup window against its exact latency, and it adds an edge
0.05 ns inside and one 0.05 ns outside each end of the window. It measured
355.8 to 388.7 ns, with the step from 11 to 12 samples between 27.5 and
28.0 ns.

Markers
-------

The two marker outputs (LVCMOS33, bank 4) follow the samples on the links.
``marker[0]`` is high for the one sample period of every frame start, and
``marker[1]`` for every sample in which a gate is active, as flagged in the
link words. Both are registered on dsp from the status that goes into the
ring, so each marker edge leads the first bit of the same sample's word at
the link pins by 44.4 ns (four dsp cycles), with ideal pins. A frame-start
pulse is therefore high from 44.4 ns before the frame-start word begins
until 44.4 ns before the next word begins. A dsp reset holds both markers
low. The testbench checks both edges of both markers against the link words
in every case without a loss.

The marker registers sit in the I/O cells of their pins (ODDRX1F), so a
marker edge reaches its pad 2.81 to 3.19 ns after the dsp edge leaves PLL A,
whatever the placement (link output timing budget, section "Marker
outputs"). The link words leave their pads 2.28 ns after the edge of PLL B
or C. At the pins the lead is therefore 44.4 ns, less the marker path, plus
the link path, plus the time by which the output edges of PLL B trail those
of PLL A, which follows from the routed reference legs to the PLLs. On
seed 1 of the run on the current RTL PLL B trails PLL A by 2.94 ns, and the
lead at the pins is 46.48 to 46.86 ns for both markers. On seed 2 PLL B
trails by 3.61 ns and the lead is 47.15 to 47.53 ns, so the lead of a
release is the one of its own run.

All eight ions pass through identical pipelines and both ring sides are read
in the same link cycle, so every ion's word leaves in the same sample slot.
The remaining skew is the routing and output delay difference between banks 3
and 6.

Reference loss
==============

The reference is watched on eth in two ways. Every reference period is timed
to the nearest eth cycle (8 ns) and must lie within 100 ± 16 ns, which catches
a missing edge, a stuck input and a floating input that chatters on noise. A
frequency counter over a 1 ms gate catches a reference that is steady but
wrong (11 MHz, say). It must count 10,000 ± 10 edges, which is ±0.1 %. A lock loss of PLL A, B or C, or a sample-phase mismatch
in any domain, is a loss too, except between a reference switch and the
relock that follows it, when they only block re-arming.

On a loss the monitor switches the reference of PLL A, B and C to the
holdover clock with a LUT multiplexer, because a glitchless clock switch waits
for an edge that a stopped input never gives. The monitor also asserts the
loss signal into dsp, which starts the envelope ramp. The frame is marked lost
and triggers are refused until the host re-arms. Re-arming is refused until
the reference has been good for 10 ms, has been selected again, and PLL A, B
and C have relocked to it. A relock that takes longer than 10 ms after the
switch is reported as a relock timeout.

The chain from the last good reference edge to zero at the pins fits within
the 2 µs limit:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - missing edge detected (116 ns period limit plus one eth cycle)
     - 124 ns
   * - loss registered and synchronized into dsp (two dsp cycles plus two eth
       cycles)
     - 39 ns
   * - ramp to zero (16 samples)
     - 533 ns
   * - dsp pipeline, ring and framer to the pins (9 samples)
     - 300 ns
   * - Total
     - 996 ns

The missing-edge detection was measured in a unit simulation of the monitor
at 130 to 134 ns after the last edge at the pin, 10 ns more than the row
above because of the input synchronizer. The total stays below half of the
2 µs limit. The testbench measures 988 ns (913 ns for a chattering input)
at the link receivers, because the pins move in whole samples, with every ion following the ramp above.

The PLLs must keep running, unlocked, until the ramp has reached the pins.
A lock loss of PLL A stops dsp at once, because its sample phase finder drops
the grid, and a lock loss of PLL B or C stops that side's links, because the
link clocking stops the edge clock. The links send nothing from within
100 ns of LOCK dropping until they run again from the holdover clock, and
then only zero words with the lost flag until the next re-arm. Whatever had not reached the pins by then is cut,
so a lock detector that reports the loss sooner than about 1 µs after the last
good edge cuts the ramp short.

A wrong frequency inside the period limits (11 MHz, say) is found by the
frequency counter at the end of a gate, up to two gates after the step, so
its limit is twice the gate plus 2 µs. If PLL A, B and C cannot follow the
step, they lose lock long before that. The lock loss is then the loss: it
marks the frame lost and starts the ramp, but it also stops dsp and the links,
so the outputs are cut without a ramp. Only the period that spans the step
can fall outside the limits, depending on its phase to the reference and to
eth, and the period check then catches it and the ramp runs as for a stopped
reference.

.. list-table::
   :header-rows: 1

   * - Reference
     - Found by
     - Outputs
   * - stopped, chattering, or a frequency outside the period limits
     - period check
     - ramp, zero within 2 µs
   * - wrong frequency inside the period limits, PLLs still locked
     - frequency counter
     - ramp, zero within two gates plus 2 µs
   * - wrong frequency inside the period limits, PLLs unlocked first
     - lock loss
     - cut at the lock loss, then zero words with the lost flag, within two
       gates plus 2 µs

Configuration flash and updates
===============================

The device loads its image at power-up from a SPI NOR flash in bank 8 in
master SPI mode. After configuration the flash engine on ctl reaches the same
flash through three bank 8 pins and the USRMCLK primitive, so a host can read
the flash, erase it and write a new image into the update slot ("Controller
interface", section "Flash engine"). The device keeps running the image it
loaded, and the new one loads at the next power cycle. A fallback image that
the port never writes, and a jump to it in the flash's last page, give the
device something to load when the update slot does not hold a good image.

The flash
---------

The board must carry a flash with these properties:

==============================  =============================================
Property                        Requirement
==============================  =============================================
Type                            SPI NOR, single I/O, SPI mode 0
Addressing                      3-byte addresses from power-up, no 4-byte mode
Commands                        9Fh JEDEC ID, 03h read, 06h write enable, 05h
                                read status, 02h page program, D8h 64 KB
                                erase
Page, erase unit                256-byte pages, 64 KB sectors aligned to 64 KB
Busy flag                       bit 0 of the status register read by 05h
Supply and I/O                  3.3 V, the VCCIO of bank 8
Size                            16 MB (128 Mbit), see "Flash layout"
Read clock                      at least 12.5 MHz for 03h
Protection                      the update slot unprotected at power-up
Second program of a page        02h accepted twice on one page between
                                erases, the first one leaving bytes at FFh
==============================  =============================================

The engine sends no write status, unlock or reset command, so the block
protection bits of the status register must leave sectors 0 to 63 writable
from power-up. They may protect the fallback and the jump, as the vendor's
technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and
Multiple Boot Feature" recommends in its introduction, and a
program or erase refused by such a protection shows as a difference in the
host's read-back.

NOR flash programs by clearing bits, so a second page program that sends
every byte already written with its own value and writes only bytes that
are still FFh leaves the first program's bytes as they are. The update
relies on this for the page that holds the preamble (see "Update order").
The data sheet's figures for such a program, its time and that the bytes
written first keep their value, are assumed in the same way as the other
flash figures.

The timing figures of the flash port come from the data sheet "W25Q128JV 3V
128M-bit Serial Flash Memory with Dual/Quad SPI" (Winbond), a part that meets
the table above. They are marked assumed in the "Flash port I/O timing
budget", because the copies that could be searched here held only the data
sheet's title page and contents. The board's own part must be checked against
the table above and against that budget.

SPI clock
---------

SCK is ctl/4, 12.5 MHz. It is a quarter of the data sheet's limit for the
plain read command 03h (``fR``, 50 MHz), the slowest command the engine
sends, so one clock serves every command and the engine needs no fast read
with dummy cycles. A 256-byte page then takes 260 bytes on the wire (command,
three address bytes and the data), 166.4 µs, and a page program with its write
enable takes 167 µs before the flash starts to write. The flash's own program
and erase times dwarf these. The "Flash port I/O timing budget" checks every
figure at the pins.

Image size
----------

ecppack writes an uncompressed LFE5U-85F bitstream of 1,927,725 bytes for a
design without block RAM, and every DP16KD in the design adds its
initialisation, 2,318 bytes. We measured this in the flash image run
(``runs/flash-image/``) on designs with 0, 2 and 5 block RAMs placed with
nextpnr-ecp5 ``--85k --package CABGA756``. The size therefore depends on the
device and the block RAM count, not on the logic. With the 102 block RAMs of
run 19 the image is 1,927,725 + 102 × 2,318 = 2,164,161 bytes, 8,454 pages in
34 sectors of 64 KB. The same run packed the whole design of release 1.1 (seed
1, the RTL of run 19) into exactly that many bytes, and release 1.2, which
adds no block RAM, packs into the same 2,164,161 bytes on seeds 1, 3 and 4 of run
22. The largest image the
device can have (208 block RAMs) is 2,409,869 bytes. The flow writes uncompressed images, so the size a
host sees for a release follows from its block RAM count alone.

Flash layout
------------

===================  ==========  ==========================================
Bytes                Sectors     Contents
===================  ==========  ==========================================
0x000000..0x3FFFFF   0 to 63     update slot, primary image from 0x000000
0x400000..0x7FFFFF   64 to 127   fallback image from 0x400000
0x800000..0xFEFFFF   128 to 254  unused, erased
0xFF0000..0xFFFEFF   255         erased
0xFFFF00..0xFFFFFF   255         jump to the fallback at 0x400000
===================  ==========  ==========================================

The update slot bounds are RTL parameters of the engine, and the engine
refuses a program or erase outside them. The size follows from three
regions. The slot is 4 MB, the next power of two above the largest image.
The fallback gets a region of the same size, so that any image the slot
can take can also serve as the fallback. The jump sits in the flash's last
page, and its 64 KB sector must belong to neither image, because erasing the
region of an image would take the jump with it. 4 MB + 4 MB + 64 KB is more
than 8 MB, so the smallest part is 16 MB (128 Mbit). 16 MB is also the
largest size that 3-byte addressing reaches whole, so 0xFFFF00 is exactly
the last page of the part. A 64 Mbit part would hold the slot, a fallback of
the largest possible image and the jump if the fallback region were cut to
the 2.41 MB of that image, but we keep the two regions equal.

Flash contents and the tools
----------------------------

The flow packs every image with ``ecppack --usercode``, which writes BUILD_ID
into the USERCODE of the bitstream ("Controller interface", section "Block 0,
ctl"). The ecppack of the machine image (Project Trellis 1.4-12-ge821bcb)
takes the value only as a decimal number and rejects ``0x12345678`` as
invalid, so the flow must pass BUILD_ID in decimal. A value with bit 31 set
(2147483649) is written correctly. The other options of ecppack and what the
flow does with them:

==============  ==========================================  =================
Option          Effect                                      Flow
==============  ==========================================  =================
``--usercode``  USERCODE of the image                       BUILD_ID, decimal
``--compress``  compressed frames, image size depends on    not used
                the design
``--spimode``   fast-read, dual or quad SPI read at         not used
                configuration
``--freq``      master clock at configuration               not used
``--bootaddr``  sets BOOTADDR and the multiboot bit of      not used
                control register 0
==============  ==========================================  =================

Without ``--spimode`` and ``--freq`` the device reads the image with its
default read command and clock, which every part that meets the table above
can serve. We did not read the default clock in the vendor's "ECP5 and
ECP5-5G sysCONFIG Usage Guide", so the load time at power-up is not given
here. At 2,164,161 bytes it takes 17.3 Mbit divided by the clock, for example
0.45 s at 38.8 MHz. ``--bootaddr`` sets BOOTADDR and the multiboot bit, which
ecppack's own help describes as the next boot address; what the device
does with it was not read in the vendor's documents (see "What has not been
shown"). The flow leaves it out of ecppack, because ``ecpmulti`` sets
BOOTADDR and the multiboot bit of every image it places (see "Factory image
and slot image").

The flash is first written with a programmer over JTAG, with the factory
image that the flow assembles with ``ecpmulti``. In the flash image run
``ecpmulti`` of the machine image behaved as follows:

* ``--golden F --goldenaddr 0x400000`` puts the fallback F second, after
  the first ``--input``, and writes the jump in the last page for the given
  ``--flashsize 128``. The page holds 0xFF up to 0xFFFF11, the preamble
  (BDB3h) at 0xFFFF12, a control register write of zero, and a command 7Eh
  followed by 03h and the address 0x400000, which we read as a jump that
  reads on with 03h from the fallback.
* Every image is placed after 256 bytes of 0xFF, so the first image starts
  at 0x000100, and every image is written again with the multiboot bit of
  control register 0 set (0x40100000 instead of ecppack's 0x40000000) and a
  BOOTADDR that names the next image. The USERCODE of each image is kept.
* With ``--golden`` and a single ``--input`` it aborts (``std::out_of_range``,
  ``map::at``), and so does a single ``--input`` without ``--golden``. With a
  second ``--input`` it expects that image's address above the fallback. A
  two-image flash therefore takes a third input, for example a second copy
  of the primary in the unused region, or the jump page cut from such an
  output.
* BOOTADDR is a word of 64 KB units in the configuration frames (tile
  ``MIB_R95C5:EFB1_PICB1`` of the Trellis database), so it changes one frame
  and that frame's CRC besides control register 0 and the first frame's CRC.
  Each image names the next one up in the flash, and the one at the highest
  address names 0x000000. A copy differs from ecppack's bitstream in nothing
  else, so it holds no address of its own and is valid wherever it is
  placed.

Factory image and slot image
----------------------------

For every seed the flow builds two files from ``amber.bit``, beside it in
the build folder. The factory image ``amber.flash.bin`` holds all 16 MB of
the flash as the programmer writes it. The slot image ``amber.slot.bin`` is
what the host writes into the update slot, and it holds exactly the bytes of
the factory image from 0x000000 to the end of the primary. Neither file is
committed.

=====================  ======================================================
Bytes                  Factory image
=====================  ======================================================
0x000000..0x0000FF     0xFF, the pad that ``ecpmulti`` puts before each image
0x000100..end          primary: ecppack's comment header, the preamble, the
                       commands up to the last byte of ``ISC_PROGRAM_DONE``
end..0x3FFFFF          0xFF
0x400000..0x4000FF     0xFF
0x400100..             fallback, the same bytes as the primary
..0xFFFEFF             0xFF
0xFFFF00..0xFFFFFF     jump to 0x400000, as ``ecpmulti`` writes it
=====================  ======================================================

Both images carry control register 0 = 0x40100000 (multiboot bit set),
BOOTADDR 0x000000 and the seed's BUILD_ID as USERCODE. BOOTADDR names the
primary, as ``ecpmulti`` writes it for its last input, and not the
fallback, so that if BOOTADDR is what a REFRESH or a PROGRAMN pulse follows,
as the tools' help suggests, the new primary is the image it names. The
fallback names the primary too. The vendor's documents read here do not
confirm that meaning, so the specification does not rely on it ("Loading a
new image"). With the comment header of
nextpnr's configuration (``Part: LFE5U-85F-8CABGA756``) the preamble sits at
0x00011D, in page 1, and the four bytes of 0xFF that ecppack writes after
``ISC_PROGRAM_DONE`` are left to the erased flash. The slot image therefore
has 256 + N − 4 bytes for an N-byte bitstream. For example, the 2,164,161
bytes of release 1.2 give a slot image of 2,164,413 bytes in 8,455 pages
(flash image run, section "Factory and slot images").

``flow/flash_image.py`` builds both files in these steps:

1. ``ecpmulti --flashsize 128 --input amber.bit --address 0x800000 --input
   amber.bit --golden amber.bit --goldenaddr 0x400000``. This writes three
   copies, each after its pad, with the multiboot bit, BOOTADDR and every CRC
   set, and the jump page. The copy at 0x000000 names 0x400000, the golden
   copy at 0x400000 names 0x800000, and the helper copy at 0x800000 names
   0x000000.
2. The helper copy, pad included, is cut from 0x800000 up to the last byte of
   ``ISC_PROGRAM_DONE``. It is the only copy that names 0x000000.
3. It is placed at 0x000000 as the primary and at 0x400000 as the fallback.
4. The page at 0xFFFF00 is taken from the ``ecpmulti`` output, which ends
   inside it, and filled with 0xFF to its end.
5. Every other byte is 0xFF, so the helper and the two copies with other
   BOOTADDR values are erased.
6. The slot image is cut from the factory image, from 0x000000 to the
   primary's end.

The settings are kept in ``flow/flash_image.json``, which is an input of
BUILD_ID with the generator:

=====================  ==========  ==========================================
Setting                Value       Use
=====================  ==========  ==========================================
``flash_mbit``         128         ``--flashsize``, jump page at its last page
``fallback_address``   0x400000    ``--goldenaddr`` and the fallback
``helper_address``     0x800000    ``--address`` of the helper copy
``primary_bootaddr``   0x000000    BOOTADDR of the primary
``fallback_bootaddr``  0x000000    BOOTADDR of the fallback
=====================  ==========  ==========================================

A single ``ecpmulti`` run gives only two usable BOOTADDR values, 0x000000
(the helper copy) and the fallback's address (the first copy), so the
generator refuses any other. The image check holds the layout of this
section, so a changed setting must be made in this section and in the check
as well, or the check fails on the new images.

The image check
---------------

``amber_host.flash_image`` checks both files, and the host client imports it
to check a slot image before it writes it::

    python3 -m amber_host.flash_image check --slot amber.slot.bin --usercode 0x1b5c3ce3
    python3 -m amber_host.flash_image check --factory amber.flash.bin --usercode 0x1b5c3ce3

It prints one line and exits with 0 only for a good image. Every bitstream is
walked command by command from its preamble to ``ISC_PROGRAM_DONE``, and
every CRC16 (polynomial 0x8005, no reflection) is computed again: one per
frame of ``LSC_PROG_INCR_RTI``, one per ``LSC_EBR_WRITE`` and the one of the
USERCODE. The CRC register starts at zero after the preamble and after each
check and ``LSC_RESET_CRC``, takes every byte of a command and the dummy
bytes between frames, and skips the 0xFF bytes between commands. A slot image
passes only with:

* 256 bytes of 0xFF, then the comment header at 0x000100 and the preamble
  right after it;
* IDCODE 0x41113043 and 13,294 frames, every frame and EBR CRC correct;
* control register 0 = 0x40100000 and BOOTADDR 0x000000;
* USERCODE equal to the expected value, when one is given;
* nothing after the last byte of ``ISC_PROGRAM_DONE``, at most 4 MB.

A factory image passes only with 16,777,216 bytes, the primary as above at
0x000000, the fallback in the same layout at 0x400000 with the same USERCODE,
the jump page with its preamble FF FF BD B3 at 0xFFFF10, a control register
write of zero and 7Eh 03h 0x400000, and 0xFF in every other byte. A plain
ecppack bitstream is refused as a slot image, since it has no pad and no
multiboot bit.

``make flash-image-test`` (in ``make test``) shows the check passing on
images built from a small bitstream and failing on broken ones. The place
and route script ``flow/pnr.sh`` checks both images of every seed against its
BUILD_ID, and the run record fails when either check fails.

Loading a new image
-------------------

No user pin is wired to PROGRAMN, so the device configures from the flash
only at power-up. A host that has written and read back a new image must
power-cycle the controller to run it. Until then the device runs the image it
loaded, whatever the flash holds, and BUILD_ID read after the power cycle
tells which image runs.

A REFRESH over JTAG is not a way to run a new image. Every image in the
flash carries the multiboot bit and a BOOTADDR, and the vendor's documents,
as far as they could be read here, say neither what a REFRESH loads from
such a flash nor whether an image may name its own address in BOOTADDR (see
"What has not been shown"). A REFRESH may therefore start another image than
the primary, and on the bench, too, a new image is run by a power cycle.

From this release on the flash holds the primary at 0x000000 as ecpmulti
lays it out (256 bytes of 0xFF, then the image with the multiboot bit and
BOOTADDR set), the fallback at 0x400000 in the same layout, and the jump to
0x400000 in the flash's last page, 0xFFFF00. The boot order is the vendor's
dual boot feature. The technical note "LatticeECP3, LatticeECP2/M, ECP5 and
ECP5-5G Dual Boot and Multiple Boot Feature" says in its "Introduction" that
the device switches to a second, known good (golden) pattern when the first
pattern is corrupted. It names power disruption, communications disruption
and data file corruption during a field upgrade as the causes it guards
against. Nothing else of the note was read, and the table below takes no
more from it.

.. list-table::
   :header-rows: 1

   * - Update slot at power-up
     - Image loaded (not seen on hardware)
     - Basis
   * - complete image, every frame good
     - primary, the new release
     - dual boot note, "Introduction": the golden pattern is loaded when the
       first is corrupted, so a good primary is expected to load
   * - complete preamble, a frame that fails its CRC check (a flash fault
       after the update)
     - fallback, after an unknown number of attempts
     - dual boot note, "Introduction": a corrupted first pattern makes the
       device switch to the golden pattern. The number of attempts is not
       given there.
   * - no preamble (erased, or an update cut short by a power loss)
     - fallback, expected
     - none. The introduction does not say whether a primary without a
       preamble counts as corrupted.

The client erases the slot from its first sector on and programs the page
that holds the preamble last ("Host client", section "Updating the flash"),
so an update cut short at any point leaves the slot without a preamble. A
failed update therefore always lands in the last row of the table, the one
case that no document read here covers.

The engine never writes the fallback or the jump, so a failed update always
leaves the fallback to load. From the fallback the host repeats the update,
which starts again from the slot's first sector. The fallback must therefore
be release 1.2 or later, with the flash engine and BUILD_ID. The host client
refuses an image whose manifest names a release before 1.2.0, so an older
release can be put back only over JTAG, with a programmer writing the flash
or loading the device directly.

Update order
------------

The host client erases every sector that the slot image covers, from sector
0 on, which takes the old preamble away first. It then programs every page
that is not blank in ascending order, with BD B3 of the preamble left at FFh,
and at the end programs the page that holds BD B3 again, whole ("Host
client", section "Updating the flash"). With the comment header of nextpnr's
configuration the preamble lies at 0x00011D, so page 1 is programmed first
with 0x00011F and 0x000120 at FFh and last as the image has it. The leading
FF FF of the preamble read the same as erased flash and are never held. When
BD and B3 fall on either side of a page boundary, each of the two pages is
programmed with its byte held, and at the end both again, the page of B3
last.

A flash whose chip select rises on a byte boundary during a page program
writes the bytes received up to there and leaves the rest of the page
erased. If the preamble's page were programmed only once, last, a cut of
that program after its 33rd data byte would leave the preamble in front of
a page that is mostly FFh. With the order above the last program changes
only BD B3, because every other byte of the page already holds its value.
A cut before BD B3 are in leaves no preamble, and a cut after them leaves
the preamble in front of a whole image. The slot therefore holds a preamble
only once every page is complete. The flash engine bench cuts the update at
46 points, each program of the preamble's page among them between BD and
B3, and finds no preamble in front of an incomplete image ("Testbench and
cases", section "Unit benches").

A page is programmed at most twice between erases, which the flash must
allow (see "The flash"). When the outcome of a program is unknown (its
reply lost across a restart of the host port), the client reads the page
back and programs it again only if it differs, so no page is programmed
more than twice ("Host client", section "Lost replies").

Update time
-----------

An update of the 2,164,161-byte image of run 19 erases 34 sectors, programs
its 8,454 pages with the preamble's page twice (8,455 programs) and reads
them back. With the data sheet's figures (assumed, as above):

============================  ===========  ===========  ==========
Step                          Count        Typical      Maximum
============================  ===========  ===========  ==========
64 KB erase (``tBE2``)        34           5.1 s        68 s
                                           (150 ms)     (2 s)
Page program (``tPP``)        8,455        3.4 s        25.4 s
                                           (0.4 ms)     (3 ms)
SPI transfer, program and     8,455 and    2.8 s        2.8 s
read back (167 + 166.4 µs)    8,454
============================  ===========  ===========  ==========

The flash needs about 11 s typically and 96 s at worst. The register
traffic that fills and reads the page buffer (64 words each way per page, and
the status polls) comes on top, and its time depends on the host port and the
client, which this section does not derive. The 4 s poll limit of the engine
is twice the longest erase and far above the longest page program.

A program or erase that is still busy at the poll limit ends with error set,
and the engine goes timed out. It keeps reading the flash's status register
and refuses every command, address and page buffer write until the flash
reports ready, because a busy flash would drop the commands it is sent.
Once the flash is ready, timed out clears by itself and the engine takes
commands again, while error stays set until the next command is accepted.
The host client reports a time-out as a flash fault and stops the update
("Controller interface", section "Flash engine").

What has not been shown
-----------------------

No flash, board or power supply was available, so nothing of the above has
been seen on hardware. No power cycle or REFRESH was made, no image was
loaded from a flash and no fallback through the jump has been observed. The
flash engine is checked only against models in simulation, and the flash
figures are assumed until they are read from the data sheet.

The boot order rests on the "Introduction" of the dual boot note alone. The
only copy that could be searched here is a transcript of its October 2015
revision (TN1216), and it could be read as far as the introduction and no
further. No text of "ECP5 and ECP5-5G sysCONFIG Usage Guide" could be
reached, so its sections on master SPI configuration, dual boot and multiple
boot were not read either. What these documents say on the following points
is therefore unknown here:

* Where the device looks for the golden pattern or for a jump. The jump's
  place in the last page rests on what ecpmulti writes (flash image run,
  ``runs/flash-image/``). The one vendor text found that names 0xFFFF00 is a
  knowledge-base article for the LatticeECP3 ("ECP3: Is there a way to
  actively select the configuration bitstream the LatticeECP3 loads from the
  attached SPI memory?"), which does not speak for the ECP5.
* Whether a primary without a preamble makes the device read the jump, and
  how many times the device tries a primary that fails its CRC check before
  it does. The first is the case of every interrupted update.
* Whether the primary must carry the multiboot bit or a BOOTADDR for the
  fallback to work, what BOOTADDR does at power-up, and whether an image may
  name its own address in it. The primary's BOOTADDR therefore has no vendor
  source, and the specification does not offer REFRESH as a way to run a new
  image.
* What a REFRESH over JTAG or a PROGRAMN pulse loads from a flash whose
  images carry the multiboot bit.
* The default read command and clock at power-up, and whether a bitstream
  can change them during the load. ``ecppack --spimode fast-read --freq
  38.8`` adds four bytes to the image (flash image run), which shows that the
  image can carry such a setting but not what the device does with it. The
  load time at power-up is not given for this reason.
* What the 256 bytes of 0xFF before every image are for. ecpmulti writes
  them, and a comment in its source attributes them to the vendor's tools.

These points must be read in the full documents or seen on a board before
the fallback is relied on in the field.

Resets
======

The reset sequencer on ctl holds one reset per domain (ctl, eth, rgmii_rx,
dsp, sram, link_l, link_r). Each is released after the domain's PLL has locked
and is synchronized into its domain. A host can hold any domain except ctl in
reset through the domain reset register. Every port into a domain refuses
transfers while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain held in reset
     - Effect
   * - dsp
     - outputs stop (links send zero words with the lost flag), frame lost,
       caches and descriptor FIFO flushed from the dsp side, bridge refuses
   * - sram
     - prefetch stops; during play the envelope ramp starts and the frame is
       marked lost after the current burst ends; caches flushed; the posted
       command FIFO and its arbiter are emptied and refuse writes, and a
       segment being assembled is dropped; the directory and sequence list
       keep their contents and a directory commit in progress completes
   * - link_l, link_r
     - that side's links send nothing until the phase finder has realigned;
       the phase finder's valid flag drops, and the reference monitor counts
       it as a lost lock, so the PLLs go to holdover, the frame is marked
       lost and re-arming waits as after a reference loss
   * - eth, rgmii_rx
     - host port stops; the reference monitor (on eth) reports loss

An sram reset during play reaches dsp through two synchronizers, and the
cycle in which it arrives fixes which segments still load:

.. list-table::
   :header-rows: 1

   * - Event
     - Clock edge
   * - reset applied in the sram core, once the burst in flight has ended
     - ``k``, at most seven sram cycles after the request (a write burst
       just granted)
   * - the reset leaves the send register in the core, and a copy of it for
       the ready flag
     - ``k + 1`` (sram)
   * - the reset lands at every cache, at the descriptor FIFO and in the
       copy for the ready flag
     - ``k + 2`` (sram)
   * - ready flag falls, and the caches and the descriptor FIFO raise their
       flush request
     - ``k + 3`` (sram)
   * - ``sram_ready_dsp`` falls, and the FIFO readers see the request
     - ``d``, the second dsp edge after ``k + 3``
   * - the sequencer takes the loss (frame lost, ramp cause), and every
       cache and the descriptor FIFO show empty
     - ``d + 1``
   * - step 0 of the ramp
     - the sample after the first step cycle at or after ``d + 1``
   * - first segment found empty
     - the load decision in a step cycle from ``d + 2`` on, so step 0 if
       ``d + 1`` falls in cycle 0 or 1, and the sample after it if ``d + 1``
       is the step cycle
   * - first gate without a descriptor
     - the plan cycle of the sample before it from ``d + 2`` on, which is
       always the gate due in the sample after step 0

The ready flag and the flush requests change on the same sram edge, so dsp
takes the loss in the cycle in which the FIFO readers start to show empty,
as in release 1.3. The reset request comes from ctl, which has no fixed
phase to the sample, so ``d + 1`` falls in each of the three dsp cycles.
From the request to the last cycle before step 0 it takes at most ten sram
cycles (seven to ``k`` and three to ``k + 3``) and five dsp cycles (two to
``d``, one to ``d + 1`` and at most two more to the step cycle), which is
83.3 + 55.6 = 138.9 ns, under five samples. The two stages add 16.7 ns to
the 122.2 ns of release 1.3. The caches show empty to the players from step
0 or from the sample after it, never later.

Image identity
==============

Every bitstream says which sources and settings it was made from. The flow
computes a 32-bit BUILD_ID before synthesis, passes it to ``amber_top`` as
the parameter ``BUILD_ID``, and ``ecppack`` writes the same value as the
device's USERCODE. A host reads it from block 0 (BUILD_ID at 0x0_0008,
"Controller interface", block 0), and JTAG reads the USERCODE without
touching the fabric. VERSION holds the release and is set in the RTL, while
BUILD_ID tells apart two images of the same release.

Inputs
------

The digest covers every file that the netlist and the bitstream are made
from and every setting that changes them. The files are listed, as paths
and glob patterns, in ``flow/build_id.inputs``:

.. list-table::
   :header-rows: 1

   * - Group
     - Files
   * - RTL and tables
     - ``rtl/*/*.sv``, ``rtl/tables/*.mem``, and ``flow/sources.mk``, which
       sets the order in which synthesis reads them
   * - synthesis
     - ``flow/cells/*``, ``flow/synth.tcl``
   * - constraints
     - ``constraints/amber.lpf``
   * - nextpnr hooks and the bound reference routes
     - ``flow/regions.py``, ``flow/global_check.py``, ``flow/placement_dump.py``,
       ``flow/reference_route.py``, ``flow/reference_legs.py``,
       ``flow/reference_route.tsv``
   * - place, route and pack
     - ``flow/pnr.sh``, ``flow/pnr_watch.py``, ``flow/pnr_limits.conf``,
       ``flow/build_id.mk``, ``flow/flow.mk``
   * - flash images
     - ``flow/flash_image.py``, ``flow/flash_image.json``
   * - the digest
     - ``flow/build_id.py``, ``flow/build_id.inputs``

.. list-table::
   :header-rows: 1

   * - Setting
     - Source
   * - ``seed``
     - the seed of the run (``flow/pnr_seed`` for the committed one)
   * - ``placer``, ``router``
     - ``PNR_PLACER`` and ``PNR_ROUTER`` of the flow, ``static`` and ``router1``
   * - ``lpf``
     - the path of the LPF among the files
   * - ``tool.yosys``, ``tool.nextpnr-ecp5``, ``tool.ecppack``
     - what ``yosys -V``, ``nextpnr-ecp5 --version`` and ``ecppack --version``
       print

Every line of the input list must match at least one file, or the digest
fails and nothing is built. It also fails when a nextpnr hook that a listed
shell script passes with ``--pre-place``, ``--pre-route`` or a similar
option is not listed, or when such a hook imports a Python module from its
own folder or names a ``flow/`` file in quotes that is not listed. A new hook
or route table is therefore added to the list before the next build can
run. In the same way, every make variable that a listed make file uses must
be set in listed files only, apart from the build folder ``BUILD`` and
make's own variables, so a setting of synthesis or place and route cannot
be kept in the ``Makefile`` or in a test's make file.

Documents, run records, testbenches, the host client, the ``Makefile`` and
the check targets in ``flow/checks.mk`` are not inputs, so changing them
(adding a step to ``make test``, for example) leaves BUILD_ID as it is.

Encoding
--------

The digest hashes a canonical listing. It has one line per input file,
sorted by path, with the SHA-256 of the file's content in hex, two spaces
and the path relative to the top of the tree. The settings follow as
``key=value`` lines sorted by key. Bits 30:0 of BUILD_ID are the first four
bytes of the SHA-256 of this listing, read big-endian, with bit 31 cleared.

Bit 31 is the dirty bit. It is set when any input file differs in content
or executable mode from its blob in ``HEAD`` (staged changes count), when an
input file is not in ``HEAD`` at all (untracked or ignored), or when the tree
is not the top of a git checkout, as with the copies that the planted-fault
runs make or a tree unpacked from an archive. Bits 30:0 do not depend on the
dirty bit, so a copy outside git has the same bits 30:0 as the commit whose
files it holds.

BUILD_ID changes when any byte of an input file changes, when a file starts
or stops matching a listed pattern, when the seed, placer or router changes,
and when any of the three tools prints another version. A different yosys
or nextpnr build that prints the same version text is not told apart. Each
seed has its own value, so each seed's netlist is a synthesis of its own.
For example, the clean tree of commit 53139e0 gives 0x49cfacd3 for seed 1
(the ``make pnr`` run of that commit), and ``make build-id-test`` on the same
files gave 0xc9cfacd3 for its copy outside git.

The flow writes the value as ``0x`` and eight hex digits to
``build/flow/seed-N/build_id`` and the listing beside it as
``build_id.list``. Both are rewritten only when their content changes, so a
make rule that depends on the value file remakes its target only after a
real change. The digest runs on every make, under ``make -n`` and
``make -q`` as well.

Use in the flow
---------------

Yosys reads the RTL with ``-G BUILD_ID=32'h...``, and ``ctl_regs`` takes
each bit from a kept LUT4 (``u_ctl_regs.g_build_id[k].u_bit``) whose inputs
are tied low and whose INIT is all ones or all zeros. Every value therefore
gives the same cells and nets, and only the 32 INIT words differ, so a new
digest alone moves no cell in place and route. Two syntheses of the same
tree with BUILD_ID 0x00000000 and 0x7fffffff gave 80,789 cells each, equal
in every cell, connection and net name apart from those INIT words
(``runs/identity/``). The netlist keeps a copy of the value and
listing it was made with (``amber_top.json.build_id`` and
``amber_top.json.build_id.list``), and place and route takes the LPF, placer
and router from that listing and the USERCODE from that value. When the static
placer fails, ``flow/pnr.sh`` places the design again with the heap placer,
except after the flow has stopped the run at its ceiling or progress rule
(``flow/pnr_limits.conf``). The digest holds the placer that was asked for,
and the manifest names the one that placed the design.

``ecppack --usercode`` writes the value into the bitstream, and the flow
writes ``amber.manifest.json`` beside each ``amber.bit``:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``release``
     - the release from the VERSION default of ``ctl_regs``, for example
       ``"1.2.0"``
   * - ``version``
     - the same as ``0x`` and eight hex digits, ``"0x00010200"``
   * - ``build_id``
     - BUILD_ID as ``0x`` and eight hex digits
   * - ``seed``
     - the seed, a number
   * - ``placer``, ``router``
     - the placer that placed the design and the router
   * - ``bitstream``
     - ``"amber.bit"``
   * - ``bytes``
     - the size of the bitstream file
   * - ``sha256``
     - the SHA-256 of the bitstream file in hex
   * - ``slot_image``, ``slot_bytes``, ``slot_sha256``
     - ``"amber.slot.bin"``, its size and its SHA-256 in hex
   * - ``factory_image``, ``factory_sha256``
     - ``"amber.flash.bin"`` and its SHA-256 in hex

The image keys follow the others and are written together, once both
images have been built ("Configuration flash and updates", section "Factory
image and slot image"). The USERCODE check compares them with the files
beside the bitstream.

The simulations take the committed seed's value as well. Each testbench top
passes its parameter ``BUILD_ID`` to ``amber_top``, the Verilator builds set
it with ``-GBUILD_ID``, and every case gets it as the plusarg
``+build_id=<hex>``.
