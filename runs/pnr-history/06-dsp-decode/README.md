# Full run with the dsp decode paths pipelined

Commit cdd8228 (host port still a stub), four seeds side by side with
`make pnr-seeds PNR_JOBS=4` in a clean clone, while the simulation builds of
the day shared the machine, so the run times are longer than on an idle
machine. The RTL adds two changes to the run of the last release: the dsp
core's plan, prepare and step flags are registered a cycle ahead (the trial
in 05), and the datapath registers its register offset decode one cycle
before the write enables of the tone and conditioning registers.

| Seed | dsp (90) | sram (120) | link_l (150) | link_r (150) | eth (125) | ctl (50) | Result |
|---|---:|---:|---:|---:|---:|---:|---|
| 1 | 102.42 | 134.07 | 183.02 | 184.95 | 134.01 | 118.26 | PASS, 4825 s |
| 3 | 98.62 | 138.45 | 198.65 | 181.52 | 162.76 | 121.88 | PASS, 5891 s |
| 2 | | | | | | | router1 stalled, about 91,000 arcs left after 4150 s, stopped |
| 4 | | | | | | | router1 stalled, about 88,000 arcs left after 3980 s, stopped |

The figures in `seeds.md` for seeds 2 and 4 are the placer's estimates
from the logs of the stopped runs, not routed results, so they are not
copied here. Seed 1 gains 4.7 MHz on dsp over the last release's run
(97.73 MHz), and seed 3 passes every clock, so this design met the release
rule of the committed seed and one of three others. The seed 4 paths that
limited the trial in 05 are gone, but seed 4 itself did not finish routing
this time.

Both finished seeds report no hold violation (records beside this file).
The host port was integrated after this run, so the release figures come
from the run in `runs/pnr/`.

```
Info: Max frequency for clock       '$glbnet$dsp_clk': 102.42 MHz (PASS at 90.00 MHz)   seed 1
Info: Max frequency for clock       '$glbnet$dsp_clk': 98.62 MHz (PASS at 90.00 MHz)    seed 3
Info:     178000 |    47660     130261 |  582   418 |     91081|     137.05    4153.77|   seed 2, last line
```
