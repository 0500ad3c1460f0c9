# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 2322 | 109.0 | 204.5 | 230.9 | 94.7 | 145.8 | 192.1 | 192.0 | 171.7 | 151.9 | 140.6 | PASS |
| 2 | static, router1 | 2621 | 110.2 | 215.9 | 203.0 | 82.8 | 143.1 | 184.8 | 181.0 | 187.9 | 142.1 | 145.8 | FAIL |
| 3 | static, router1 | 2232 | 117.0 | 207.3 | 223.9 | 90.0 | 132.5 | 204.7 | 198.1 | 181.2 | 141.2 | 133.4 | FAIL |
| 4 | static, router1 | 3760 | 110.4 | 221.3 | 226.1 | 106.5 | 143.7 | 149.8 | 192.3 | 150.4 | 151.7 | 132.9 | PASS |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
