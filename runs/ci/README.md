# CI runs of releases 1.2 to 1.5.1

`.ci/run` in a clean clone with an empty HOME, on a machine of 15 cores with
nothing else running.

| Commit | Wall time | `make test` | Result |
|---|---:|---:|---|
| 45cea6e | 25 min 42 s | 1537 s | PASS, every check |
| 0534211 | 21 min 38 s | 1298 s | PASS, every check, 93.0 % coverage, 14 of 14 planted faults |
| e2a1182 (release 1.3) | 23 min 39 s | 1419 s | PASS, every check, 93.2 % coverage, 16 of 16 planted faults, 124 client tests in 20 s side by side |

On 45cea6e the output times of the build folder showed the host testbench's
Verilator build running alone for 7.3 min (19:23:51 to 19:31:09), after the
sim cases and before the host cases, while the flow steps had already ended
and most cores were idle. Commit 0534211 lists `sim-host-build` beside `sim`
in the test order, so under `make -j2` it runs beside the cases. On that
commit the host testbench was ready at 20:03:17, 6 min 26 s after the case
testbench, and the whole run took 4 min less. No check was dropped or
shortened.

## Release 1.4

Release 1.4 adds 27 cases (`armed_start_*` and `sram_reset_steps`), the
SRAM pipeline unit bench, the clock trace test (about 3 min, a small
design through nextpnr and four repacked copies) and planted faults M20 and
M21. `.ci/run` now prints each line of `make test` with its second since the
start, and make prints a step's output when the step ends, so the log shows
where the time went. Every run below passed every check, with 79 cases, 35
host cases, 10 unit benches, 128 client tests, 93.4 % coverage and 18 of 18
planted faults, in a clean clone with an empty HOME on 15 cores.

| Commit | Change | Wall time | `make test` | Host testbench built | Planted faults end |
|---|---|---:|---:|---:|---:|
| 6e4f71a | release 1.3's order (`make -j2`), beside the release run | 33 min 35 s | 2015 s | 725 s | 2015 s |
| f4b7767 | planted faults in a make slot of their own from the testbench builds on (`make -j3`), four rows of two jobs | 27 min 43 s | 1663 s | 680 s | 1663 s |
| 82521c3 | host testbench compiled without optimization | 22 min 4 s | 1324 s | 285 s | 1324 s |
| e681734 | host cases print each result as it ends | 15 min 50 s | 949 s | 209 s | 949 s |

The first run shared the machine with the release run and is not a
measure of CI. On f4b7767, with nothing else running, the host testbench's
Verilator build took 497 s, 468 s of it in g++: its scenarios become one
coroutine of about 200,000 lines in one 16 MB file, and optimizing that one
function holds the build. Every planted fault of the host cases builds the
same testbench again, and those rows took 575 to 584 s each. Compiled with
`-O0` the build takes 70 s, and the 35 host cases take 140 s instead of
65 s on eight jobs, with the longest case at 126 s, so a mutant's cases now
get 300 CPU s each instead of 120.

On 82521c3 the host fault rows still took 575 to 621 s. The runner stops a
row at its first `FAIL` line, but `tb/host_cases.py` printed its results in
case order into a buffered pipe, so M18, whose first case failed after
18 s, ran every host case first. The host cases now print each result as
it ends, with a flush.

On 82521c3 the time went as follows (seconds from the start): the model
tests and the client tests end at 195, the case testbench is built by 192
and the host testbench by 285, the 79 cases end at 381 and the host cases
at 638, the unit benches at 853, the coverage run at 1073 and the planted
faults at 1324. The faults are the last step: they start at 285 and their
three host rows take 575 to 621 s each.

On e681734 the host fault rows take 61 s (M18, whose first case fails),
299 s (M11, which fails in the ninth case) and 347 s (M19, which fails in
the slowest case, `flash_timed_out`), and the faults end at 949 s, 21 s
after the coverage run (928 s). The case testbench is built by 145 s and
the host testbench by 209 s, the 79 cases end at 294, the host cases at
516, the client run against the RTL at 726 and the unit benches at 709. No
check was dropped or shortened: the cases, host cases, unit benches,
coverage, four-state run, flow checks and all 18 active planted faults ran
as on release 1.3, with the new ones beside them. The CI machine's own
time is not seen here.

A run on 774a81a (documents and records only after e681734) failed its
planted-fault baseline: `tone_engine_tb` could not be built, "cannot write
PCH file: No space left on device", because the build folders of earlier
runs had filled the machine's disk, and M03, M16, M17 and M20 were counted
as errors. With the old build folders removed, the same commit passed every
check in 16 min 52 s (`make test` 1011 s, 18 of 18 planted faults). CI
starts from an empty folder, so this does not concern CI itself, but a
local build folder grows by about 4 GB a run.

## Release 1.5

This machine is not the one of release 1.4: 15 cores at 2.0 GHz, on which
the same cases run about 1.7 times slower. Both runs below are `.ci/run` in
a clean clone with an empty HOME, with nothing else running, and both pass
every check.

| Commit | Wall time | Cases end | Host cases end | Client run ends | Unit benches end | Planted faults end | Coverage ends |
|---|---:|---:|---:|---:|---:|---:|---:|
| 62b610d (release 1.4) | 25 min 10 s | 515 s | 895 s | 1175 s | 1206 s | 1510 s | 1510 s |
| 56c3229 (release 1.5) | 26 min 28 s | 558 s | 925 s | 1248 s | 1278 s | 1580 s | 1588 s |

Release 1.5 runs 90 cases instead of 79 (93.5 % coverage), with the lost
flag and reset checks in every case, and adds 78 s. The order of the steps
is that of release 1.4, and no check was dropped or shortened. A run of
62b610d at the start of the session, beside other builds, took 32 min 51 s
and is not a measure. The aim of twenty minutes is missed on this machine
(README known issue 14).

## Release 1.5.1

Release 1.5.1 adds the case `dsp_reset_short_runs` (sixteen dsp resets
with a brief release) and a longer framer unit bench. Both runs below are
`.ci/run` in a clean clone with an empty HOME on the machine of release
1.5, and both pass every check: 91 cases, 35 host cases, 10 unit benches,
128 client tests, 18 of 18 planted faults and 93.5 % coverage.

| Commit | Wall time | Cases end | Host cases end | Client run ends | Unit benches end | Planted faults end | Coverage ends |
|---|---:|---:|---:|---:|---:|---:|---:|
| 85d57b8, beside the end of the release run | 29 min 51 s | 749 s | 1127 s | 1412 s | 1433 s | 1673 s | 1791 s |
| 031ca41, nothing else running | 30 min 13 s | 623 s | 991 s | 1348 s | 1422 s | 1813 s | 1773 s |

The first run shared its first ten minutes with the release run's last
place-and-route seeds. On the quiet run the cases end 65 s later than on
release 1.5 (558 s), about the new case's time, and the planted faults
233 s later (1580 s): the longest rows were M01, M02 and M14 (396 to 657 s),
which run the top-level cases until their first failure. Against 26 min
28 s for release 1.5 the quiet run is 3 min 45 s longer. No check was
dropped or shortened, and the order of the steps is unchanged. The aim of
twenty minutes is missed on this machine (README known issue 14).
