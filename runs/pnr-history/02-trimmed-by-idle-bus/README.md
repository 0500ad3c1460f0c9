# Second full run: timing met, but on a design trimmed by the idle bus

Seeds 1, 2 and 3 of `make pnr-seeds` on the design with the idle host port
stub. After routing, seeds 1 and 3 met every clock and seed 2 missed sram
(117.56 MHz against 120). Seed 4 was stopped when the cause below was found.

| Seed | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | ctl (50) |
|---|---:|---:|---:|---:|---:|---:|
| 1 | 96.64 | 120.60 | 158.65 | 155.47 | 163.45 | 271.22 |
| 2 | 101.20 | 117.56 | 150.78 | 166.42 | 165.86 | 261.44 |
| 3 | 105.24 | 126.66 | 154.44 | 166.20 | 186.43 | 276.85 |

The utilization showed 80 multipliers and 60 block RAMs where the units
alone need 104 and 94. With the host port stub the register bus never sees a
request, so Yosys proved every register that only the bus writes constant and
removed what depended on it: the conditioning multipliers (unity gain is a
shift), the capture buffers (never read), the command FIFO (never written) and
more. The figures above therefore do not describe the product.

The fix adds a second bus master that is part of the product: a JTAG bridge on
the FPGA's JTAG port (JTAGG, user register ER1) for bring-up without Ethernet,
with an arbiter in front of the register bus. The bus is then driven from
outside the chip and nothing behind it is constant.
