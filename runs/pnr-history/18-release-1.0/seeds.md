# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 3108 | 122.7 | 250.4 | 184.8 | 110.0 | 144.8 | 202.7 | 173.9 | 164.9 | 168.6 | 132.3 | 266.1 | PASS |
| 2 | static, router1 | 1741 | 132.4 | 230.6 | 228.6 | 111.5 | 139.1 | 202.2 | 191.2 | 160.3 | 170.2 | 137.6 | 295.5 | PASS |
| 3 | static, router1 | 1783 | 125.8 | 220.0 | 225.2 | 103.7 | 143.1 | 194.9 | 176.5 | 159.5 | 186.6 | 125.4 | 322.2 | PASS |
| 4 | static, router1 | 1757 | 131.1 | 245.0 | 214.3 | 108.1 | 139.4 | 219.5 | 167.5 | 170.7 | 177.8 | 137.5 | 303.0 | PASS |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
