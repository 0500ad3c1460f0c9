# dsp_core out of context

dsp_core is synthesized on its own with Yosys `synth_ecp5` and placed and
routed by nextpnr-ecp5 0.11.1 on the LFE5U-85F (CABGA756, speed 8) without
I/O, at 120 MHz for both of its clocks. The dsp clock runs at 90 MHz in the
design and the capture read clock (ctl) at 50 MHz, so 120 MHz leaves margin
for the placement in the full chip.

```
make -f flow/ooc/dspcore.mk ooc-dspcore
make -f flow/ooc/dspcore.mk ooc-dspcore BUILD=build/dsp/stubrun \
     DSPCORE_DATAPATH=<stand-in dsp_datapath>
```

The target fails when either clock misses its target or a line of the
summary is missing. The IDDRX1F trigger registers need a pad, so the run
replaces them with fabric flops of the same behaviour. Products are in
`build/dsp/ooc/`.

## Control logic with a stand-in datapath

The first run used a throwaway dsp_datapath with the contract's ports. It
folds every input into its outputs, so synthesis keeps all of dsp_core's
control logic, and it delays the status by 4 samples. On its own it
synthesizes to 1061 LUT4, 152 CCU2C and 382 flip-flops, which are included in
the numbers below.

| Item | Before | After |
|---|---|---|
| dsp clock fmax | 95.21 MHz (fail) | 177.34 MHz |
| capture read clock fmax | 122.71 MHz | 155.79 MHz |
| TRELLIS_COMB | 4322 | 4308 |
| TRELLIS_FF | 3623 | 4129 |
| DP16KD | 32 | 32 |
| MULT18X18D | 0 | 0 |

```
Info: Max frequency for clock 'cap_clk': 155.79 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock     'clk': 177.34 MHz (PASS at 120.00 MHz)
```

The dsp clock's critical path now runs from the planned descriptor pop
through the gate duration mux and the 24-bit decrement into `gate_left`
(5.64 ns, 2.07 ns of it logic).

The first version decided everything in cycle 2. Its critical path ran from
the sequencer state through the descriptor pop, the per-tone count mux and
the load decision to the clock enables of the 144-bit segment registers, at
10.5 ns. We now plan the next sample in cycle 0 and each player registers its
load decision in cycle 1, so cycle 2 only combines the decision with the
cache's `seg_valid`. The capture RAMs were also split into 2048 x 8 byte lanes,
which removes the depth multiplexer behind each RAM, and the RAM outputs get
one more fabric register because the DP16KD clock-to-output delay is 4.26 ns.
A capture read now returns three ctl cycles after the request.

Without the stand-in, dsp_core's own logic comes to about 2950 LUT and carry
cells, 3750 flip-flops and 32 block RAMs (8 ions x 4 byte lanes).

## With the real datapath

With `rtl/dsp/dsp_datapath.sv` in place, dsp_core places 23,970
TRELLIS_COMB, 23,014 TRELLIS_FF, 66 DP16KD and 104 MULT18X18D. The placer
estimates 58.26 MHz for the dsp clock and 109.16 MHz for the capture read
clock (`--no-route` run on the same netlist).

```
Info: Max frequency for clock 'cap_clk': 109.16 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock     'clk': 58.26 MHz (FAIL at 120.00 MHz)
```

Routing did not finish. The default router still had about 88,000 arcs to
route after 16 minutes, and router2 stayed near 10,000 overused wires from
its eighth to its eleventh iteration (about 40 minutes), so both runs were
stopped. The stand-in run shows that dsp_core's own paths close at 120 MHz,
and the placer estimate in the datapath's own out-of-context log is
69.91 MHz, so the slow paths of the full run are expected inside the
datapath. No routed critical path of the full core has been seen yet.
