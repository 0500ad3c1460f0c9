# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 4825 | 118.3 | 219.6 | 194.3 | 102.4 | 134.0 | 268.1 | 183.0 | 184.9 | 134.1 | PASS |
| 2 | static, router1 | 6235 | 89.0 | 276.1 | 226.1 | 73.3 | 93.9 | 226.3 | 179.2 | 127.0 | 106.2 | FAIL |
| 3 | static, router1 | 5891 | 121.9 | 191.9 | 207.4 | 98.6 | 162.8 | 259.9 | 198.7 | 181.5 | 138.4 | PASS |
| 4 | static, router1 | 6235 | 90.5 | 242.8 | 302.5 | 73.4 | 118.7 | 217.2 | 210.5 | 124.1 | 106.9 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, sram_core_clk 120 MHz.
