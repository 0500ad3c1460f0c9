# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 1943 | 118.6 | 205.0 | 237.9 | 97.7 | 153.5 | 353.0 | 180.2 | 185.3 | 140.9 | PASS |
| 2 | static, router1 | 2715 | 98.2 | 258.4 | 271.0 | 63.5 | 113.7 | 229.5 | 160.2 | 122.2 | 109.8 | FAIL |
| 3 | static, router1 | 2715 | 98.2 | 258.4 | 290.5 | 63.5 | 120.5 | 211.5 | 197.4 | 137.9 | 93.3 | FAIL |
| 4 | static, router1 | 2492 | 124.2 | 205.8 | 248.3 | 81.2 | 151.3 | 318.3 | 191.1 | 181.6 | 132.5 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, sram_core_clk 120 MHz.

Note added after the runs: seeds 2 and 3 were stopped while routing (router1
had about 150,000 arcs left and the count no longer fell), so their figures
are the placer's estimates before routing. Seed 4 finished routing; it misses
dsp on a path from the dsp sample-phase counter through a decode placed far
from the gate sequencer.
