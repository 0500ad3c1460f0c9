# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x53764e84 | 1134 | 108.6 | 186.6 | 215.3 | 105.5 | 126.5 | 210.3 | 173.8 | 164.8 | 168.5 | 118.7 | 365.5 | FAIL |
| 2 | static, router1 | 0x1604c586 | 1334 | 114.1 | 216.7 | 233.0 | 103.2 | 145.4 | 222.0 | 193.6 | 153.6 | 163.7 | 125.5 | 367.9 | PASS |
| 3 | static, router1 | 0x00aab1c9 | 1267 | 113.7 | 180.3 | 215.5 | 99.2 | 144.9 | 214.1 | 160.5 | 160.4 | 176.0 | 114.2 | 367.9 | FAIL |
| 4 | static, router1 | 0x6b808627 | 1298 | 110.3 | 208.0 | 224.0 | 100.9 | 126.5 | 215.3 | 161.6 | 167.6 | 109.3 | 123.3 | 367.9 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
