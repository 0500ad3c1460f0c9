# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x0bb495f0 | 2281 | 104.6 | 186.3 | 223.6 | 99.9 | 121.9 | 229.0 | 188.2 | 164.7 | 174.7 | 139.6 | 257.1 | FAIL |
| 2 | static, router1 | 0x72ccf045 | 1701 | 105.9 | 204.4 | 252.9 | 105.1 | 153.7 | 192.2 | 196.2 | 160.9 | 164.6 | 148.7 | 199.8 | PASS |
| 3 | static, router1 | 0x687dcafc | 1928 | 110.2 | 212.1 | 250.4 | 93.8 | 142.2 | 217.0 | 177.6 | 167.6 | 172.6 | 143.5 | 203.8 | PASS |
| 4 | static, router1 | 0x1fafa274 | 1722 | 109.2 | 206.8 | 234.7 | 105.5 | 133.3 | 188.0 | 189.5 | 159.0 | 168.6 | 144.8 | 197.8 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
