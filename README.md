# amber-ms

Production FPGA image of an eight-ion Mølmer-Sørensen gate controller on a
Lattice LFE5U-85F (grade 8, CABGA756). Sixteen phase-coherent sideband tones
with cubic spline envelopes read from external SRAM are mixed into eight 16-bit
complex streams at 30 MS/s and sent over four LVDS links. A host reaches the
registers over gigabit Ethernet, and over JTAG for bring-up.

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, sample timing, arithmetic, segments, gates, updates, links, latency, reference loss, resets, precision targets |
| `doc/interface.rst` | register map, bus statuses, JTAG access, outcomes where requests meet |
| `doc/host_protocol.rst` | register protocol over UDP and the host request pipeline, with their model checking |
| `doc/pins.rst` | pin and bank plan, checked against the Trellis database |
| `doc/clocks.rst` | clock and reset plan, every clock crossing with its scheme and bound |
| `doc/sram_timing.rst` | SRAM I/O timing budget, assumed datasheet figures marked |
| `doc/structure.rst` | RTL modules and the ports between the cores |
| `doc/model.rst` | the bit-exact reference model and its front ends |
| `doc/testbench.rst` | testbench, models, checks and the case format |
| `doc/design_review.rst` | the review table: every finding, its fix and the test or run that covers it |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one folder per area, `rtl/top/amber_top.sv` at the top |
| `constraints/` | LPF: pins, I/O standards, clock frequencies |
| `model/` | bit-exact C++ reference model, front ends and unit tests |
| `tb/` | Verilator top-level testbench, ECP5 primitive models, unit benches, Icarus four-state run |
| `tests/cases/` | testbench and protocol cases written for this project |
| `tests/mutation/` | the table of planted faults |
| `formal/` | Murphi models of the register protocol and the host request pipeline |
| `flow/` | synthesis, place and route, reports, pin check, fault planting, out-of-context unit timing |
| `runs/` | run records with the tools' figures |

## Building and testing

The tools are those of the project's machine image: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog
13, g++ 12 and Python 3. `.ci/run` checks that they are present and installs
the Debian packages it needs.

The test command, which CI runs through `.ci/run`:

    make test

| Step | What it checks |
|---|---|
| `lint` | Verilator `-Wall` on every RTL file, waivers in `tb/lint_waivers.vlt` |
| `model-test` | model unit tests, committed sine tables, short measurement of both precision targets |
| `sim` | every case in `tests/cases/` on the full design under Verilator, sample for sample against the model |
| `sim-unit` | unit benches of the framer's tag rule and the JTAG bridge |
| `sim-x` | Icarus four-state run: no unknown output after reset |
| `sim-coverage` | RTL line coverage of the cases, at least 90 % |
| `pin-check` | every port against the LPF, the pin plan and the Trellis package database |
| `synth` | Yosys `synth_ecp5` of the whole design |
| `pack` | nextpnr `--pack-only` for the device and package |
| `mutation` | each planted fault of `tests/mutation/faults.tsv` on its own copy, each must be caught |

Full-size runs outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole design on the committed seed, record in `runs/pnr/` |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make model-figures` | full amplitude-error and spur measurement |
| `make model` | Murphi models (needs Debian's `rumur`) |
| `make -f flow/ooc/ooc.mk ooc` and the other `flow/ooc/*.mk` | out-of-context timing of single units |

`build/` holds every product and can be a link to a cache folder.

## Status

STATUS_PLACEHOLDER
