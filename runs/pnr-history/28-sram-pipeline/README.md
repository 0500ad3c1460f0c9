# Run 28: the registered SRAM pipeline

Main at e53efc4 with the registered SRAM pipeline (commit ed23614) merged,
`make pnr-seeds PNR_JOBS=4` in a clean build folder. The word strobe, word,
flush and reset now leave send registers in the SRAM core and land in
registers at each cache, the caches' fill and flags come back through a
register at each end, and the arbiter keeps credits for the bursts not yet
counted ("Design specification", section "SRAM and prefetch").

| Seed | Routing (s) | Run time (s) | Result | Worst clock against its target |
|---|---:|---:|---|---|
| 1 | 477 | 1,134 | FAIL | sram_core_clk 118.67 MHz against 120 |
| 2 | 560 | 1,334 | PASS | sram 125.50, eth 145.41, dsp 103.19 |
| 3 | 491 | 1,267 | FAIL | sram_core_clk 114.23 MHz against 120 |
| 4 | 515 | 1,298 | FAIL | rx_clk 109.33 MHz against 125 |

The cross-die sram paths of release 1.3 are gone from the reports. The
sram misses of seeds 1 and 3 are a path inside the prefetcher, from the
gate duration register through the zero compares of the duration and of
the tone's segment count into a tone's `done` flag at the end of the latch
(six LUT levels, 1.48 ns of logic). Its routing is 7.28 ns on seed 3,
because the placer spread the prefetcher's per-tone logic from row 18 to
row 71, towards the caches that its return registers face:

    clk-to-q  0.40  0.40 Source u_sram.u_core.u_prefetcher.gate_duration_TRELLIS_FF_Q_23.Q
    routing   1.79  4.50 Net ...latch_end_..._C[3] (58,18) -> (58,56)
    routing   2.20  6.88 Net ...latch_end_..._1_C[3] (58,56) -> (32,71)
    routing   1.40  8.46 Net ...latch_end_..._D_Z[3] (32,71) -> (32,47)
    setup     0.00  8.75 Source u_sram.u_core.u_prefetcher.done_TRELLIS_FF_Q_7.DI

The rx_clk miss of seed 4 is the receive MAC's `writing` flop, 43 tiles
from the frame checks that form its next value. Release 1.3 gave the FIFO
its own kept copy of that flop, but synthesis merged the frame checks'
flop, which was not kept, into the kept copy, so the netlist has only
`writing_fifo_TRELLIS_FF_Q` and the fix of run 26 never took effect:

    routing   3.16  3.56 Net u_host.u_mac_rx.writing (117,42) -> (74,17)
    routing   3.00  8.86 Net u_host.u_mac_rx.writing_fifo_TRELLIS_FF_Q_LSR (74,18) -> (117,42)

eth passes on every seed, with 1.45 and 1.52 MHz to spare on seeds 1 and
4, through the protocol engine's answer and free-head logic into the
reset of its record registers. Every seed routes to the end in 477 to
560 s of router1, with no hold violation, all 12 promoted clocks on
global networks and no net without a wire. Utilization of seed 1: 42,848
TRELLIS_COMB and 47,406 TRELLIS_FF (release 1.3: 42,452 and 46,371).

Fixes for the next run: the zero compares registered where the duration
and the counts are latched, both flops of the MAC's writing flag kept, and
a placement region for the SRAM core under its pins.
