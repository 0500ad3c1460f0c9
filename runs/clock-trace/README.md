# Clock trees in the bitstream

Release 1.3 found that release 1.2 left dsp, eth, sram_core and the RGMII
receive clock without a clock tree (`runs/pnr-globals/`), and found it by
reading the textual configuration. Its three guards read nextpnr's log and
database. `flow/clock_trace.py` reads the bitstream instead, follows every
clock pin of the routed netlist up to its source and compares the chain with
the netlist ("Clock and reset plan", section "Clock trees in the
bitstream"). We ran it on the committed seed of both releases.

## Inputs

Both bitstreams are seed 1, each rebuilt from its release commit with that
commit's own flow: 5543b68 for release 1.2 and 8cefac4 for release 1.3.

| | Release 1.2 | Release 1.3 |
|---|---|---|
| USERCODE (BUILD_ID) | 0x401a0689 | 0x4a9028ea |
| `amber.bit` SHA-256, first 16 digits | f61f038d1d423f21 | 6127fd0ea8a9e11a |
| `amber.config` SHA-256, first 16 digits | 6f2df63cde76e91d | f17674a800123fac |
| configured arcs read back | 528,867 | 574,219 |

Each bitstream's SHA-256 is the one in its manifest. Neither flow writes the
routed netlist that the check reads (`--write`), so we ran the nextpnr
command of each commit's `flow/pnr.sh` once more on the same netlist, with
the same LPF, hooks, placer, router, seed and one thread, and `--write`
added. The textual configuration of each repeat is byte for byte that of the
run that made the bitstream, so the written netlists hold the placement and
routes of these bitstreams. The check was then run as

    /usr/bin/python3 flow/clock_trace.py amber.bit routed.json

## Results

| Clock | 1.2 traced | 1.2 failed | 1.3 traced | 1.3 failed |
|---|---:|---:|---:|---:|
| dsp_clk | 0 | 35,354 | 35,442 | 0 |
| eth_clk | 0 | 3,799 | 3,799 | 0 |
| sram_core_clk | 0 | 3,378 | 3,378 | 0 |
| rx_clk | 0 | 564 | 564 | 0 |
| ctl_clk | 2,501 | 0 | 2,502 | 0 |
| link_l_clk, link_r_clk | 711 each | 0 | 711 each | 0 |
| eclk_l, eclk_r (serializer ECLK) | 10 each | 0 | 10 each | 0 |
| jtck | 113 | 0 | 113 | 0 |
| sram_rd_clk | 72 | 0 | 72 | 0 |
| divcheck, left and right | 17 each | 0 | 17 each | 0 |
| eth_txc_clk | 1 | 0 | 1 | 0 |
| Exit status | 1 | | 0 | |

The divcheck clocks are called `divcheck_l` and `divcheck_r` in release 1.2
and `divcheck_clk_l` and `divcheck_clk_r` behind their own DCCA in 1.3.

    clock trace: FAIL, 43095 loads of 4 clocks (dsp_clk, eth_clk, rx_clk, sram_core_clk) not traced to their source, 4163 traced
    clock trace: PASS, 47347 loads of 14 clocks traced to their source

Release 1.2 fails and names exactly dsp, eth, sram_core and the RGMII
receive clock, and release 1.3 passes, so the check and the finding of
release 1.3 agree. The load counts are those that `runs/pnr-globals/` gives
from the netlist (dsp_clk 35,354 with 116 block RAM clock pins, eth_clk
3,799, sram_core_clk 3,378, rx_clk 564). In release 1.2 every failed trace
ends at the first wire above the load, because nothing of these four trees
is configured:

| Clock | Slice clock mux (MUXCLK) | LUT RAM write clock (CLK) | Block RAM CLKA/CLKB (JCLK) | I/O register (JCLK) |
|---|---:|---:|---:|---:|
| dsp_clk | 35,168 | 64 | 116 | 6 |
| eth_clk | 3,678 | 108 | 8 | 5 |
| sram_core_clk | 2,959 | 348 | 40 | 31 |
| rx_clk | 557 | 0 | 2 | 5 |

    FAIL dsp_clk: TRELLIS_FF X55/Y74/SLICEC.FF1.CLK (tile R74C55:PLC2): trace ends at MUXCLK2 at X55/Y74: no configured arc drives it (tile R74C55:PLC2)
    FAIL rx_clk: TRELLIS_FF X99/Y30/SLICED.FF1.CLK (tile R30C99:PLC2): trace ends at MUXCLK3 at X99/Y30: no configured arc drives it (tile R30C99:PLC2)

The same release 1.2 run times all four as met, on ideal clocks:

    Info: Max frequency for clock       '$glbnet$dsp_clk': 106.95 MHz (PASS at 90.00 MHz)

In release 1.3 every clock has the source chain that its netlist gives.
ctl, dsp, eth, sram_core, eth_txc and sram_rd leave PLL A and D through DCCs
of the top centre (TDCC0 to TDCC9), and rx_clk reaches TDCC1 from its pin.
jtck comes from JTAGG through fabric routing into a left DCC, and the link
clocks run from PLL B and C through ECLKSYNCB, the edge clock buffer and
CLKDIVF into a side DCC.

## A full run with the check

`make pnr` on this branch (seed 1, BUILD_ID 0x0158082c, which every commit
from f6351dd on gives) ran `flow/pnr.sh` with `--write` and the check, and
wrote its record into a scratch folder under `build/`, so `runs/pnr/`
still holds the release run. nextpnr ended with status 0 after 1,306 s (router1 623 s), and
Fmax is that of release run 27 seed 1 (dsp 96.37, sram_core 121.23 MHz),
since BUILD_ID changes LUT contents only. The record's new section reads

    | dsp_clk | 35442 | 0 | DCCA X67/Y0/TDCC0.CLKO < EHXPLLL X1/Y4/EHXPLL_UL.CLKOP |
    ...
    Result: PASS, 47347 loads of 14 clocks traced.

and the seed passes as a whole:

    pnr: seed 1, placer static, nextpnr exit 0, ecppack ok, flash images ok, clock trace ok, 1306 s, record build/pnr-trial/seed-1

A failing check was not seen in a full run. We ran `flow/pnr_report.py`
again on the files of that run with the check's result for the release 1.2
bitstream put in place of its own and `--trace-status failed`, and the
record fails with the four clocks named and three failed loads of each
listed:

    pnr_report: clock trace fail: 43095 loads not traced to their source (dsp_clk, eth_clk, rx_clk, sram_core_clk)

The routed netlist of the whole design takes 183 MB in the build folder.

## Test design

`make clock-trace-test` on this branch, 2 min 47 s beside other jobs:

    clock trace: PASS, 59 loads of 5 clocks traced to their source
    clock-trace-test: branch (a branch driver of a tap deleted), "arc: L_HPBX0100 G_VPTX0100" deleted in TAP_R10C78:TAP_DRIVE_CIB: FAIL as expected, 1 load of fabric_clk
    clock-trace-test: centre-mux (a quadrant clock input of the centre mux deleted), "arc: G_URPCLK1 G_HPFE0000" deleted in MIB_R22C68:CMUX_UR_0: FAIL as expected, 39 loads of fabric_clk
    clock-trace-test: edge-clock (the edge clock sync input deleted), "arc: S1W2_ECLKI0 G_JLLCPLL0CLKOP" deleted in CIB_R46C2:ECLK_L: FAIL as expected, 6 loads of eclk, slow_clk
    clock-trace-test: buffer-input (a DCC input pointed at another PLL output), "arc: G_LDCC0CLKI G_JLLCPLL0CLKOS2" made "arc: G_LDCC0CLKI G_JULCPLL0CLKOP" in MIB_R46C3:LMID_0: FAIL as expected, 39 loads of fabric_clk
    clock-trace-test: PASS, clean bitstream traced (eclk 1, fabric_clk 39, pin_buffered 4, ram_clk 10, slow_clk 5), 4 edited copies and 3 broken inputs refused

nextpnr's log of the test design has no warning and routes every promoted
clock, and the edits are made after it, so no check that reads the log or
nextpnr's database could see them.

## What was not checked

- `ecppack`, `ecpunpack` and the check read one Trellis database. An error in
  that database, such as a wrong bit for an arc or a missing fixed
  connection, would pass all three (unchecked). The joins of the global
  network (branch to tap, tap to spine, spine to centre mux, bank edge
  clock) come from Trellis's own tables and were not compared with the
  vendor's tools or a device.
- Only seed 1 of each release was traced. The other seeds of both releases
  and the bitstreams of releases 1.0 and 1.1 were not.
- The check ends at a PLL output and does not read the PLL's settings, and
  it says nothing about the delay of a tree.
