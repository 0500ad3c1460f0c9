# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 2305 | 106.6 | 206.0 | 221.8 | 93.4 | 147.9 | 182.4 | 186.6 | 184.0 | 166.2 | 139.1 | FAIL |
| 2 | static, router1 | 2223 | 105.7 | 215.9 | 213.7 | 105.0 | 147.4 | 164.9 | 164.6 | 151.1 | 138.2 | 146.7 | FAIL |
| 3 | static, router1 | 2794 | 105.0 | 190.3 | 189.6 | 98.6 | 147.5 | 185.1 | 178.1 | 184.8 | 150.3 | 126.3 | FAIL |
| 4 | static, router1 | 3000 | 103.4 | 204.2 | 195.8 | 105.5 | 135.8 | 166.9 | 160.1 | 179.5 | 152.2 | 123.2 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
