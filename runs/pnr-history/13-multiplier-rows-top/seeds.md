# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 1519 | 124.0 | 213.7 | 214.7 | 109.7 | 139.1 | 289.9 | 190.1 | 164.5 | 166.5 | 116.5 | FAIL |
| 2 | static, router1 | 1729 | 131.5 | 219.7 | 217.1 | 105.4 | 142.0 | 359.1 | 184.5 | 171.5 | 149.8 | 117.7 | FAIL |
| 3 | static, router1 | 1484 | 134.7 | 197.6 | 210.9 | 105.4 | 146.7 | 350.0 | 180.1 | 159.8 | 109.6 | 119.2 | FAIL |
| 4 | static, router1 | 1841 | 135.8 | 206.5 | 229.0 | 109.6 | 149.1 | 352.5 | 178.9 | 162.5 | 148.8 | 111.3 | FAIL |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
