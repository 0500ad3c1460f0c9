# Third full run: the whole design, dsp 1.3 % short

Commit d0df954, the first with the JTAG bridge, so nothing behind the
register bus is constant any more. Synthesis gave 20,663 LUT4, 4,074 CCU2C,
33,983 flip-flops, 94 DP16KD and 104 MULT18X18D. Seed 1 with the static
placer and router1 took about 50 minutes, most of it routing: router1 spent
20 minutes near 58,000 unrouted arcs before the count fell.

| Clock | Constraint (MHz) | Fmax (MHz) | Slack (ns) |
|---|---:|---:|---:|
| dsp | 90.00 | 88.79 | −0.151 |
| sram | 120.00 | 124.56 | 0.305 |
| link_l | 150.01 | 189.07 | 1.377 |
| link_r | 150.01 | 158.58 | 0.360 |
| eth | 125.00 | 152.49 | 1.442 |
| ctl | 50.00 | 125.16 | 12.010 |

The dsp path that fails runs from a tone's phase residual register through a
LUT into a correction multiplier placed 25 rows away, and from the multiplier
to a register 16 columns back:

    routing  2.88  3.28 Net g_tone[13].u_tone.fraction[7] (72,81) -> (106,59)
      logic  0.18  3.46 Source g_tone[13].u_tone.residual_LUT4_Z.F
    routing  2.23  5.68 Net g_tone[13].u_tone.residual[7] (106,59) -> (106,34)
      logic  3.07  8.75 Source g_tone[13].u_tone.residual_MULT18X18D_B9.P18
    routing  2.51 11.26 Net ...residual_MULT18X18D_B9_P9[18] (106,34) -> (90,50)

The fix that followed registers every multiplier operand with no logic in
front of the multiplier and gives each product a register pair, so the long
wires get a cycle of their own (commit "dsp datapath: every multiplier takes
registered operands ..."). Seeds 2 and 3 were stopped once seed 1 had shown
the cause.
