# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x4a9028ea | 1314 | 110.2 | 219.9 | 262.2 | 96.4 | 136.4 | 202.0 | 191.4 | 156.0 | 132.0 | 121.2 | 367.9 | PASS |
| 2 | static, router1 | 0x1ca2daf3 | 1172 | 113.2 | 225.3 | 248.1 | 101.7 | 146.8 | 200.5 | 190.6 | 162.1 | 148.2 | 124.4 | 358.2 | PASS |
| 3 | static, router1 | 0x4000df5d | 1206 | 120.4 | 190.4 | 218.0 | 103.5 | 144.0 | 187.0 | 165.5 | 171.1 | 140.2 | 118.3 | 301.2 | FAIL |
| 4 | static, router1 | 0x15d7bc35 | 1150 | 116.0 | 217.9 | 255.0 | 100.4 | 142.6 | 221.9 | 175.6 | 165.5 | 174.5 | 126.4 | 301.8 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
