# Run 32: the pipelined gate walk alone

Place and route of the new prefetcher walk before the other release 1.5
fixes were merged: release 1.4's RTL and flow with the walk pipeline, the
duration table's segment bit, the table owner's turn rule and the
descriptor push flop (the RTL of commit 7a3bbea, built uncommitted as
BUILD_ID 0x1e079510 on seed 1). `make pnr-seeds PNR_JOBS=4` in a worktree
with its own build folder, with the records written outside the
repository and copied here. It was run to see whether the walk costs the
sram clock its margin in the full device before the release run.

The out-of-context run of the SRAM subsystem came first. Seed 2 missed 160
MHz at 148.57 MHz, with the descriptor push as a LUT (`latch_end ||
fast_push`) driving the FIFO's write enable across the core:

    Source u_core.u_prefetcher.latch_end_TRELLIS_FF_Q.Q
    Net desc_push (33,11) -> (39,28)
    Net u_descriptors.u_fifo.mem_write (39,28) -> (28,5)
    Sink u_descriptors.u_fifo.wr_ready_TRELLIS_FF_Q.DI      6.73 ns

The push became a flop of its own, and both seeds then passed: 182.4 and
174.8 MHz against 160 (release 1.4: 165.34 and 169.00).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 31 (release 1.4), seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90 | 110.7 | 102.6 | 107.0 | 100.0 | 105.4, 108.3, 103.9, 103.4 |
| sram | 120 | 135.5 | 152.7 | 145.1 | 137.6 | 140.8, 151.3, 147.6, 141.6 |
| eth | 125 | 136.0 | 143.2 | 144.4 | 138.6 | 152.1, 152.5, 145.0, 145.1 |
| link_r | 150.01 | 166.6 | 162.0 | 165.6 | 166.6 | 172.4, 171.9, 166.2, 179.0 |

Every seed passed every clock, the hold check, the crossing rows bounded
at the time, the global network checks and the bitstream clock trace.
Seed 1 used 43,292 LUT4 and carry cells (42,834 in run 31) and 47,657
flip-flops (47,476). The phase-valid row still carried no bound here
(3.00 ns on seed 1), because its synchronizer was split from the PLL locks
only in the release run's RTL.
