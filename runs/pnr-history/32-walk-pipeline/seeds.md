# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x1e079510 | 1534 | 112.2 | 224.9 | 190.9 | 110.7 | 136.0 | 218.4 | 183.2 | 166.6 | 161.2 | 135.5 | 204.0 | PASS |
| 2 | static, router1 | 0x0a43dab7 | 1689 | 109.5 | 242.7 | 223.9 | 102.6 | 143.2 | 209.8 | 173.3 | 162.0 | 156.0 | 152.7 | 245.2 | PASS |
| 3 | static, router1 | 0x14f3d9f8 | 1738 | 109.7 | 241.8 | 220.8 | 107.0 | 144.4 | 201.0 | 170.1 | 165.6 | 175.3 | 145.1 | 275.9 | PASS |
| 4 | static, router1 | 0x38291284 | 1642 | 111.2 | 226.9 | 208.1 | 100.0 | 138.6 | 221.1 | 194.1 | 166.6 | 167.6 | 137.6 | 273.5 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
