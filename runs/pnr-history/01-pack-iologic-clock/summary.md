# Place and route, seed 1

nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer static, seed 1, one thread. Run time 4 s (place, route and report). nextpnr exit status 125, ecppack skipped.

## Result

FAIL

- nextpnr exited with status 125
- ecppack skipped
- log: no "Max frequency for clock" section in the log
- report: no report build/flow/pnr/seed-1/report.json
- no placement dump (nextpnr stopped before the end of routing)

Errors in the nextpnr log:

    ERROR: IOLOGIC 'sram_dq[9]$tr_io$IOL' has conflicting clocks 'sram_core_clk' and 'sram_rd_clk'
    ERROR: Packing design failed.
