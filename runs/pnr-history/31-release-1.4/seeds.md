# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x3e05b489 | 1424 | 107.2 | 209.4 | 223.7 | 105.4 | 152.1 | 183.8 | 190.3 | 172.4 | 164.8 | 140.8 | 311.5 | PASS |
| 2 | static, router1 | 0x05bd4649 | 1459 | 110.2 | 223.2 | 214.3 | 108.3 | 152.5 | 168.7 | 167.4 | 171.9 | 167.6 | 151.3 | 349.2 | PASS |
| 3 | static, router1 | 0x0c3a227f | 1535 | 109.5 | 198.7 | 210.0 | 103.9 | 145.0 | 165.6 | 183.2 | 166.2 | 163.3 | 147.6 | 168.2 | PASS |
| 4 | static, router1 | 0x485d8914 | 1414 | 110.9 | 207.2 | 222.8 | 103.4 | 145.1 | 163.8 | 178.8 | 179.0 | 178.2 | 141.6 | 200.0 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
