# Trial after the current run: dsp core cycle flags registered

This trial is not in the committed RTL. It applies `cycle_flags.patch` to
commit 1446e06, whose RTL, constraints and flow are those of fcc077f (the dsp core's plan, prepare and step flags decoded a cycle
ahead into registers of their own), which passed lint, all 23 cases, both
unit benches and the four-state run. Seeds 1, 4 and 5 were placed and routed
side by side.

| Seed | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | Result |
|---|---:|---:|---:|---:|---:|---|
| 4, before (current run) | 81.24 | 132.49 | 191.09 | 181.55 | 151.35 | dsp fails |
| 4, with the patch | 87.69 | 133.85 | 212.22 | 182.48 | 158.45 | dsp fails |
| 1, 5 with the patch | | | | | | still routing (56,000 and 24,000 arcs left) when the session's time ran out |

The cycle decode path is gone. Seed 4 is now limited by the register write
decode of the datapath: a bridge address bit goes through six LUT levels of
offset decode to the clock enable of a conditioning register, 9.4 ns of the
11.4 ns in routing:

    clk-to-q  0.40  0.40 Source u_bus.u_dsp_bridge.reg_addr_TRELLIS_FF_Q_13.Q
    routing  2.35  9.95 Net u_dsp.u_datapath.local_error_..._LUT4_C_1_Z[3] (54,57) -> (89,48)
    routing  1.27 11.40 Net u_dsp.u_datapath.skew_TRELLIS_FF_Q_7_CE (89,48) -> (93,38)

The next fix registers the datapath's offset decode for one cycle before
the write enables, which the 64-cycle acknowledge limit of the register port
allows. The patch is kept here and goes in together with that change once a
full run of the committed seed has passed with both.
