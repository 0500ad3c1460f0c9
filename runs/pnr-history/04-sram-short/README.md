# Fourth full run: dsp met, sram 11 % short, two seeds never finished routing

Commit 8931748, with every multiplier operand and product registered. We ran
seed 1 three ways on one netlist, and seeds 2, 3 and 4 with the default flow
(static placer, router1).

| Run | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | Result |
|---|---:|---:|---:|---:|---:|---|
| seed 1, static, router1 | 98.61 | 107.34 | 196.54 | 189.72 | 157.83 | sram fails, 2617 s |
| seed 1, static, router2 | | | | | | 4,600 overused wires after 20 iterations and rising, stopped |
| seed 1, heap, router1 | | | | | | placer estimates 20 % below static (dsp 56.0, sram 65.7), stopped |
| seed 4, static, router1 | 100.79 | 113.30 | 237.59 | 178.92 | 162.89 | sram fails |
| seeds 2 and 3, static, router1 | | | | | | 99,700 and 141,300 arcs left, not falling after 35 minutes of routing, stopped |

The registered multipliers fixed dsp (88.79 MHz in the third run). sram got
worse (124.56 MHz before), and its critical path in seed 1 runs from the
command FIFO output through the command decode to the clock enable of the
144-bit write data register, 7.30 ns of it routing:

    clk-to-q  0.40  0.40 Source u_sram.u_command_fifo.u_fifo.rd_data_TRELLIS_FF_Q.Q
    ...
    routing  1.50  7.55 Net u_sram.u_core.write_pending_TRELLIS_FF_Q_DI[2] (32,36) -> (37,23)
    routing  1.58  9.32 Net ...write_pending_TRELLIS_FF_Q_DI_LUT4_D_1_Z (37,23) -> (33,8)
    setup    0.00  9.32 Source u_sram.u_core.write_data_TRELLIS_FF_Q_85.CE

The fix that followed stages each command with its decode for one cycle
before it runs, loads the write data register in every free slot, registers
the controller's ready and the cache write strobes and picks each grant a
cycle ahead. Out of context the sram clock went from 133.2 to 160.4 MHz (run
record of the SRAM subsystem). We keep the static placer and router1, since
the other two did worse here.
