# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 3135 | 114.0 | 231.4 | 236.0 | 98.1 | 141.3 | 139.2 | 179.5 | 189.1 | 147.2 | 128.1 | FAIL |
| 2 | static, router1 | 2539 | 104.9 | 202.5 | 213.6 | 88.5 | 143.0 | 146.3 | 186.8 | 185.5 | 150.4 | 131.9 | FAIL |
| 3 | static, router1 | 4004 | 116.5 | 188.2 | 190.1 | 82.6 | 132.8 | 184.4 | 183.9 | 181.8 | 165.6 | 124.1 | FAIL |
| 4 | static, router1 | 4447 | 102.6 | 203.0 | 203.8 | 79.5 | 135.5 | 144.7 | 201.1 | 160.7 | 152.2 | 134.3 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
