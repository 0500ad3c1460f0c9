# amber-ms

Production FPGA image of an eight-ion Mølmer-Sørensen gate controller on a
Lattice LFE5U-85F (grade 8, CABGA756). Sixteen phase-coherent sideband tones
with cubic spline envelopes read from external SRAM are mixed into eight 16-bit
complex streams at 30 MS/s and sent over four LVDS links. A host reaches the
registers over gigabit Ethernet.

The design is described in `doc/specification.rst`, the host-visible
behaviour in `doc/interface.rst` and `doc/host_protocol.rst`, the pins in
`doc/pins.rst`, clocks, resets and crossings in `doc/clocks.rst`, the SRAM
I/O budget in `doc/sram_timing.rst`, the review findings in
`doc/design_review.rst`, and the testbench in `doc/testbench.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one folder per area, `rtl/top/amber_top.sv` at the top |
| `constraints/` | LPF: pins, I/O standards, input clock frequencies |
| `model/` | bit-exact C++ reference model, front ends and unit tests |
| `tb/` | Verilator top-level testbench, primitive models, Icarus four-state run |
| `tests/cases/` | testbench cases written for this project |
| `formal/` | Murphi models of the register protocol and the host request pipeline |
| `flow/` | synthesis, place and route, reports, out-of-context unit timing |
| `runs/` | run records with the tools' figures |

## Building and testing

The tools are those of the project's machine image: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog
13, g++ 12 and Python 3.

The test command, which CI runs through `.ci/run`:

    make test

It runs, in order: `lint` (Verilator on all RTL), `model-test` (model unit
tests, table check and a short measurement of both precision targets), `sim`
(every case in `tests/cases/` on the full design under Verilator against the
model), `synth` (Yosys `synth_ecp5` of the whole design) and `pack` (nextpnr
`--pack-only` for the device and package).

Full-size runs outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole design on the committed seed, records in `runs/pnr/` |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make model-figures` | full amplitude-error and spur measurement |
| `make model` | Murphi models (needs Debian's `rumur`) |
| `make pin-check` | every port against the Trellis package database |

`build/` holds every product and can be a link to a cache folder.
