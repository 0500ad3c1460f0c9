# Run 30: the host port's register stages

Commit bd1904a, `make pnr-seeds PNR_JOBS=4` in a clean build folder: run
29's design with the register stages that the whole host port needed to
meet 166 MHz out of context (`runs/ooc-host/`: payload words packed a cycle
after their byte, a freed buffer's record cleared a cycle later, header
words captured a cycle behind the write, both reply buffers in one memory,
the frame FIFO's block RAMs with their output register, and registered
ends of the transmit select, the link timer and the EEPROM symbol).

| Seed | Routing (s) | Run time (s) | Result | dsp_clk | eth_clk | sram_core_clk | rx_clk | link_l_clk | link_r_clk |
|---|---:|---:|---|---:|---:|---:|---:|---:|---:|
| 1 | 425 | 1,156 | PASS | 105.4 | 152.1 | 140.8 | 164.8 | 190.3 | 172.4 |
| 2 | 415 | 1,226 | PASS | 108.3 | 152.5 | 151.3 | 167.6 | 167.4 | 171.9 |
| 3 | 393 | 1,177 | PASS | 103.9 | 145.0 | 147.6 | 163.3 | 183.2 | 166.2 |
| 4 | 456 | 1,224 | PASS | 103.4 | 145.1 | 141.6 | 178.2 | 178.8 | 179.0 |

Every seed meets every clock, as last in run 19 of release 1.1, whose
clock trees were never checked and most likely lacked four domains, as
release 1.2's did (`runs/pnr-globals/`). eth goes
from 123.3 and 123.6 MHz on seeds 3 and 4 of run 29 to 145.0 and 145.1.
Every seed routes to the end in 393 to 456 s of router1, with no hold
violation, every bounded crossing within its bound, all 12 promoted clocks
on global networks and no net without a wire. Utilization: 42,834
TRELLIS_COMB and 47,476 TRELLIS_FF. The bitstream clock trace was not yet
part of the flow in this run; the release run that follows has it.
