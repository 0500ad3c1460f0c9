# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | BUILD_ID | Run time (s) | ctl_clk | divcheck_clk_l | divcheck_clk_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | sram_rd_clk | Result |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 0x1557c571 | 2323 | 110.8 | 263.2 | 183.7 | 106.5 | 149.2 | 160.4 | 197.9 | 159.1 | 172.6 | 152.0 | 334.4 | PASS |
| 2 | static, router1 | 0x1f9b53bd | 2381 | 108.3 | 247.8 | 226.9 | 99.1 | 146.2 | 185.6 | 189.1 | 166.0 | 178.5 | 153.8 | 264.4 | PASS |
| 3 | static, router1 | 0x510378cc | 2352 | 107.4 | 233.8 | 205.6 | 101.0 | 149.1 | 181.7 | 198.4 | 161.4 | 165.9 | 153.2 | 293.8 | PASS |
| 4 | static, router1 | 0x6864d522 | 2805 | 110.1 | 244.4 | 209.5 | 104.9 | 146.4 | 170.6 | 204.4 | 170.4 | 156.5 | 152.2 | 234.1 | PASS |

Targets: ctl_clk 50 MHz, divcheck_clk_l 150.01 MHz, divcheck_clk_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz, sram_rd_clk 120 MHz.
