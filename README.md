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

The simulation, model and check figures come from a run of `.ci/run` in a
clean clone of commit 3b77843 (814 s), whose RTL, model, tests and flow are
unchanged in this commit. The full-run figures come from commit fcc077f, as
said in that section. Each figure names the record it is taken from.

### Met

| Target | Figure | Record |
|---|---|---|
| Amplitude error at most 2 output LSBs, every duration 32 to 1424 | 1.946 LSB worst | `runs/model/figures.md` |
| Every spur at least 90 dB below one full-scale tone | −93.3 dB worst (DC spur at Nyquist), random tones −104.7 dB | `runs/model/figures.md` |
| Outputs match the model sample for sample | 23 of 23 cases, every ion and sample in their windows | `make sim` |
| Fixed trigger-to-first-sample latency | 11 samples, 372.2 ns, every case, 13 PLL seeds, both divider phases, ±50 ppm drift | `make sim` |
| Ions within one sample of each other | frame-start words 0.000 ns apart on all 16 lanes in simulation | `make sim` |
| Testbench line coverage at least 90 % | 92.7 % (1477 of 1594 lines) | `make sim-coverage` |
| No unknown output after reset (Icarus, four-state) | passes | `make sim-x` |
| Planted faults caught | 5 of 5, one in the constraints | `tests/mutation/README.md` |
| Register protocol and host pipeline model-checked | both clean, six broken variants caught, each under 3 minutes | `runs/model-check/` |
| Every port with its pin and I/O standard | 117 port bits checked against the LPF, the pin plan and the Trellis database | `make pin-check` |
| Bitstream packs | ecppack on every routed run | `runs/pnr/` |

Out-of-context unit timing, each against a clock a third faster than its own:

| Unit | Target (MHz) | Fmax (MHz) | Record |
|---|---:|---:|---|
| tone engine | 120 | 166.1 | `runs/ooc/` |
| frame unit | 120 | 134.4 | `runs/ooc/` |
| mixer and conditioning, one ion | 120 | 136.4 | `runs/ooc/` |
| dsp core control logic | 120 | 177.3 | `runs/ooc-dspcore/` |
| SRAM subsystem, sram clock | 160 | 160.4 (seed 1), 166.7 (seed 2), 159.7 (seed 3) | `runs/ooc-sram/` |
| link side | 200 | 204.1, 241.0, 224.4 (seeds 1 to 3) | `runs/ooc-link/` |
| reference monitor | 166 | 231.3 | `runs/ooc-link/` |

### Full place and route

The whole design, placed and routed by `make pnr-seeds` on the RTL,
constraints and flow of commit fcc077f (static placer, router1, no
allow-fail or allow-unconstrained option). Record: `runs/pnr/`, with the
earlier runs and their fixes in `runs/pnr-history/`.

| Clock | Constraint (MHz) | Seed 1 (committed) Fmax (MHz) | Slack (ns) |
|---|---:|---:|---:|
| dsp | 90.00 | 97.73 | 0.879 |
| sram | 120.00 | 140.94 | 1.238 |
| link_l | 150.01 | 180.18 | 1.116 |
| link_r | 150.01 | 185.29 | 1.269 |
| eth | 125.00 | 153.47 | 1.484 |
| ctl | 50.00 | 118.57 | 11.566 |
| divcheck_l, divcheck_r | 150.01 | 204.96, 237.93 | 1.787, 2.463 |
| jtck | 25.00 | 352.98 | 37.167 |

Seed 1 meets every clock with no hold violation reported, and the bitstream
packs. It uses 31,303 LUT4 and carry cells (37 %), 35,498 flip-flops, 94 of
208 block RAMs, 104 of 156 multipliers, all four PLLs and 117 I/O pins, and
took 1943 s. The routed cross-clock paths of the report were compared by hand
with the bounds of the clock plan and are all below them (sample ring 2.7 ns
against 16.78, SRAM read data 1.77 ns against 2.43).

Of the three other seeds, seed 4 routed and met every clock but dsp (81.24
MHz, a cycle decode placed far from the gate sequencer), and seeds 2 and 3
were stopped after about 45 minutes of routing with some 150,000 arcs left
and the count no longer falling (`runs/pnr/seeds.md`).


### Known issues

Each entry is open in this release, with its reason.

1. **Host port not built.** The Ethernet MAC, ARP, ICMP echo, the IPv4 and
   UDP register protocol engine and the EEPROM address read are later work.
   `host_port` is an idle stub that holds the PHY in reset, and the register
   bus is reached over the JTAG bridge. The testbench drives the bus through a
   bus-functional model at the host port's master boundary. The protocol
   cases (`tests/cases/protocol_*.txt`) run only against a Python model of
   the rules until the host port exists.
2. **Full place and route.** See the section above for what each seed met.
   The release rule asks for every clock met on the committed seed and on at
   least one of three others. Only seed 1 meets every clock: seed 4 misses
   dsp at 81.24 MHz, and router1 stalled on seeds 2 and 3. A trial with the
   dsp core's cycle flags registered a cycle ahead took seed 4 to 87.69 MHz,
   where the datapath's register write decode limits it
   (`runs/pnr-history/05-cycle-flags-trial/`). Both changes go in together
   once the committed seed has passed a full run with them.
3. **SRAM subsystem margin out of context.** The sram clock reaches 160.4 MHz
   on seed 1 against 160, and 159.7 MHz on seed 3.
4. **Wrong frequency inside the period limits.** An 11 MHz reference is
   found only by the frequency counter, and in the PLL model the PLLs lose
   lock 1.6 µs after the step, so the outputs are cut there without the
   ramp, as the specification allows. The unlock detection time and the
   VCO drift of the PLL model are assumed figures, not measured ones.
5. **Crossing bounds in the routed design.** Each run record lists every
   cross-clock path with its routed delay, but no script compares them with
   the bounds of the clock plan, and the skew of each epoch and divcheck net
   to its sampling clock is not extracted. The dsp-to-link ring bound was
   checked only out of context (2.3 ns against 16.78 ns).
6. **Hold slack.** nextpnr prints hold paths only when they violate, so the
   records give the count of violations and no worst hold slack per clock.
7. **No smoke test on the synthesized netlist.**
8. **No full-length rate run.** The cases are a few thousand samples long.
   Sixteen tones of 32-sample segments at 60 M words/s and a full-rate
   upload have not been run in Verilator.
9. **Very short gates.** A tone cannot load a segment in three consecutive
   samples, because a cache shows its next segment a few cycles after a pop.
   Gates of one or two samples that carry segments read as an underrun.
10. **Tag error at power-up.** For some PLL seeds a framer counts one tag
    error before dsp writes the ring, which sets ERRORS bit 8 and LINK_STATUS
    bit 3. The testbench checks the change in TAG_ERRORS instead.
11. **Assumed SRAM and I/O figures.** The SRAM timing budget uses a typical
    part's datasheet figures, marked as assumed, and the design and the
    IDDRX1F model take Q0 one sram_rd edge after the capture. Neither has been
    measured.
12. **Model-check scope.** The protocol model leaves out requests that stop
    part way, malformed requests and repeated sessions, and the pipeline model
    leaves out sessions, restarts and bus faults.
13. **Planned review coverage.** The review table names tests that do not
    exist yet: the routed epoch skew, the Verilator rate run and the protocol
    cases on RTL.


