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
| `doc/host_port.rst` | the Ethernet host port: MAC, network layer, protocol engine, PHY and EEPROM management, block 6 |
| `doc/host_client.rst` | the Python host client and its use |
| `doc/rgmii_timing.rst` | RGMII I/O timing budget, assumed PHY figures marked |
| `doc/link_timing.rst` | link output timing budget: frame clock against the data, skew within a link and between banks 3 and 6, trigger window and marker lead at the pins, assumed figures marked |
| `doc/pins.rst` | pin and bank plan, link and lane map, what the board must provide, checked against the Trellis database |
| `doc/clocks.rst` | clock and reset plan, every clock crossing with its scheme and bound |
| `doc/floorplan.rst` | placement regions of the flow: synchronizers beside their PLLs, each ion's multipliers on one stretch of a row |
| `doc/sram_timing.rst` | SRAM I/O timing budget, assumed datasheet figures marked |
| `doc/flash_timing.rst` | configuration flash port I/O timing budget at 12.5 MHz SCK, assumed flash figures marked, the untimed USRMCLK path |
| `doc/structure.rst` | RTL modules and the ports between the cores |
| `doc/model.rst` | the bit-exact reference model and its front ends |
| `doc/testbench.rst` | testbench, models, checks, the case format, the client run, the rate run, the netlist smoke test and the release run |
| `doc/design_review.rst` | the review table: every finding, its fix and the test or run that covers it |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one folder per area, `rtl/top/amber_top.sv` at the top |
| `constraints/` | LPF: pins, I/O standards, clock frequencies |
| `model/` | bit-exact C++ reference model, front ends and unit tests |
| `tb/` | Verilator top-level testbenches (`tb_top` for the cases, `tb_host` for the host port cases, `client_top` for the host client through a UDP bridge), the PHY, EEPROM, SRAM and link models, ECP5 primitive models, netlist cell models, unit benches, Icarus four-state run, rate run |
| `host/` | `amber_host`, the Python host client (standard library only), and its tests |
| `tests/cases/` | testbench cases (`.case`), host port cases (`.host`) and protocol cases (`protocol_*.txt`) written for this project |
| `tests/mutation/` | the table of planted faults |
| `formal/` | Murphi models of the register protocol and the host request pipeline |
| `flow/` | synthesis, place and route, reports, pin check, fault planting, out-of-context unit timing, the release driver |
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
| `client-test` | the host client against a fake controller on a loopback socket, and its segment encoder against the model's |
| `sim` | every case in `tests/cases/*.case` on the full design under Verilator, register traffic as UDP requests through the host port at the RGMII pins, sample for sample against the model; in every case the sram reset checks (ready flag and all 17 flush requests on sram edge k + 3, no write into a full cache or a full descriptor FIFO), the lost flag on every link word until the first accepted re-arm and after every dsp reset, and after every domain reset the tag errors, misalignment flags and marker edges outside the reset's holdover stretch |
| `sim-host` | the protocol cases, segment blocks (malformed, resets of eth, rgmii_rx and sram in mid-block, a full command FIFO, reads held behind it), frame errors, domain resets (DOMAIN_RESET bits 4 and 5 over UDP among them), the host's PHY page across link polls, writes to every read-only register, EEPROM outcomes, a PHY that refuses its clock delay, a 100 Mb/s partner at the RGMII pins, the flash engine against the flash model (page program and read-back, refusals while busy and outside the update slot, a lost reply, an eth reset in mid-fill, JTAG beside the host, a program over old data, a flash held busy past the poll limit) and VERSION and BUILD_ID against the build |
| `read-only-test` | the generator of the read-only register list of `host_read_only` on the register tables, and its refusal of seven broken copies of them |
| `client-rtl` | the host client, installed with pip into a fresh venv, in one session through its own sockets against the full design: identity, segment block upload, play, capture of two ions against the model, a dropped request, a dropped reply, an eth reset, and a short image written into the update slot of the flash model and read back |
| `sim-unit` | unit benches: the SRAM subsystem with its sixteen caches against the credit invariant and every segment read (tones of 32 to 47 samples, restarts, sram and dsp resets), tone engine against the specification's arithmetic, framer tag rule, JTAG bridge, MAC, network layer, protocol engine, PHY and EEPROM management, PHY model loopback, flash engine with a full-size image, the timed-out state and updates cut short against the flash model |
| `sim-x` | Icarus four-state run: no unknown output after reset |
| `sim-coverage` | RTL line coverage of the cases, at least 90 % |
| `netlist-cells-check` | our DP16KD and MULT18X18D simulation models against yosys's own mapping |
| `pin-check` | every port against the LPF, the pin plan and the Trellis package database |
| `reference-check` | the route hook of the bound reference legs in nextpnr on the PLLs alone (the committed table binds and routes unchanged, six broken tables stop the run), and the run record's D and route checks on hand-written inputs, failing outside the stated tolerance |
| `pnr-watch-test` | the place-and-route ceiling and progress rule: a stalled router1 table is stopped, a finished one and a slow finish near the end pass and a garbled one fails, and the watcher stops a stand-in for nextpnr on each limit |
| `build-id-test` | BUILD_ID on a scratch copy of the tree: the same value twice and no rebuild for an unchanged tree, a changed LPF line changes it and makes the netlist out of date for `make -q` and `make -n`, changed test targets and test settings leave it as it is, a changed RTL list, `synth_ecp5` option or flash image setting changes it, a synthesis setting in the `Makefile` is refused, untracked and missing inputs, an unlisted hook, a copy outside git |
| `synth` | Yosys `synth_ecp5` of the whole design with the committed seed's BUILD_ID |
| `pack` | nextpnr `--pack-only` for the device and package |
| `usercode-check` | the USERCODE check on `ecppack` bitstreams of an empty design against the synthesized netlist, passing on the matched set with and without its flash images and failing on twelve broken ones |
| `flash-image-test` | the factory flash image and slot image generator on a small `ecppack` bitstream, the image check passing on both images and failing on sixteen broken ones |
| `clock-trace-test` | the bitstream clock trace on a small design's clean bitstream (passes) and on four copies edited and repacked with ecppack (a branch, a centre-mux and an edge-clock connection deleted, a clock-buffer input moved to another PLL output), each failing with the clock named |
| `global-check-test` | nextpnr's global network allocation repeated on the clock orders of release 1.2 (four clocks left out) and 1.3, the run record's unrouted-clock check on release 1.2's log lines, and nine block RAM clocks through nextpnr: exit 0 with one clock unrouted, named by the post-route list and stopped by the pre-place check |
| `reset-fanout-check` | the synthesized netlist holds the 49 dsp reset copies apart and no dsp reset net above 1,000 loads |
| `mutation` | each planted fault of `tests/mutation/faults.tsv` on its own copy, each must be caught; the unmutated baseline takes the main build's testbenches when their content stamp matches, and every step is limited in CPU time, not wall time |

Every full-size run of a release, from a clean checkout:

    make release

runs `make test`, `make pnr-seeds PNR_JOBS=4`, `make sim-netlist`,
`make rate-run`, `make client-rtl`, `make model-figures` and `make model`
side by side, each in its own folder under `build/release/`, and writes
`runs/release/README.md` with each step's result and figures. It fails when
any step fails or cannot run. The Murphi step needs Debian's `rumur`
(`apt-get install rumur`), which `.ci/run` does not install. The release
takes about as long as the place and route.

| Target | What it does |
|---|---|
| `make release` | `make test` and every run below side by side, record in `runs/release/` (`doc/testbench.rst`, "Release run") |
| `make pnr` | place and route of the whole design on the committed seed, record in `runs/pnr/` with the routed crossing check, the USERCODE check and the flash image check, bitstream, `amber.flash.bin`, `amber.slot.bin` and `amber.manifest.json` in `build/flow/pnr/` |
| `make pnr-seeds` | the committed seed and three others side by side, each synthesized with its own BUILD_ID |
| `make flash-image` | factory flash image and slot image of the committed seed's `build/flow/pnr/seed-N/amber.bit`, checked against its BUILD_ID, in `build/flow/flash-image/` ("Design specification", section "Factory image and slot image") |
| `make build-id` | the committed seed's BUILD_ID (`build/flow/seed-N/build_id`, listing beside it), "Design specification", section "Image identity" |
| `make crossing-check RUN=dir` | every clock crossing of the clock plan against one routed run |
| `make sim-netlist` | one case on the synthesized netlist, about half an hour (`runs/netlist/`) |
| `make rate-run` | sixteen tones of 32-sample segments, and again of 32- to 47-sample segments, with segment block uploads at the RGMII pins, SRAM, upload and link rates (`runs/rate/`) |
| `make model-figures` | full amplitude-error and spur measurement |
| `make model` | Murphi models (needs Debian's `rumur`) |
| `make -f flow/ooc/ooc.mk ooc` and the other `flow/ooc/*.mk` | out-of-context timing of single units |

Every nextpnr run of `make pnr` and `make pnr-seeds` goes through
`flow/pnr_watch.py`, which stops it at a ceiling of 7,200 s of wall time or
when router1 cuts its remaining arcs in 300 s of routing by fewer than
3,000 and by less than 10 % of those left at the window's start (all in
`flow/pnr_limits.conf`, derived in `runs/pnr-limits/`).
A stopped seed fails with the reason and the last lines of router1's table
in its record, so `make pnr-seeds` and the release end instead of waiting
on it.

`build/` holds every product and can be a link to a cache folder.

## Status

This is release 1.5.1: release 1.5 with the link framer's ring kept stale
from a stale slot or from start-up until data resume, so that no ring tag
counts as an error before then, however short the run of dsp between two
resets. The new case `dsp_reset_short_runs` checks it and fails on release
1.5's framer (`runs/faults-1.5.1/`). After stale slots, data resume with
the third in-order tag ("Clock and reset plan", section "Sample ring").
The frame class of the host port's receive path is registered a cycle
before the frame is judged, which the layout of this release needed on the
committed seed (runs 34 and 35 in `runs/pnr-history/`). VERSION is
0x00010501. The rest is release 1.5: the pipelined gate walk, the
descriptor FIFO of 512 entries in block RAM, the arm rule, the lost flag
from power-up and through dsp resets, and the phase-valid synchronizer
with its bound (`runs/release/1.5/`). All four place-and-route seeds meet
every clock, as in release 1.5.

The figures below come from the release run, `make release` in a clean
clone of commit dd06ee5 with an empty build folder and an empty HOME
(`runs/release/README.md`, with the step times and each step's figure
lines), except where a row names another record. It passed all 7 steps in
54 min 33 s. Its place and route is run 36 (`runs/pnr/`), whose Fmax
figures and bitstreams (SHA-256) equal those of run 35, the separate place
and route of the same netlists. One earlier attempt was stopped by hand when run 34 showed
the eth miss (`runs/release/attempts.md`). No seed was stopped, by the
flow or by hand. The last commit that changed an input of BUILD_ID is
8a7816d, before the release run's commit, so a build of dd06ee5 or of any
later commit gives the released BUILD_IDs (seed 1: 0x1557c571) and, with
the same tools, the bitstreams whose SHA-256 the manifests in `runs/pnr/`
give. Later commits change documents, run records and the README only.
Releases 1.0 to 1.5 keep their records in `runs/release/1.0/` to `1.5/`,
and their place and route (runs 18, 19, 22, 27, 31 and 33) in
`runs/pnr-history/`. The CI time is that of the commit named in its row.

### Met

| Target | Figure | Record |
|---|---|---|
| Amplitude error at most 2 output LSBs, every duration 32 to 1424 | 1.946 LSB worst | release run, `model-figures`; `runs/model/figures.md` |
| Every spur at least 90 dB below one full-scale tone | −93.32 dB worst (DC spur at Nyquist), random tones −104.65 dB; with random phase steps in play −93.32 dB | release run, `model-figures`; `runs/model/figures.md` |
| Outputs match the model sample for sample | 91 of 91 cases, every ion and sample in their windows and through every ramp, register traffic as UDP requests and segment blocks at the RGMII pins, `flash_during_gate` playing while pages are erased and programmed | release run, `test` (`make sim`) |
| Gates without segments as short as one sample, back to back | `short_gates_run` (400 entries of 2, 1 and 1 samples: the gate active for exactly 534 samples), `one_sample_gates` (200 entries), `one_sample_gates_repeat` (three passes): no underrun, every sample equal to the model; `segments_after_short_gates_16`, `_48`, `_600` and `_repeat`: a sixteen-tone gate behind 16 to 600 one-sample gates plays with no underrun; each fails on release 1.4's RTL (`runs/faults-1.5/`) | release run, `test` (`make sim`) |
| Lost flag on every link word from power-up, a dsp reset and while dsp is held, until the re-arm | checked in every case (no word with the flag clear before the first accepted re-arm), and STATUS bit 6 and `led[1]` while dsp is held (`dsp_reset_lost`); on release 1.4's RTL every case fails this check | release run, `test` (`make sim`) |
| No ring tag error, misalignment or wrong marker lead after a domain reset | after every dsp, link and sram reset the testbench checks tag errors throughout and misalignment flags and marker edges outside the holdover stretch, to the end of the case; `dsp_reset_tag_errors` (six dsp resets of 3 to 90 samples) reads TAG_ERRORS 0 and LINK_STATUS bit 3 and ERRORS bit 8 clear, and fails on release 1.4's RTL with TAG_ERRORS 1 to 6; `dsp_reset_short_runs` (sixteen dsp resets, each released and held again within 722 to 922 ns, dsp writing 0, 1, 2 or 3 samples in between) reads the same after every repeat and fails on release 1.5's framer with TAG_ERRORS 110 on both sides; the framer's unit bench also checks start-up, one-sample and two-sample rings: no tag error and no data; what stays unchecked is known issues 23 and 29 | release run, `test` (`make sim`) |
| A start trigger never plays a cache its reader does not show | the start edge at each dsp cycle from 0 to 12 after armed rises on dsp, with four and with sixteen single-segment tones (`armed_start_*`, 26 cases), and at 0 and 3 dsp cycles when the pass begins with a one-sample gate without segments (`first_gate_empty_armed_0`, `_3`, which underrun on the RTL of commit 36aa748): every trigger accepted and played sample for sample, never an underrun; the refused path is seen only on a broken copy (known issue 20) | release run, `test` (`make sim`); `runs/trigger-armed/` |
| sram reset timing of the specification | the ready flag and all 17 flush requests change on sram edge k + 3 in every case, no write into a full cache or a full descriptor FIFO (seen to fail with `+descriptor_full_count=511` on `one_sample_gates_repeat`); `sram_reset_steps` takes the reset in each of the three dsp cycles, sample for sample with UNDERRUN | release run, `test` (`make sim`) |
| Arbiter credits agree with the caches | `sram_pipeline_tb`: returned fill plus credits equal to the writer's fill two cycles earlier plus the bursts not yet written in 15,709,456 checks, 59,566 segments read whole and in order, 218 landings on the same edge as a read, 226 restarts and 31 sram resets, no underrun, tones of 32 to 47 samples; fails on nine broken copies | release run, `test` (`make sim-unit`) |
| Image identity | VERSION 0x00010501 and BUILD_ID read over UDP equal to the build's own values (`identity.host`); each seed's bitstream carries its BUILD_ID as USERCODE, checked against the netlist's BUILD_ID LUTs and the manifest (seeds 1 to 4: 0x1557c571, 0x1f9b53bd, 0x510378cc, 0x6864d522); the check fails on twelve broken inputs (`make usercode-check`); a changed LPF line, RTL list, `synth_ecp5` option or flash image setting gives a new digest, a changed test target does not (`make build-id-test`) | release run, `test` and `pnr-seeds`; `runs/identity/` |
| Flash engine against a flash model | the unit bench writes and reads back a full-size image, checks every refusal, the timed-out state (refusals, status reads alone at the SPI pins, its end once the flash is ready) and cuts a factory-layout update at 46 points (each program of the preamble page also between BD and B3) with no preamble left in front of an incomplete image; at the RGMII pins 8 flash cases, `flash_timed_out` among them; the four-state run sees the chip select high from configuration on | release run, `test` (`make sim-unit`, `make sim-host`, `make sim-x`) |
| Flash update from the host client | `update_flash` on the fake controller: a full-size slot image (2,164,413 bytes, 8,455 programs) written and verified with the preamble's BD B3 held back until the last program; a slot image whose size or SHA-256 differs from the manifest, a plain bitstream, another USERCODE and a release-1.1 manifest refused; a poll-limit time-out reported as a flash fault with the update stopped; after a program whose outcome is unknown the page read back and programmed again only if it differs, no page programmed more than twice; against the RTL a 782-byte slot image written with pages 1, 2, 3, 1 on the wire and read back equal | release run, `test` (`make client-test`), `client-rtl` |
| Phase steps at segment boundaries | the eleven `step_*` cases and `steps_directive_hooks`, the client run's echo frame | release run, `test` (`make sim`), `client-rtl` |
| Host port at the RGMII pins | 35 of 35 host cases: the protocol cases, segment blocks, frame errors, domain resets, the kept PHY page, a write to each of the 56 read-only registers listed from the register tables, EEPROM outcomes, the flash cases (`flash_timed_out` among them) and the identity case | release run, `test` (`make sim-host`) |
| Capture read-back of any ion | all eight ions, 2048 samples each, equal to the model, also with phase steps | `make sim` (capture cases) |
| Fixed trigger-to-first-sample latency | 11 samples, 372.2 ns, every case, both divider phases and an edge clock 2.5 ns late; `trigger_sweep` takes edges 0.05 ns inside each end of the narrowed window as synchronous and those 0.05 ns outside as not | `make sim` (`trigger_sweep`, `divcheck_edge_delay`) |
| Reference pin to the dsp edges (D) the same on every build | the holdover LUT fixed beside the reference pin and five nets bound from `flow/reference_route.tsv`; D 1.143 to 1.170 ns on all four seeds against the stated 1.16 ± 0.02 ns, every bound leg equal to the table; run 19 gave 8.82 to 10.77 ns | release run, `pnr-seeds`; `runs/pnr/seed-*/summary.md` |
| Ions within one sample of each other | frame-start words 0.000 ns apart on all 16 lanes in simulation; bank 3 leaves 4.58 ns after bank 6 on the bound legs, 5.10 ns with output skew and jitter, against 33.33 ns | `make sim`; "Link output timing budget" |
| Lost reference: outputs at zero within 2 µs, frame lost, triggers refused | 988 ns for a stopped, 5 MHz or flapping reference and 913 ns for a chattering one | `make sim` (reference cases) |
| ARM during play has a defined outcome | refused and counted in ARM_REFUSED, checked sample for sample | `arm_during_play`, `repeat_disarm`, `repeat_abort` |
| Testbench line coverage at least 90 % | 93.5 % (3700 of 3957 lines) | release run, `test` (`make sim-coverage`) |
| No unknown output after reset (Icarus, four-state) | passes, RGMII, MDIO, EEPROM, status lights and flash pins included | release run, `test` (`make sim-x`) |
| Smoke test on the synthesized netlist | `wait_trigger` passes, register traffic through the host port | release run, `sim-netlist`; `runs/netlist/` |
| Rates in a full-length run | 32-sample segments: SRAM reads 60.000 M words/s with no underrun, 1.920 Gb/s of payload on each link, uploads 4.72 M segments/s while sixteen tones play (target 2.5 M) and 4.71 M idle; 32- to 47-sample segments: no underrun, every sample equal to the model, reads at the 48.717 M words/s that this play needs and 120.000 M words/s over the fastest 64 words, uploads 4.71 M segments/s while playing (known issue 21) | release run, `rate-run` (both runs in the record); `runs/rate/` |
| Host client against the RTL | `amber_host` installed with pip into a fresh venv, one session: identity, segment blocks, play, ions 0 and 1 equal to the model, an echo frame with steps, a dropped request, a dropped reply, an eth reset and the flash step | release run, `client-rtl`; `runs/client-rtl/` |
| Host client unit tests | 128 tests against a fake controller set up as release 1.0, 1.1 and 1.2, 16 of them on the image check and four on lost replies of the preamble page's programs, each test in a process of its own | release run, `test` (`make client-test`) |
| Planted faults caught | 18 of 18 active rows; M09, M10 and M13 equivalent | release run, `test` (`make mutation`); `tests/mutation/README.md` |
| Register protocol and host pipeline model-checked | protocol, pipeline and its upload configuration clean, ten broken variants caught; the seven protocol cases pass under the model's rules | release run, `model`; `runs/model-check/` |
| Every port with its pin and I/O standard, release 1.2 pins unchanged | 120 port bits on 120 pins against the LPF, the pin plan and the Trellis database; `git diff 8cefac4 dd06ee5 -- constraints/amber.lpf` is empty | release run, `test` (`make pin-check`) |
| nextpnr meets every clock, hold too, on the committed seed and one of three others | all four seeds of run 36 pass every clock, no hold violation reported, no allow-fail option (dsp 99.1 MHz worst against 90, sram 152.0 against 120, eth 146.2 against 125); every seed routes to the end, in 759 to 1,102 s of router1 | release run, `pnr-seeds`; `runs/pnr/` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 41 of the 47 rows carry a bound and pass on all four seeds, the phase-valid flags into the reference monitor among them (2.77 to 3.63 ns against 8.0 ns less the 0.50 ns skew term), and the divcheck row is checked against 1.17 ns with the 0.50 ns skew term (assumed, known issue 3). Six rows carry no bound, each with its reason in the table: the capture buffer (a dual-clock block RAM read while capture is stopped, its done flag two-flop), the PLL locks into the resets and into the monitor (no launching clock edge), the reference pin into eth (sampled as data), the holdover select (a LUT on the clock net, a cut period accepted) and the JTAG result (loaded many TCK periods after its done toggle); the MDIO and EEPROM pin inputs are pin synchronizers | `runs/pnr/seed-*/crossings.md` |
| Each external interface with a timing budget, assumed figures marked | SRAM, RGMII, links, trigger, markers, reference and the flash port (12.5 MHz SCK, about 30 ns of margin on MOSI and chip select) in their budgets; MDIO and the I2C EEPROM in "Host port"; JTAG as `jtck` | "SRAM I/O timing budget", "RGMII I/O timing budget", "Link output timing budget", "Flash port I/O timing budget", "Host port" |
| Every clock on a global network | 12 of 12 promoted clocks routed on global networks on every seed, no net with loads left without a wire; `make global-check-test` shows nextpnr leaving a ninth block RAM clock unrouted with exit 0 and both checks catching it | release run, `test` and `pnr-seeds`; `runs/pnr-globals/` |
| Clock trees traced in the bitstream | on every seed 48,226 loads of 14 clocks traced from their clock pins through the configured bitstream to their PLL, divider, DCCA or pin; `make clock-trace-test` fails four edited copies of a small design's bitstream (branch, centre mux, edge clock, clock-buffer input) naming the clock; release 1.2's committed seed fails naming dsp_clk, eth_clk, sram_core_clk and rx_clk, release 1.3's passes | release run, `pnr-seeds` and `test`; `runs/clock-trace/` |
| Bitstream packs with a manifest and flash images | ecppack with `--usercode` on all four seeds, 2,180,387 bytes; slot image 2,180,639 bytes and a 16 MB factory image from `flow/flash_image.py`, both passing the image check, their sizes and SHA-256 in `amber.manifest.json`; `make flash-image-test` refuses 16 broken images | `runs/pnr/seed-*/amber.manifest.json`; release run, `test` |
| Place and route never waits for ever | every seed under a 7,200 s ceiling and a progress rule of 3,000 arcs, or a tenth of those left, per 300 s of routing; the release seeds' smallest fall 41,554 arcs (seed 1; known issue 18); `make pnr-watch-test` stops a recorded stalled table and passes a finished one and a slow finish | release run, `pnr-seeds` and `test`; `runs/pnr-limits/` |
| Tone engine out of context at 120 MHz or better | 173.82 and 169.87 MHz (seeds 1 and 2) | `runs/ooc/run6_phase_step.md` |
| CI passes well inside 180 minutes, no check dropped (aim twenty minutes) | `.ci/run` with an empty HOME in a clean clone of commit 031ca41, with nothing else running: 30 min 13 s (`make test` 1813 s), every check passing, 91 cases, coverage 93.5 %, 18 of 18 planted faults; release 1.5 (56c3229) took 26 min 28 s on the same machine, so the aim is missed on this machine (known issue 14) | `.ci/run`; `runs/ci/` |

Out-of-context unit timing, each against a clock a third faster than its own:

| Unit | Target (MHz) | Fmax (MHz) | Record |
|---|---:|---:|---|
| tone engine | 120 | 173.82, 169.87 (seeds 1 and 2, with the phase step) | `runs/ooc/` (run 6) |
| frame unit | 120 | 139.78, 143.64 (seeds 1 and 2, with its reset copies) | `runs/ooc/` (run 7) |
| mixer and conditioning, one ion | 120 | 133.0 | `runs/ooc/` (run 5) |
| dsp core control logic | 120 | 177.3 | `runs/ooc-dspcore/` |
| SRAM subsystem with its sixteen caches, sram clock | 160 | 176.7 and 178.0 (seeds 1 and 2, release 1.5 walk and descriptor FIFO) | `runs/ooc-sram/` |
| link side | 200 | 213.5, 212.8, 237.0 (seeds 1 to 3, release 1.5.1 framer) | `runs/ooc-link/` |
| reference monitor | 166 | 219.0, 244.5, 247.5 (seeds 1 to 3) | `runs/ooc-link/` |
| protocol engine, eth and ctl | 166 and 67 | eth 179.15 and 176.93, ctl 163.53 and 166.72 (seeds 1 and 2, RTL of commit 2254924) | `runs/ooc-host/` |
| PHY and EEPROM management | 166 | 208.51 and 212.81 (seeds 1 and 2, with the kept PHY page) | `runs/ooc-host/` |
| whole host port, eth, rgmii_rx and ctl | 166, 166 and 67 | eth 181.2 and 182.8, rgmii_rx 188.5 and 194.3, ctl 185.6 and 177.0 (seeds 1 and 2, release 1.5.1 `net_rx`) | `runs/ooc-host/` |
| flash engine behind `ctl_regs` | 67 | 132.17 and 134.16 (seeds 1 and 2); 537 LUT4, 25 CCU2C, 176 flip-flops, 32 DPR16X4, no block RAM | `runs/ooc-flash/` |

### Full place and route

Run 36 is the place and route step of the release run, on the RTL and flow
of commit dd06ee5 (static placer, router1, the synchronizers beside their
PLLs, each ion's multipliers on one stretch of a middle multiplier row, the
SRAM core in a region under its pins, the holdover LUT and the five
reference nets bound, every clock on a global network and traced in the
bitstream, one netlist per seed with its own BUILD_ID, every seed under the
ceiling and progress rule). Record: `runs/pnr/`, with the earlier runs and
their fixes in `runs/pnr-history/` (run 34 missed eth on the committed
seed, run 35 placed its fix, run 33 is release 1.5).

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Release 1.5, seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 106.5 | 99.1 | 101.0 | 104.9 | 102.1, 95.6, 102.7, 98.8 |
| sram | 120.00 | 152.0 | 153.8 | 153.2 | 152.2 | 146.8, 151.6, 146.3, 142.6 |
| sram_rd | 120.00 | 334.4 | 264.4 | 293.8 | 234.1 | 167.3, 279.2, 319.1, 275.2 |
| link_l | 150.01 | 197.9 | 189.1 | 198.4 | 204.4 | 164.9, 185.5, 175.2, 175.8 |
| link_r | 150.01 | 159.1 | 166.0 | 161.4 | 170.4 | 158.4, 173.0, 167.0, 154.8 |
| eth | 125.00 | 149.2 | 146.2 | 149.1 | 146.4 | 148.2, 142.4, 155.2, 156.9 |
| rgmii_rx | 125.00 | 172.6 | 178.5 | 165.9 | 156.5 | 182.3, 168.9, 169.8, 171.6 |
| ctl | 50.00 | 110.8 | 108.3 | 107.4 | 110.1 | 106.2, 115.6, 110.5, 112.9 |

Every seed passes every clock, every bounded crossing row, the hold check,
the D and bound-route checks, the global network checks, the bitstream
clock trace, the USERCODE check, the flash image checks and the packing.
dsp keeps the least margin, 1.023 ns on seed 2, on a register read of the
frame unit (3.36 ns of routing on one hop). Seed 1 uses 42,936 LUT4 and
carry cells (51.3 %, 42,949 in release 1.5), 47,488 flip-flops (47,482),
99 distributed RAM cells, 109 of 208 block RAMs, 104 of 156 multipliers,
12 global buffers, all four PLLs and 120 I/O pins. The placement of seed 1
is in `runs/pnr/seed-1/placement.png`.

### Known issues

Each entry is open in this release, with its reason.

1. **RGMII timing rests on quoted and assumed figures.** The receive budget
   of "RGMII I/O timing budget" keeps 0.53 ns of setup and hold at our pins
   with the PHY's internal receive delay (RGMII 2.0 TsetupT and TholdT, 1.2
   ns) and the data sheet's centred DDR input with a PCLK clock (0.52 ns).
   Both figures were taken from documents that quote those tables, not
   from the tables themselves. The PHY's delay register (page 2, register
   21, bits 5 and 4) is an assumed default, which the host port sets at
   start-up and checks. nextpnr's 39 taps for the centred input delay have
   not been compared with another tool's bitstream. The transmit side keeps
   0.22 ns of setup and hold at the PHY with its own assumed skews, and
   0.02 ns if the clock plan's assumed network skew of 0.50 ns is added.
2. **Register writes into dsp.** A write into the dsp block takes about 225
   ns on the register bus, and a request reaches the bus about 3.7 µs after
   it is sent, so a host that sends 16 tone writes every 100 samples falls
   behind by about 35 samples a request. The testbench times every access
   against its 300-sample write slack. Segment uploads no longer use the
   bus (known issue of earlier releases, now met in the rate run).
3. **Crossing bounds rest on an assumed network skew.** Each bound adds a
   term in multiples of an assumed clock network skew of 0.50 ns, because
   the data sheet's primary clock skew for speed grade 8 was not read.
   With its first flop fixed next to the PLL the divcheck row keeps 0.44 ns
   on all four seeds of run 27, so it holds for a skew up to 0.94 ns, and
   `divcheck_edge_delay` shows that a decision taken on edge clocks 2.5 ns
   late moves only the output timing at the pins, not the latency ("Clock
   and reset plan", "Clock network skew"). nextpnr gives the global
   networks no insertion delay, and the PLL static phase error is not in
   the figures.
4. **Hold slack.** nextpnr-ecp5 0.11.1 gives no hold slack per clock in its
   log (also with --verbose and --debug), in its --report JSON or in its
   Python timing result ("Clock and reset plan", "Hold slack"). The records
   count hold violations, zero on every seed.
5. **Pin timing rests on nextpnr's model of the bound reference path.** The
   holdover LUT is fixed beside the reference pin, and the reference net,
   the LUT's output to PLL A, B and C and the three epoch nets with the PLL
   feedbacks are bound before routing from `flow/reference_route.tsv`, so D
   no longer moves with the placement. The specification states it once,
   1.16 ± 0.02 ns, and all four seeds of run 27 give 1.143 to 1.170 ns
   (run 19 gave 8.82 to 10.77 ns). The synchronous trigger window at the
   pins runs from 2.32 ns before to 26.84 ns after the reference edge, and
   the marker lead at the pins is 47.16 to 47.54 ns. What remains: the
   figures are nextpnr's delay model, without the global networks'
   insertion delay or the PLLs' static phase error; the hop from PLL A to
   its global buffer is only checked (0.150 ns on every seed), not bound,
   and the tolerance keeps 0.003 ns at its low end; the bound route to PLL
   C is 4.53 ns longer than the one to PLL B, so bank 3 now leaves 4.58 ns
   after bank 6 (0.64 ns in release 1.1), which the one-sample requirement
   still meets with 28 ns to spare; a new LUT, pin or PLL site needs the
   table generated again, and the hook then stops the run until it is.
6. **Wrong frequency inside the period limits.** An 11 MHz reference is
   found only by the frequency counter, and in the PLL model the PLLs lose
   lock 1.6 µs after the step, so the outputs are cut there without the
   ramp, as the specification states and the testbench checks. The unlock
   detection time and the VCO drift of the PLL model are assumed figures.
7. **Netlist smoke test, the loss cases and the flash.** The netlist run
   takes about twenty minutes, so it runs in the release run, not in `make
   test`. The loss cases cannot run on the netlist, because the testbench
   times them with two probes inside the design, and the netlist run ties
   the flash model's SCK low, so it sends no flash command.
8. **ARP under load.** The network layer holds one ARP reply. A request for
   our address that arrives while the previous reply still waits behind a
   long frame is dropped and counted (one in 18 at 5.4 µs spacing during an
   upload). The specification sets no ARP rate.
9. **Assumed SRAM, link, flash and I/O figures.** The SRAM budget uses
   typical parts' datasheet figures, and the SRAM capture at 285° keeps 2.05
   ns of setup and 2.25 ns of hold on them; the testbench's SRAM model
   catches only a capture phase below about 180°. The link output budget
   rests on an assumed receiver window (0.80 ns), board mismatch and PLL
   jitter, and on an output skew from the vendor's high-speed I/O note, not
   the data sheet. The flash port budget takes the flash's figures from a
   data sheet whose timing tables were not read (only its title page and
   contents), and the SCK path through USRMCLK to the CCLK pin has no entry
   in the Trellis timing database, so its 1.5 to 8.0 ns are assumed. The
   DP16KD output-register mode of the gate tables is simulated with our own
   model, which has not been compared with the vendor's. None of this has
   been measured.
10. **Model-check scope.** The protocol model leaves out requests that stop
    part way, malformed requests and repeated sessions. The pipeline model
    leaves out sessions, restarts and bus faults, and its upload
    configuration leaves out JTAG as a second master, blocks of more than
    two segments, table writes other than DIR_COMMIT, sram resets and the
    SRAM burst against prefetch reads. The flash engine is in no model. The
    protocol case `protocol_replay_during_next` pauses 45 µs before its
    second and third requests so that the stall it checks is reached at the
    bus rate.
11. **Host client scope against the RTL.** `make client-rtl` runs one
    session: identity, upload, play, capture, an echo frame with phase
    steps, a dropped request and reply, an eth reset and a 782-byte slot
    image written into the update slot and read back. A segment block that meets
    an sram reset, an eth reset with a request in flight, a stale retry, a
    gap, the full-size image, the refused images and a second client run
    only against the fake controller, which answers from the specification,
    not from the RTL. The update command's check for another client watches
    the protocol's sequence numbers, so it cannot see a JTAG master; a JTAG
    write during an update is found only by the read-back. pip fetches the
    build backend setuptools from the package index when the client is
    installed.
12. **Uploads beside JTAG and across an sram reset.** A JTAG block 1 read
    during a host upload waits until the command FIFO drains and returns
    unknown after the 2048-cycle bridge timeout if the host keeps it full.
    JTAG writes to SEG_ADDR or SEG_DATA during a host upload change the
    segment being assembled. An sram reset empties the command FIFO, so
    segments that a block reported queued can be lost; the host reads
    SEGMENTS_WRITTEN and uploads them again, and `amber_host` uploads its
    library again.
13. **Resets of dsp and the links lose the frame.** Holding dsp, link_l or
    link_r in reset trips the reference monitor: the PLLs go to holdover,
    the frame is lost, and REARM waits as after a reference loss. The host
    port's own resets (DOMAIN_RESET bits 4 and 5 over the port) end by
    themselves after 2.00 µs, the link polls restore the host's PHY page,
    and every block answers a write to a read-only register with error. The
    list of read-only registers that `host_read_only` writes is now
    generated at build time from the register tables of "Controller
    interface" by `tb/read_only_registers.py`, which stops the build on a
    table it cannot read. The registers that change by themselves while the
    case runs are named by hand in the generator, so a new read-only
    register that moves must be added there, or the case fails on it.
14. **CI time misses the aim of twenty minutes on this machine.** `.ci/run`
    took 30 min 13 s on commit 031ca41 on a machine of 15 cores at 2.0 GHz
    with nothing else running, against 26 min 28 s for release 1.5's
    56c3229 and 25 min 10 s for release 1.4's 62b610d on the same machine.
    Release 1.5.1's new case adds about 65 s to the cases, and the longest
    planted-fault rows, which run the cases until their first failure, end
    233 s later. Release 1.4 took 15 min 50 s on the machine of its release,
    whose cores ran the same cases about 1.7 times faster (`runs/ci/`). The
    CI machine's own time is not seen here, and on a machine with fewer
    cores the planted faults, which run four rows at a time, would take
    longer.
15. **Phase step writes at the register port.** The case lines `on
    sequence_end` and `on dsp_reset_end` write the step registers straight
    at the dsp register port in the first cycle of the event, which the host
    port cannot time. The testbench forces those writes onto nets inside
    `amber_top` and waits on the register bridge's internal state, so they
    run on the RTL only, and a rename of those nets breaks them (the
    testbench then fails, it does not skip). Host writes around the same
    events are timed against DSP_STATUS over their arrival window and
    marked `expect either` where the outcome is free.
16. **The flash update cannot be shown on these machines.** There is no
    flash, no board and no power cycle here, only the testbench's flash
    model and the fake controller, so neither the boot from the update slot
    nor the fall-back to the golden image after a blank or cut slot has been
    seen. The search tools reached only the introduction of the vendor's
    dual boot note and nothing of the sysCONFIG usage guide, so where the
    device looks for the jump, what it does with a blank primary, what
    BOOTADDR and a REFRESH mean and the default read command and clock at
    power-up are open ("Design specification", section "What has not been
    shown"). The specification therefore no longer offers REFRESH to run a
    new image. The flow builds the factory flash image and the slot image
    with ecpmulti and `flow/flash_image.py` (multiboot bit set, BOOTADDR
    0x000000 in both images), but neither has been written to a flash. The
    model's program and erase times are 20 and 60 µs against about 0.7 ms
    and 150 ms of a real part, and the 4 s poll limit is cut to 2,000
    cycles in the unit bench and to 10,000 cycles (200 µs) in the testbench
    tops, against a flash model held busy, not a real part. The update
    programs the preamble's page twice, the first time with BD B3 left
    erased, and that the flash accepts the second program rests on the
    flash model and common NOR behaviour, not on the data sheet. After a
    program whose outcome is unknown the client reads the page back before
    it programs it again, which is tested against the fake controller only,
    because the client run against the RTL loses no reply of a flash
    command. A power loss while the flash writes a page it has wholly
    received is not modelled. The flash unit bench
    takes 77 to 99 s, above the minute it was meant to take.
17. **Bitstreams of earlier releases lack clock trees, and the trace shares
    the tools' database.** nextpnr gives a clock that drives block RAM one of
    global networks 0 to 7, in the order of its cell table, and leaves a
    clock that finds them taken unrouted without an error. The bitstream
    clock trace of release 1.4 (`flow/clock_trace.py`) follows every load's
    clock pin through the configured bitstream: on the committed seed of
    release 1.2 it fails 43,095 loads of dsp_clk, eth_clk, sram_core_clk and
    rx_clk, every trace ending at the first wire above the load, and on
    that of release 1.3 it traces all 47,347 loads of 14 clocks to their
    sources (`runs/clock-trace/`). The release 1.2 bitstreams would leave
    those four domains without a clock on a device and must not be loaded,
    also as a fallback image. The logs of releases 1.0 and 1.1 are gone and
    their bitstreams were not traced, but their records show the same 12
    global buffers, so they must be treated alike. The trace reads the
    bitstream with the Trellis database that ecppack wrote it with, so an
    error in that database (a wrong bit for an arc or a missing fixed
    connection) would pass both. The joins of the global network that
    Trellis's routing graph leaves out (branch to tap, tap to spine, spine
    to centre mux, bank edge clock to its buffer) come from Trellis's own
    tables, and neither they nor the database have been compared with the
    vendor's tools or a device. The trace does not read the PLL settings or
    the delay of a tree, and it takes about 3.7 GB of memory per seed
    ("Clock and reset plan", section "Clock trees in the bitstream").
18. **The progress rule near a seed's end rests on few tables.** In run
    23, seed 2 was stopped with 6,531 arcs left, down from 9,064 300 s
    earlier, because the rule asked for 3,000 arcs or none left. A window
    now also passes when it cuts a tenth of the arcs left at its start. On
    the router1 lines kept in the records a finish then goes on at up to
    50 s per 1,000 iterations near the end instead of 30 s, and run 23's
    seed 2, whose arcs rose from 5,902 to 6,531 in its last 236 s, would
    still have been stopped, at 799 s of routing at the latest instead of
    765 s ("Place-and-route ceiling and progress rule", section "Near the
    end of routing"). The share rests on the last eleven lines of fifteen
    finished seeds and one whole table, no seed on record finished slowly,
    and a loop that cuts more than a tenth of its arcs in every window is
    bounded by the ceiling alone. Every record gives the smallest fall it
    saw so the margin can be watched. In run 36 it was 41,554 arcs or more
    on every seed. In run 33 (release 1.5) seed 3's was 6,808 arcs, in its
    last window, where the tenth of the arcs left passed it.
19. **Image checks in `make test` run on a small design.** `make
    flash-image-test` builds the factory and slot images from an empty
    design's bitstream with two block RAMs, because `make test` does not
    place and route the whole design. The committed seed's own images are
    built and checked in every full run record, the release run's among
    them. The client run against the RTL writes a short slot image, which
    the image check would refuse for its length, so that one step checks
    it with a stand-in that checks the pad, the USERCODE and the multiboot
    bit; the image check itself runs on full-size images in `make
    client-test`.
20. **The refused start after armed is not seen on the RTL.** The start
    trigger is accepted only while `start_ready` (armed, the first
    descriptor and the segment of every tone of the first gate, all on dsp)
    is set. In the 26 `armed_start_*` cases the last cache reader shows its
    segment 2 dsp cycles after armed rises on dsp and the first segment is
    taken 6 or more cycles later, so every trigger from 0 to 12 cycles
    after armed is accepted, on release 1.3 as on 1.4, and the refused path
    of those cases was shown only on a copy of the RTL whose sequencer
    refuses the first start (`runs/trigger-armed/`). Release 1.3 did not
    play an empty cache in them either: its readers showed the last segment
    3 or 4 dsp cycles after armed, inside the start latency. Planted fault
    M21 on the readiness flag is caught by `armed_start_four_00`.
21. **The spread rate run cannot read 60 M words/s on average.** Sixteen
    tones of 32- to 47-sample segments need only 48.7 M words/s, so the
    run with those lengths reads at that rate with no underrun, and its
    60 M words/s figure is taken over the fastest 64 words after the start
    (120.000 M words/s). The sustained 60.000 M words/s is that of the
    32-sample run, and the release record lists both runs' figures. Most
    of the spread run's bursts start in the same sram cycle of a sample,
    and whether its reads cross every landing offset of the caches was not
    measured; the unit bench covers the landings on the same edge as a
    read (218 of them).
22. **The arm of a repeated pass is not timed by a case.**
    `segments_after_short_gates_repeat` plays 40 one-sample gates and a
    sixteen-tone gate in two passes, the second from a trigger seen in the
    last sample of the first, the earliest the model takes. The walk runs
    ahead and fetches the sixteen-tone gate of later passes before the first
    pass starts (a probe of the prefetcher's pass counters saw six passes
    ready at the first trigger), so the case catches a second pass that is
    never armed or plays from empty caches, but not an arm that rises before
    that gate's caches are full. `+start_after_armed` places only the first
    start of a case, which `first_gate_empty_armed_0` and `_3` use for the
    first pass.
23. **Checks that stay off after some resets and events.** Inside the
    holdover stretch of a dsp, link_l or link_r reset (from the reset to the
    fall of the monitor's loss, about 31 µs in `reset_dsp`) the testbench
    does not check misalignment flags or marker edges, because the PLLs may
    slip at either holdover switch and a dsp reset holds both markers low
    while samples already in the ring still leave with their own flags. Tag
    errors are checked there too. A reference event or an epoch slip still
    lifts the misalignment and tag error checks for the rest of the case
    and the marker check for the whole case, as before. The netlist run
    cannot see the watched nets, so a case with a dsp or link reset fails
    there ("Testbench and cases", section "Domain resets").
24. **The dsp reset cases run on another PLL start.** With the default
    `+seed=1` the PLL models lose lock 1.6 µs after the switch to holdover
    and the link sides restart, which hides both the ring tag error and
    the data words with a clear lost flag after a dsp reset. `dsp_reset_lost`,
    `dsp_reset_tag_errors` and `dsp_reset_short_runs` therefore run with
    `+seed=9`, on which the PLLs ride through the switches; of seeds 1 to
    30, seeds 9, 16, 24 and 26 showed the tag error on release 1.4.
25. **An ARM next to a dsp-side flush can be lost.** While dsp is held in
    reset the sram side does not lock the arm, and the dsp side's reader
    flush restarts the prefetcher once from the descriptor FIFO and again
    two cycles later from the caches. An ARM taken within a cycle of the
    first restart is undone by the second, neither executed nor counted in
    ARM_REFUSED (design review row 45). The restart logic is that of
    release 1.4, and no case arms while holding dsp in reset.
26. **A stale armed flag after a start.** The sram side clears armed as it
    sees a pass start, and the flag reaches dsp 67 to 75 ns later. If the
    walk were still short of the next pass's last gate at that moment, a
    start trigger two samples after the first would be accepted for a pass
    that is not ready and end in an underrun (design review row 46). The
    walk normally runs up to 512 gates ahead, and host traffic can hold it
    off for only about 50 sram cycles at a time, so no case reaches it.
27. **The walk's share of the tables under host traffic is argued, not
    tested.** Once the walk holds the tables it reads at least 16 entries,
    and the owner gives it the turn after every host read or command, so a
    stream of table writes leaves it 16 entries in about 50 sram cycles
    (design review row 43). A probe of 499 sequence writes during 1000
    one-sample gates played without underrun, but the host port delivered
    the writes only about one per 18 sram cycles, so the stall that the
    rule prevents was not reached by a case.
28. **One command FIFO ordering failure seen once and not reproduced.** A
    probe build of release 1.4's RTL with an added print module failed a
    scratch case that holds dsp in reset, with `+seed=4`, on four writes
    that entered the command FIFO after the first entry of a later access
    (131 µs, in the case set-up). Without the probe the same case and seed
    showed no ordering failure on release 1.4's RTL (only the lost-flag
    failure of that release), and with seeds 2 to 13 none on the RTL of
    commit 36aa748, so the cause was not found.
29. **Short dsp runs are reached on one PLL start, and a random start-up
    ring only in the unit bench.** `dsp_reset_short_runs` releases dsp and
    holds it again within 722 to 922 ns, sixteen times, and dsp writes 0,
    1, 2 and 3 samples between the two resets in 6, 2, 6 and 2 of them on
    `+seed=9`. Which length a repeat gets depends on where the release
    falls against the reference, so `+dsp_runs=0123` fails the case if a
    length is no longer reached. A ring that holds arbitrary content at
    start-up (read in turn as 0x4A, 0x4B, 0x4B before dsp's first write) is
    checked only in the framer's unit bench, because the top-level cases do
    not start the ring's flops at random. The case cannot run on the
    netlist, like every case with a dsp reset (known issue 23).
