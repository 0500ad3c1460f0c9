# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x3e75f663 | 1178 | 111.9 | 237.6 | 207.8 | 106.2 | 132.1 | 188.8 | 200.0 | 160.8 | 150.2 | 143.0 | 273.5 | PASS |
| 2 | static, router1 | 0x64bba34b | 1165 | 104.7 | 227.8 | 221.2 | 104.5 | 129.2 | 157.3 | 181.8 | 166.4 | 167.8 | 139.6 | 358.2 | PASS |
| 3 | static, router1 | 0x17f44889 | 1195 | 107.4 | 238.7 | 223.3 | 103.3 | 123.3 | 191.0 | 209.6 | 166.1 | 157.2 | 136.6 | 365.5 | FAIL |
| 4 | static, router1 | 0x68801506 | 1079 | 113.6 | 221.4 | 215.0 | 106.0 | 123.6 | 173.2 | 189.2 | 167.6 | 178.0 | 147.1 | 360.8 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
