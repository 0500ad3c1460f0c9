=================
RTL structure
=================

The RTL is SystemVerilog under ``rtl/``, one module per file, with shared
types and constants in ``rtl/common/amber_pkg.sv``. Each clock domain has one
core module, and the top level ``amber_top`` holds the clocking, the I/O cells
and the crossings between cores.

=============================  ========  =========================================
Module                         Domain    Contents
=============================  ========  =========================================
``amber_top``                  all       ports, PLLs, I/O cells, cores, crossings
``clocking``                   all       EHXPLLL A to D, holdover switch
``link_clocking``              link      ECLKSYNCB, CLKDIVF, ALIGNWD control
``sample_phase_finder``        each      epoch sampling, free-running counters
``reset_sequencer``            ctl       one reset per domain
``ref_monitor``                eth       period and frequency checks, re-arm rules
``reg_bus``                    ctl       block decode, posted writes, bridges
``reg_bridge``                 ctl/any   request and acknowledge crossing
``post_arbiter``               ctl       command FIFO write port: bus posts and
                                         segment block entries
``flash_engine``               ctl       configuration flash access, page buffer,
                                         SPI frames through USRMCLK
``host_port``                  eth       Ethernet host port, block 6 registers
``jtag_bridge``                jtck/ctl  register access over JTAG (ER1), second bus master
``sram_core``                  sram      controller, prefetcher, tables, arbiter,
                                         send registers to the caches
``table_ram``                  sram      table block RAMs with output registers
``command_fifo``               ctl/sram  posted command FIFO
``segment_cache``              sram/dsp  16-segment FIFO per tone, landing and
                                         return registers
``descriptor_fifo``            sram/dsp  gate descriptors
``sram_io``                    sram      I/O registers, forwarded clock
``dsp_core``                   dsp       sequencer, players, ramp, capture, registers
``dsp_datapath``               dsp       tone engines, frame unit, mixers, conditioning
``tone_engine``                dsp       spline evaluator, phase accumulator, phase
                                         step, sin/cos
``frame_unit``                 dsp       frame time, drift, update queue, trees
``capture_buffer``             dsp/ctl   2048 complex samples per ion
``sample_ring``                dsp/link  three-slot ring per side
``link_framer``                link      lane words, frame clock, ODDRX2F
=============================  ========  =========================================

Sample-rate signals in dsp
==========================

``sample_phase_finder`` in dsp gives ``cycle`` (0, 1, 2) and a free-running
sample count. A sample-rate signal is registered in the cycle where ``cycle ==
2`` and holds for the three cycles of the next sample. A stage that takes
such a signal and registers its result the same way adds one sample of
latency. Every module documents its latency in samples at its ports.

Tone engine
===========

Each tone engine evaluates its spline in the sample that its inputs
describe. Its phase path runs one sample behind, because the frame unit's
commit strobe and drift step for sample ``n`` only arrive during sample
``n + 1``, and the table read and the first-order correction take two more
samples. The sine, cosine and amplitude of sample ``n`` are therefore
registered in cycle 1 of sample ``n + 3``.

The phase step of a segment moves only the angle that addresses the table.
The accumulator never sees it, so a step does not add up from one segment
to the next. The engine keeps the flag code of every segment it loads, and
in cycle 2 of sample ``n`` it registers which step sample ``n`` takes: A for
code 1, B for code 2, and none for code 0, for codes 3 to 15 and for a tone
that holds (``amp_zero`` set). A sample travels down the phase path as
follows:

==================  =========================================================
Sample, cycle       Phase path of sample ``n``
==================  =========================================================
``n``, 2            step choice registered
``n + 1``, 2        ``φ(n)`` (or the start phase) into ``phase_now``, and bits
                    31:12 of ``φ(n)[47:16]`` plus the chosen step into the
                    20-bit ``angle`` register
``n + 2``, 0        table read at ``angle[17:8]``, residual and quadrant
                    registered from ``angle``, ``φ(n + 1)`` formed from
                    ``phase_now``
``n + 2``, 1 to     table outputs, products, signed terms, sum
``n + 3``, 1
==================  =========================================================

The angle is ``θ[47:28]`` of the specification, and the twelve bits of the
sum below it are there only for their carry. It takes the place that
``phase_now[47:28]`` had in release 1.0, so the engine's latency, the
datapath's ``LATENCY`` and the trigger latency are unchanged. The start
phase and both step registers are read from ``dsp_datapath`` in cycle 2 of
sample ``n + 1``, the same cycle in which the tree inputs are valid.

Register target port
====================

Every domain core takes register accesses through the same port, in its own
clock domain. The offset is the low 16 bits of the bus address.

===============  ====  ===================================================
Signal           Dir   Meaning
===============  ====  ===================================================
``reg_req``      in    one-cycle request
``reg_write``    in    write when set, read otherwise
``reg_addr``     in    16-bit offset in the block
``reg_wdata``    in    32-bit write data
``reg_ack``      out   one-cycle acknowledge, exactly one per request
``reg_rdata``    out   read data, valid with ``reg_ack``
``reg_error``    out   with ``reg_ack``: address not decoded or value refused
===============  ====  ===================================================

A target acknowledges within 64 of its cycles. Requests never overlap.

Block 2 decode in dsp
---------------------

``dsp_regs`` answers offsets from 0x0400 up and passes the lower ones to
``dsp_datapath`` in the same cycle. The datapath hands the ftw words (tone
offsets 0 and 1) and the frame registers to the frame unit and keeps the
tone and ion registers. We call the cycle in which ``reg_req`` is high the
request cycle ``r``. The datapath decodes the address in cycle ``r`` into
registers, writes at the end of ``r + 1`` and acknowledges in ``r + 2``. A
read gathers the tone and ion fields at the end of ``r + 1`` and
acknowledges in ``r + 3``.

Writes to PHASE_STEP_A and PHASE_STEP_B take one more cycle, because of
the rule that refuses them while the controller is armed or playing:

=========  ==================================================================
Cycle      Phase step write
=========  ==================================================================
``r``      ``armed`` and ``playing`` sampled, the levels that a DSP_STATUS
           read requested in the same cycle returns
``r + 1``  commit or refusal registered
``r + 2``  step register and its read-back copy written at the end of the
           cycle
``r + 3``  acknowledge, ok or error
=========  ==================================================================

``playing`` falls at the end of cycle 2 of the last sample played, ``n``.
The first request cycle that can pass the rule is therefore cycle 0 of
sample ``n + 1``, and its write lands at the end of cycle 2 of that sample.
That is the edge at which the tone engines register the angle of sample
``n``, so they still add the old step. A write landing a cycle earlier
would reach the angle of sample ``n``.

The tone engines need all 32 step registers at once, so they are
flip-flops. Reads come from a copy in distributed RAM (16 DPR16X4) that
every allowed write also updates, which in the unit budget's synthesis
takes 678 LUT4 positions fewer than a read multiplexer over the 1024
flip-flops. The RAM has no reset, and a flag per register, cleared by the
dsp reset, makes it read zero until its first write after the reset.

Posted command port
===================

Entries for ``command_fifo`` come from two sources on ctl: the posted writes
of ``reg_bus`` (block 1 writes of the host port's bus master and of JTAG) and
the segment block entries of ``host_port``. ``post_arbiter`` puts both into
one output register, which drives the FIFO's write port. Every signal between
the three is a flop at its source.

Each source offers an entry with ``valid``, a 16-bit offset and 32-bit data,
and the entry is taken in a cycle with valid and the arbiter's ``ready``
high. Both readies are flops and are high together whenever the FIFO has room
and sram is out of reset, so a bus write is taken in the cycle it is offered
and a posted write still takes four ctl cycles on the bus. When both sources
deliver in the same cycle, the host port's entry goes into the output
register and the bus write into a holding register, which goes out in the
next cycle while both readies are low. Only different masters can meet
there, because the host port never offers a bus write and a block entry at
once, and their order is free. ``refused`` tells a source that sram is in
reset, so that it can answer not ready at once instead of waiting. The output
register is written into the FIFO in the next cycle and never waits:
``post_room`` is high only while eight entries are free, which covers the
entries the arbiter can have promised on a room flag two cycles old. An
entry that reaches the FIFO during an sram reset is dropped with the FIFO's
contents.

==================  =====  ====================================================
Signal              Dir    Meaning (at the FIFO)
==================  =====  ====================================================
``post_valid``      in     the output register holds an entry
``post_addr``,      in     block 1 offset and data
``post_data``
``post_room``       out    at least eight entries free, the FIFO running
``post_refused``    out    sram in reset, synchronized into ctl
``post_empty``      out    the write-side count was zero and nothing was
                           written in the cycle before
==================  =====  ====================================================

The arbiter also gives the host port ``direct_pending``, high while the
output register holds one of its entries, and gives the bus ``drained``,
high when neither the output and holding registers nor the host port's
offered entry hold anything and the FIFO was empty. It counts the two
cycles an entry needs to show in ``post_empty``. The sram bridge holds a
block 1 read until ``drained`` is high. The write-side count falls only once
the reader's pointer has crossed back, so ``drained`` never shows empty
early.

Cache and descriptor read ports in dsp
======================================

Each of the sixteen caches shows its oldest segment (show-ahead):
``seg_valid``, ``seg_data`` (144 bits, word 0 in 35:0) and ``seg_pop``. The
descriptor FIFO does the same with ``desc_valid``, ``desc_data`` (type
``descriptor_t`` in the package) and ``desc_pop``, and ``desc_flush`` empties
it and every cache from the dsp side. ``armed_dsp`` is the sram side's armed
flag synchronized into dsp. The gate sequencer combines it with
``desc_valid`` and the ``seg_valid`` of every tone that the first gate plays
into its register ``start_ready``, which gates the start trigger and is the
``armed`` that ``dsp_core`` reports.

Core to caches in sram
======================

The caches are placed beside their tones, across the die from
``sram_core``, so every signal between them runs from a register to a
register. ``sram_core`` sends from registers of its own, and each
``segment_cache`` lands what it receives in registers before any decode
(``reset_landed``, ``flush_landed``, ``word_valid_landed``,
``word_data_landed``). Its run flag, fill count and reader-flush flag leave
from registers at the cache, and the prefetcher registers them again
(``returned_run``, ``returned_count``). The descriptor FIFO lands the reset
and the flush in the same way. These registers are marked keep, because the
sixteen landing copies of a net have the same input, and synthesis would
otherwise merge them into one register beside a single cache.

==============================  =====  ===================================================
``sram_core`` port              Dir    Meaning
==============================  =====  ===================================================
``cache_reset``                 out    sram reset, send register
``cache_flush``                 out    the prefetcher's flush, send register
``cache_write[15:0]``           out    word strobe per tone, send register of the
                                       controller's ``return_strobe``
``cache_word[35:0]``            out    returned SRAM word, send register
``cache_run[15:0]``             in     each cache's run flag, from its return register
``cache_count[15:0][4:0]``      in     each cache's fill count, from its return register
``cache_reader_flush[15:0]``    in     each cache's reader-flush flag, from its return
                                       register
``desc_reader_flush``           in     the descriptor FIFO's reader-flush flag, direct
==============================  =====  ===================================================

A word, a flush or the reset therefore reaches a cache two sram cycles after
it leaves the controller or the prefetcher, and the prefetcher sees a cache's
flags two cycles after the cache had them. The arbiter's credits cover the
bursts in between ("Design specification", section "SRAM and prefetch").

Ring write port in dsp
======================

``dsp_core`` writes each side's ring once per sample, in the cycle where
``cycle == 2``, with the slot index (sample count modulo 3), the 8-bit tag
(sample count modulo 256), the status bits (frame lost, gate active, frame
start) and the I and Q samples of the side's four ions.

Ports between cores
===================

These are the ports that ``amber_top`` connects. Inside a core the owner is
free. Arrays are packed, index ``[t]`` for tones and ``[i]`` for ions.

``sram_subsystem`` (sram, with ctl and dsp sides)
-------------------------------------------------

====================================  =====  ==========  =====================================================
Port                                  Dir    Domain      Meaning
====================================  =====  ==========  =====================================================
``ctl_clk``, ``ctl_rst``              in     ctl
``post_valid``, ``post_addr[15:0]``,  in     ctl         posted command port, from
``post_data[31:0]``                                      ``post_arbiter``
``post_room``, ``post_refused``,      out    ctl
``post_empty``
``sram_clk``, ``sram_rd_clk``         in
``sram_rst_req``                      in     sram        reset request, already synchronized; the core applies
                                                         it after the current burst
``sram_in_reset``                     out    sram        internal reset applied
``reg_*``                             both   sram        register target port (reads of block 1)
``dsp_clk``, ``dsp_rst``              in     dsp
``seg_valid[15:0]``,                  out    dsp         cache read ports
``seg_data[15:0][143:0]``
``seg_pop[15:0]``                     in     dsp
``desc_valid``, ``desc_data``         out    dsp         descriptor FIFO (``descriptor_t``)
``desc_pop``                          in     dsp
``desc_flush``                        in     dsp         one-cycle pulse, the ramp ended the sequence; flushes
                                                         the descriptor FIFO and every cache
``armed_dsp``                         out    dsp         the sram side's armed flag, synchronized
``sram_ready_dsp``                    out    dsp         sram out of reset
``playing_dsp``                       in     dsp         a frame is running (gate or wait)
``sram_clk_out``                      out    pin         forwarded inverted clock (ODDRX1F)
``sram_a[19:0]``, ``sram_ce_n``,      out    pin         from I/O registers
``sram_we_n``, ``sram_adv_ld_n``,
``sram_oe_n``, ``sram_bw_n[3:0]``,
``sram_cke_n``, ``sram_zz``
``sram_dq[35:0]``                     inout  pin
====================================  =====  ==========  =====================================================

``dsp_core`` (dsp)
------------------

====================================  =====  ==========  =====================================================
Port                                  Dir    Domain      Meaning
====================================  =====  ==========  =====================================================
``clk``                               in     dsp
``rst_early``                         in     dsp         ``dsp_rst`` one cycle ahead, registered again by every
                                                         unit of the core as its own reset copy
``cycle[1:0]``, ``slot[1:0]``,        in     dsp         from the dsp sample phase finder: cycle in sample,
``tag[7:0]``, ``phase_valid``                            sample count modulo 3 and 256, phase found
``trigger_pin[3:0]``                  in     pin         raw trigger inputs
``seg_*``, ``desc_*``,                both   dsp         to ``sram_subsystem``
``armed_dsp``, ``sram_ready_dsp``,
``playing_dsp``
``reference_loss``                    in     dsp         synchronized loss (reference, PLL or phase mismatch)
``rearm``                             in     dsp         one-cycle pulse, host re-arm accepted by ctl
``frame_lost``, ``armed``,            out    dsp         status levels; ``armed`` is the sequencer's
``playing``, ``waiting``                                 ``start_ready``
``error_summary``                     out    dsp         any sticky dsp error set
``reg_*``                             both   dsp         register target port of block 2
``cap_clk``, ``cap_rst``              in     ctl
``cap_req``, ``cap_addr[13:0]``       in     ctl         capture read, ``addr = 2048i + k``
``cap_ack``, ``cap_rdata[31:0]``      out    ctl
``ring_we``, ``ring_slot[1:0]``,      out    dsp         ring write, once per sample in cycle 2
``ring_tag[7:0]``,
``ring_status``
``ring_i[7:0][15:0]``,                out    dsp         ions 0 to 3 go to the left ring, 4 to 7 to the right
``ring_q[7:0][15:0]``
====================================  =====  ==========  =====================================================

``dsp_datapath`` (dsp, inside ``dsp_core``)
-------------------------------------------

Every input below describes sample ``n`` and is registered in cycle 2 of
sample ``n − 1``. The outputs of sample ``n`` appear ``LATENCY`` samples later
(a localparam of the module): ``status_out`` registered in cycle 2, and
``out_i`` and ``out_q`` a cycle later, in cycle 0 of the next sample, because
the conditioning copies its inputs next to its multipliers first. The rings
and the capture buffer read all three in cycle 2 of that sample.

====================================  =====  =====================================================
Port                                  Dir    Meaning
====================================  =====  =====================================================
``clk``, ``cycle[1:0]``               in
``rst_early``                         in     the dsp reset one cycle ahead, for the local copies
``frame_start``                       in     sample ``n`` is frame sample 0: load start phases,
                                             clear the frame time, discard queued updates
``seg_load[15:0]``                    in     tone ``t`` loads ``seg_words[t]``; ``A(n)`` comes from
                                             the loaded ``y0``
``seg_words[15:0][143:0]``            in     segment words, word 0 in 35:0
``amp_zero[15:0]``                    in     tone ``t`` has ``A(n) = 0``
``envelope[17:0]``                    in     ``E(n)``
``status_in``                         in     ``sample_status_t`` of sample ``n``, delayed with the data
``armed``, ``playing``                in     the levels of DSP_STATUS bits 0 and 1, for the phase step
                                             write rule
``reg_*``                             both   register target port, offsets below 0x0400 of block 2
``out_i[7:0][15:0]``,                 out    conditioned samples
``out_q[7:0][15:0]``
``status_out``                        out    ``status_in`` delayed by ``LATENCY``
``frame_time[47:0]``                  out    frame time of the sample now entering
``updates_discarded``                 out    one-cycle pulse per update discarded by a frame start
====================================  =====  =====================================================

``reg_bus`` (ctl)
-----------------

An arbiter in ``amber_top`` puts ``host_port`` and ``jtag_bridge`` in front
of the bus. The owner is decided between accesses and kept until its
acknowledge, and the host port wins when both ask at once. The master side
takes ``m_req``, ``m_write``, ``m_addr[19:0]``, ``m_wdata``
and returns ``m_ack``, ``m_rdata`` and ``m_status[1:0]`` (bus status codes in
the package). The host port, or the testbench's bus-functional model, holds
``m_req`` until ``m_ack``. Block 0 goes to ``ctl_regs`` and block 5 to the
capture read port in ctl. Block 1 writes go to ``post_arbiter`` and block 1
reads, blocks 2, 3 and 4 through ``reg_bridge`` instances to the target ports
of sram, dsp, link_l and link_r. Each bridge takes its target's clock, reset
and a ready flag (high when the target is out of reset), and a hold input,
which only the sram bridge uses, driven by the arbiter's ``drained``.

``flash_engine`` (ctl)
----------------------

``ctl_regs`` passes the block 0 accesses of 0x0010 to 0x0013 and 0x0040 to
0x007F to the engine, which answers them in the request cycle without a
register. ``ctl_regs`` registers that answer, so these registers are
answered with the same timing as the rest of block 0. The SPI clock goes to
``USRMCLK u_flash_clock`` in ``amber_top``, because the CCLK pin has no
other user path after configuration.

=================  =====  ====================================================
Port               Dir    Meaning
=================  =====  ====================================================
``clk``, ``rst``   in     ctl and its reset
``reg_req``        in     request cycle of an engine register (from
                          ``ctl_regs``)
``reg_write``      in     the access is a write
``reg_addr[6:0]``  in     block 0 offset, bits 6:0
``reg_wdata``      in     write data
``reg_rdata``      out    read data, combinational in the request cycle
``reg_error``      out    error answer, combinational in the request cycle
``spi_clk``        out    SCK, ctl/4, low between frames
``spi_cs_n``       out    chip select, high from configuration and in reset
``spi_mosi``       out    data to the flash
``spi_miso``       in     data from the flash
=================  =====  ====================================================

===========================  ===========================  ===========  =================================
``flash_engine`` parameter   ``amber_top`` parameter      Default      Meaning
===========================  ===========================  ===========  =================================
``SLOT_FIRST_SECTOR``        ``FLASH_SLOT_FIRST_SECTOR``  0            first sector of the update slot
``SLOT_LAST_SECTOR``         ``FLASH_SLOT_LAST_SECTOR``   63           last sector of the update slot
``POLL_LIMIT_CYCLES``        ``FLASH_POLL_LIMIT_CYCLES``  200,000,000  poll limit in ctl cycles (4 s)
===========================  ===========================  ===========  =================================

``host_port`` (eth, rgmii_rx, ctl)
----------------------------------

``host_port`` is the bus master of the register protocol and the target of
block 6. Its blocks and their interfaces are described in "Host port".

==============================================  =====  ==========  ==================================
Port                                            Dir    Domain      Meaning
==============================================  =====  ==========  ==================================
``eth_clk``, ``eth_rst``                        in     eth
``rx_clk``, ``rx_rst``                          in     rgmii_rx
``ctl_clk``, ``ctl_rst``                        in     ctl
``m_req``, ``m_write``, ``m_addr[19:0]``,       out    ctl         register bus master
``m_wdata[31:0]``
``m_ack``, ``m_rdata[31:0]``,                   in     ctl
``m_status[1:0]``
``direct_valid``, ``direct_addr[15:0]``,        out    ctl         segment block entries to
``direct_data[31:0]``                                              ``post_arbiter``
``direct_ready``, ``direct_refused``,           in     ctl
``direct_pending``
``reg_req``, ``reg_write``,                     in     ctl         block 6 target port
``reg_addr[15:0]``, ``reg_wdata[31:0]``
``reg_ack``, ``reg_rdata[31:0]``,               out    ctl
``reg_error``
``tx_data_rise[3:0]``, ``tx_data_fall[3:0]``,   out    eth         to the RGMII output cells
``tx_ctl_rise``, ``tx_ctl_fall``
``rx_data_rise[3:0]``, ``rx_data_fall[3:0]``,   in     rgmii_rx    from the RGMII input cells
``rx_ctl_rise``, ``rx_ctl_fall``
``mdc``, ``mdio_out``, ``mdio_oe``              out    eth
``mdio_in``                                     in     eth
``phy_reset_n``                                 out    eth
``eeprom_scl``, ``eeprom_sda_oe``               out    eth         open drain, low when set
``eeprom_scl_in``, ``eeprom_sda_in``            in     eth
``phy_int_n``                                   in     eth
``status_led``                                  out    eth         ``led[3]``
==============================================  =====  ==========  ==================================

Top-level ports
===============

=====================================  =====  ==============  ====  ===========================
Port                                   Dir    I/O standard    Bank  Use
=====================================  =====  ==============  ====  ===========================
``ref_clk``                            in     LVDS25          7     10 MHz reference, C5 (D5)
``xo_clk``                             in     LVCMOS33        1     25 MHz oscillator, B29
``sram_clk``                           out    LVCMOS33        0     forwarded SRAM clock
``sram_a[19:0]``                       out    LVCMOS33        0
``sram_ce_n``, ``sram_we_n``,          out    LVCMOS33        0
``sram_adv_ld_n``, ``sram_oe_n``,
``sram_bw_n[3:0]``, ``sram_cke_n``,
``sram_zz``
``sram_dq[17:0]``                      inout  LVCMOS33        0
``sram_dq[35:18]``                     inout  LVCMOS33        1
``rgmii_txc``, ``rgmii_tx_ctl``,       out    LVCMOS33        1
``rgmii_txd[3:0]``
``rgmii_rxc``                          in     LVCMOS33        1     PCLKT1_0 (A18)
``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``   in     LVCMOS33        1
``mdc``                                out    LVCMOS33        1
``mdio``                               inout  LVCMOS33        1
``trigger[3:0]``                       in     LVCMOS33        4     trigger 0 starts a frame
``marker[1:0]``                        out    LVCMOS33        4     frame start, gate active
``eeprom_scl``, ``eeprom_sda``         inout  LVCMOS33        4     open drain
``phy_reset_n``                        out    LVCMOS33        4
``phy_int_n``                          in     LVCMOS33        4
``led[3:0]``                           out    LVCMOS33        4     reference good, frame lost,
                                                                    playing, host status light
``link_data[7:0]``                     out    LVDS25          6     links 0 and 1, lane ``4k+j``
``link_clk[1:0]``                      out    LVDS25          6     frame clocks of links 0, 1
``link_data[15:8]``                    out    LVDS25          3     links 2 and 3
``link_clk[3:2]``                      out    LVDS25          3     frame clocks of links 2, 3
``flash_cs_n``                         out    LVCMOS33        8     flash chip select, AJ3
``flash_mosi``                         out    LVCMOS33        8     flash data in, AK2
``flash_miso``                         in     LVCMOS33        8     flash data out, AJ2
=====================================  =====  ==============  ====  ===========================

Only the true side of each LVDS pair is a port. The LPF gives it the pin of
the pair's A side, and the complement takes the B side.
