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
``host_port``                  eth       Ethernet host port (idle in this release)
``sram_core``                  sram      controller, prefetcher, tables, arbiter
``command_fifo``               ctl/sram  posted command FIFO
``segment_cache``              sram/dsp  16-segment FIFO per tone
``descriptor_fifo``            sram/dsp  gate descriptors
``sram_io``                    sram      I/O registers, forwarded clock
``dsp_core``                   dsp       sequencer, players, ramp, capture, registers
``dsp_datapath``               dsp       tone engines, frame unit, mixers, conditioning
``tone_engine``                dsp       spline evaluator, phase accumulator, sin/cos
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

Posted command port
===================

Writes to block 1 reach ``command_fifo`` in ctl as ``post_valid``,
``post_addr`` (16 bits), ``post_data`` (32 bits) and ``post_ready``. A write
is accepted in a cycle with both valid and ready. ``post_ready`` is low while
the FIFO is full or sram is in reset, and ``post_refused`` is high while sram
is in reset, so the bus can refuse at once instead of waiting.

Cache and descriptor read ports in dsp
======================================

Each of the sixteen caches shows its oldest segment (show-ahead):
``seg_valid``, ``seg_data`` (144 bits, word 0 in 35:0) and ``seg_pop``. The
descriptor FIFO does the same with ``desc_valid``, ``desc_data`` (type
``descriptor_t`` in the package) and ``desc_pop``. ``armed`` is the sram
side's armed flag synchronized into dsp.

Ring write port in dsp
======================

``dsp_core`` writes each side's ring once per sample, in the cycle where
``cycle == 2``, with the slot index (sample count modulo 3), the 8-bit tag
(sample count modulo 256), the status bits (frame lost, gate active, frame
start) and the I and Q samples of the side's four ions.
