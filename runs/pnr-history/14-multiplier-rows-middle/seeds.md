# Seed runs

Fmax in MHz per clock for each seed, from the run records beside this file.

| Seed | Placer | Run time (s) | ctl_clk | divcheck_l | divcheck_r | dsp_clk | eth_clk | jtck | link_l_clk | link_r_clk | rx_clk | sram_core_clk | Result |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | static, router1 | 1695 | 123.1 | 216.1 | 216.8 | 104.5 | 145.3 | 218.2 | 184.1 | 164.9 | 166.3 | 120.0 | FAIL |
| 2 | static, router1 | 1645 | 128.3 | 212.9 | 216.4 | 100.4 | 139.4 | 198.7 | 172.6 | 161.0 | 185.2 | 128.2 | FAIL |
| 3 | static, router1 | 1746 | 127.4 | 229.0 | 230.1 | 101.2 | 142.7 | 210.8 | 187.0 | 162.8 | 167.5 | 133.2 | PASS |
| 4 | static, router1 | 1654 | 127.8 | 222.1 | 175.4 | 100.9 | 150.7 | 198.8 | 182.7 | 163.1 | 175.3 | 120.1 | PASS |

Targets: ctl_clk 50 MHz, divcheck_l 150.01 MHz, divcheck_r 150.01 MHz, dsp_clk 90 MHz, eth_clk 125 MHz, jtck 25 MHz, link_l_clk 150.01 MHz, link_r_clk 150.01 MHz, rx_clk 125 MHz, sram_core_clk 120 MHz.
