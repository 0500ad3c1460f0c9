# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x65488284 | 2247 | 106.2 | 201.0 | 261.4 | 102.1 | 148.2 | 244.7 | 164.9 | 158.4 | 182.3 | 146.8 | 167.3 | PASS |
| 2 | static, router1 | 0x26af391a | 2099 | 115.6 | 235.6 | 214.0 | 95.6 | 142.4 | 238.8 | 185.5 | 173.0 | 168.9 | 151.6 | 279.2 | PASS |
| 3 | static, router1 | 0x6470825c | 2380 | 110.5 | 205.4 | 245.2 | 102.7 | 155.2 | 208.5 | 175.2 | 167.0 | 169.8 | 146.3 | 319.1 | PASS |
| 4 | static, router1 | 0x1f779ed4 | 2204 | 112.9 | 194.2 | 263.6 | 98.8 | 156.9 | 209.8 | 175.8 | 154.8 | 171.6 | 142.6 | 275.2 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
