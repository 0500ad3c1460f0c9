# First full run with the host port

The RTL of the host port branch merged onto main (a local merge commit,
479651d, whose RTL is that of commit 68136ca less the Icarus rewrites and
the transmit data reset), four seeds side by side with
`make pnr-seeds PNR_JOBS=4` while the day's simulations shared the machine.

| Seed | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | rgmii_rx (125) | Result |
|---|---:|---:|---:|---:|---:|---:|---|
| 1 | 90.48 | 133.39 | 169.49 | 166.58 | 143.00 | 129.97 | every clock met, record FAIL |
| 3 | 89.69 | 134.25 | 147.99 | 170.04 | 138.54 | 124.78 | dsp, link_l and rgmii_rx miss |
| 4 | 93.54 | 130.23 | 193.16 | 175.96 | 133.35 | 135.15 | every clock met, record FAIL |
| 2 | | | | | | | router1 stalled, about 100,000 arcs left after 4690 s, stopped |

The records of seeds 1 and 4 fail on one problem: the rgmii_rx flops were
timed at nextpnr's default of 125 MHz, not by a constraint of their own.

    clock rgmii_rxc$TRELLIS_IO_IN has no constraint of its own and was timed at
    the nextpnr default of 125.00 MHz

`FREQUENCY PORT "rgmii_rxc"` constrains the pad's net, and the flops of the
host port's receive side hang on the input buffer's output net, which the
packer creates later, so neither that constraint nor a `FREQUENCY NET` on the
buffer's net reaches them. The fix puts the receive clock through a DCCA in
`rgmii_io` and constrains its output net `rx_clk` by name; a pack-only run
then reports `constraining clock net 'rx_clk' to 125.00 MHz`.

The host port added about 5,100 LUT4 and carry cells, 4,800 flip-flops and 7
block RAMs (36,385 cells, 40,273 flip-flops, 101 block RAMs in all), and dsp
lost most of its margin: 90.48 MHz on seed 1 against 102.42 in the run
before (06). Seed 3's dsp path runs from a tone's amplitude register across
the die to its sine multiplier, which has no registers of its own in this
flow:

    clk-to-q  0.40  0.40 Source u_dsp.u_datapath.g_tone[12].u_tone.amp_delay[0]_TRELLIS_FF_Q_18.Q
    routing  5.09  5.49 Net u_dsp.u_datapath.amplitude[233] (101,19) -> (27,58)
       logic  3.07  8.56 Source u_dsp.u_datapath.g_tone[12].u_tone.sine_MULT18X18D_B9.P31
    routing  2.59  11.15 Net ...sine_MULT18X18D_B9_P9[31] (27,58) -> (76,59)

The next run (in `runs/pnr/`) carries the constraint fix and the registered
synchronizer sources. The multiplier path is not yet pipelined.
