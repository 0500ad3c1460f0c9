# Run 34: the framer's stale-ring rule, eth missed on the committed seed

Place and route of commit 0b0e759, release 1.5 with the framer's ring kept
stale until data resume ("Clock and reset plan", section "Sample ring") and
VERSION 0x00010501. `make pnr-seeds PNR_JOBS=4` in a clean clone with an
empty build folder, records copied here. The change is one term in the
next state of `ring_stale`, but a new netlist moves every placement.

| Seed | BUILD_ID | Router1 (s) | Run time (s) | Smallest 300 s fall (arcs) | Result |
|---|---|---:|---:|---:|---|
| 1 (committed) | 0x0bb495f0 | 1,072 | 2,281 | 14,666 | FAIL, eth |
| 2 | 0x72ccf045 | 685 | 1,701 | 54,226 | PASS |
| 3 | 0x687dcafc | 962 | 1,928 | 31,617 | PASS |
| 4 | 0x1fafa274 | 716 | 1,722 | 55,985 | PASS |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 33 (release 1.5), seeds 1 to 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp | 90.00 | 99.9 | 105.1 | 93.8 | 105.5 | 102.1, 95.6, 102.7, 98.8 |
| sram | 120.00 | 139.6 | 148.7 | 143.5 | 144.8 | 146.8, 151.6, 146.3, 142.6 |
| eth | 125.00 | **121.9** | 153.7 | 142.2 | 133.3 | 148.2, 142.4, 155.2, 156.9 |
| link_l | 150.01 | 188.2 | 196.2 | 177.6 | 189.5 | 164.9, 185.5, 175.2, 175.8 |
| link_r | 150.01 | 164.7 | 160.9 | 167.6 | 159.0 | 158.4, 173.0, 167.0, 154.8 |

Seed 1, the committed seed, missed eth at 121.91 MHz. nextpnr exited with
status 1, so the release rule (the committed seed and one other meet every
clock) failed. Its worst path runs inside `net_rx`, from the header
checksum's fold through the header error, the fragment and address terms
and the class priority into `outcome`, seven LUT levels with 2.29 ns of
its 6.37 ns of routing on one hop across 41 columns:

    Source u_host.u_net_rx.header_fold_TRELLIS_FF_Q_16.Q
    Net u_host.u_net_rx.length_short_LUT4_C_Z[2] (123,50) -> (82,52)   2.29
    Sink u_host.u_net_rx.outcome_TRELLIS_FF_Q.DI                        8.20
    1.84 ns logic, 6.37 ns routing

The worst eth path of seeds 3 and 4 also starts at `header_fold`. The host
port out of context passed at 177.78 and 182.95 MHz on its own, so the
logic depth, not the logic itself, is what the full device takes back.

Fix (commit 8a7816d): the frame's fields and the header sum change only
with a received byte, so from DRAIN on they hold the whole frame. The class
flags (ARP, IPv4, header fields bad, fragment, echo request, UDP request to
our port) and the header checksum check, taken from the sum beside the
fold, are now registered every cycle, and FOLD chooses among flops. The
outcome of every frame is the same. Run 35 places the fix.

The other checks passed on every seed: hold, the bounded crossing rows (the
phase-valid row at 1.00 to 2.95 ns on seed 1), the D and bound-route
checks, the global networks, the bitstream clock trace (48,220 loads of
14 clocks) and the USERCODE and flash image checks. dsp kept 0.45 ns on
seed 3, on the frame start flag's way from the sequencer to the frame unit,
the path that was closest in run 33. Seed 1 used 42,945 LUT4 and carry
cells, 47,482 flip-flops and 109 block RAMs.
