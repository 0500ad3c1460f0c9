# sram_subsystem out of context

`sram_subsystem` synthesized alone (yosys `read_slang`, `synth_ecp5 -nowidelut`)
and placed and routed with nextpnr-ecp5 on the LFE5U-85F, CABGA756, grade 8,
out of context, seed 1. Each clock is constrained a third above its rate.

    make -f flow/ooc/sram.mk BUILD=build/sram ooc-sram

The I/O cells need pins, so this run builds the I/O registers from fabric
flops (`AMBER_FABRIC_IO`) and leaves the DQ tristate out. The IDDRX1F to
sram transfer and the pin paths are therefore not timed here. Their budget is
in the SRAM I/O timing budget document.

## Result

The sram clock misses its 160 MHz target. It is above its 120 MHz rate, and
dsp and ctl pass.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| sram | 160 | 131.35 (fail) |
| dsp | 120 | 156.69 |
| ctl | 67 | 148.59 |

| Resource | Used |
|---|---|
| LUT4 (TRELLIS_COMB, with carry and RAM cells) | 3,875 (2,555 LUT4 after synthesis) |
| Flip-flops | 7,388 |
| DP16KD | 28 (16 caches, 2 command FIFO, 8 tone, 1 duration, 1 sequence) |
| TRELLIS_DPR16X4 | 87 (descriptor FIFO, staging entry, tone state) |
| MULT18X18D | 0 |

## Runs

| Run | sram (MHz) | Critical path |
|---|---|---|
| 1 | 108.93 | ARM decode to the flush of every cache and the prefetcher |
| 2 | 136.80 | sequence RAM read through yosys read-write bypass logic |
| 3 | 139.35 | command decode to the sequence RAM write port |
| 4 | 131.35 | controller ready to the read grant and tone state update |

Run 1 also showed the `armed` crossing fed from LUTs (`u_armed.d`), a
glitch hazard. Between runs 1 and 2 the flush, the armed flag and the
reader's decoded write pointer were registered. Run 3 added `no_rw_check` to
the tables, which the table owner makes safe. Run 4 registered the table
writes, and the remaining path is the grant itself:

    clk-to-q  0.40  0.40 Source u_core.u_controller.active_TRELLIS_FF_Q.Q
    ...
    logic     0.18  4.29 Source u_core.u_prefetcher.read_grant_LUT4_Z.F

An earlier synthesis also mapped the cache word select (`landed_word*36`) to
16 multipliers, and the select was rewritten as a loop.

## Not yet done

The grant path needs its decision registered a cycle ahead of the
controller's ready (the ready is known a cycle early because bursts are four
words). Only seed 1 was run.
