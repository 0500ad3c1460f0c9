# Run 29: the SRAM core under its pins

Commit 64174ea, `make pnr-seeds PNR_JOBS=4` in a clean build folder. The
fixes of run 28: the prefetcher's end-of-latch `done` set from zero
compares registered as the gate is latched, a placement region that keeps
the SRAM core's logic, flops and distributed RAM (2,361 TRELLIS_COMB,
2,394 TRELLIS_FF, 24 TRELLIS_RAMW) in tiles x 30 to 96, y 2 to 24 under the
SRAM pins ("Floorplan", section "SRAM core"), and both flops of the receive
MAC's writing flag kept, with its event leaving from a flop of its own.

| Seed | Routing (s) | Run time (s) | Result | sram_core_clk | rx_clk | eth_clk |
|---|---:|---:|---|---:|---:|---:|
| 1 | 419 | 1,178 | PASS | 143.0 | 150.2 | 132.1 |
| 2 | 446 | 1,165 | PASS | 139.6 | 167.8 | 129.2 |
| 3 | 389 | 1,195 | FAIL | 136.6 | 157.2 | 123.3 |
| 4 | 385 | 1,079 | FAIL | 147.1 | 178.0 | 123.6 |

sram now passes every seed by 14 to 23 per cent, where run 28 gave 114.2
to 125.5 MHz and release 1.3 118.3 to 124.9. rx_clk passes every seed.
The two misses are eth, inside the protocol engine: on seed 3 from a
request word of `net_rx` through the read-pending and fill-block logic into
a record's reserved flag (eight LUT levels), and on seed 4 from the job
flag through the answer and free-head logic into the reset of a record's
session flops 29 columns and 27 rows away:

    clk-to-q  0.40  0.40 Source u_host.u_engine.job_valid_TRELLIS_FF_Q.Q
    routing   1.06  4.42 Net u_host.u_engine.free_head (73,44) -> (72,35)
    routing   2.85  7.80 Net u_host.u_engine.free_head_LUT4_D_1_Z_LUT4_D_Z (72,35) -> (43,62)
    setup     0.29  8.09 Source u_host.u_engine.rec_session[0]_TRELLIS_FF_Q_7.LSR

These are among the paths that the host port's out-of-context work at 166
MHz gives register stages (the record clear a cycle after a buffer is
freed, the header words captured a cycle behind the write;
`runs/ooc-host/`), which run 30 takes. Every seed routes to the end in 385
to 446 s of router1, with no hold violation, every bounded crossing within
its bound, all 12 promoted clocks on global networks and no net without a
wire. Utilization: 42,816 TRELLIS_COMB and 47,431 TRELLIS_FF.
