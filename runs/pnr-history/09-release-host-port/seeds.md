# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 3006 | 90.6 | 243.3 | 245.2 | 86.6 | 136.5 | 179.0 | 188.0 | 150.2 | 118.5 | 135.1 | FAIL |
| 2 | static, router1 | 2443 | 102.3 | 247.3 | 221.6 | 92.3 | 121.5 | 243.3 | 184.4 | 142.2 | 124.0 | 132.3 | FAIL |
| 3 | static, router1 | 3154 | 105.7 | 261.9 | 223.3 | 94.7 | 134.3 | 242.7 | 195.1 | 164.7 | 123.4 | 126.9 | FAIL |
| 4 | static, router1 | 3553 | 86.8 | 223.9 | 246.6 | 90.5 | 133.7 | 184.5 | 184.7 | 186.4 | 125.9 | 148.9 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
