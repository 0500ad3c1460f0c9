# Model check of the host protocol and the request pipeline

Command, from a clean `build/formal/`:

```
make model
```

rumur 2025.02.02 (Debian package), verifiers compiled with
`cc -std=c11 -O2 -mcx16`, three threads for the two models and one thread for
the broken variants, 300 s limit per verifier. Wall time of the whole target
3 min 38 s, of which the two models took 138 s and 59 s. A repeat run after
comment edits found the same state counts in 152 s and 63 s on a busier
machine, so the margin to the 300 s limit is about a factor of two.

## Result

| Verifier | Expected | Result | States | Rules fired |
|---|---|---|---|---|
| protocol | clean | No error found | 6,876,273 | 22,700,206 |
| pipeline | clean | No error found | 1,271,090 | 13,521,211 |
| protocol_window | execution order | fails as expected | 89 | 191 |
| protocol_window_retry | stale but never executed | fails as expected | 720 | 1,385 |
| protocol_blind_retry | write executed twice | fails as expected | 1,892 | 4,309 |
| pipeline_no_check_stall | request executed twice | fails as expected | 1,578 | 9,366 |
| pipeline_one_buffer | reply entries of another request | fails as expected | 6,116 | 45,813 |
| pipeline_no_buffer_stall | reply entries of another request | fails as expected | 106,505 | 883,613 |

Summary lines from `build/formal/summary.txt`:

```
model: protocol.verifier: pass, 6876273 states, 22700206 rules, 138 s
model: pipeline.verifier: pass, 1271090 states, 13521211 rules, 59 s
model: protocol_window.verifier: fails as expected, Assertion failed: ...: execution order differs from issue order, 89 states, 191 rules, 0 s
model: protocol_window_retry.verifier: fails as expected, Assertion failed: ...: refused as stale but never executed, 720 states, 1385 rules, 0 s
model: protocol_blind_retry.verifier: fails as expected, Assertion failed: ...: write executed twice, 1892 states, 4309 rules, 0 s
model: pipeline_no_check_stall.verifier: fails as expected, Assertion failed: ...: request executed twice, 1578 states, 9366 rules, 0 s
model: pipeline_one_buffer.verifier: fails as expected, Assertion failed: ...: reply entries belong to another request, 6116 states, 45813 rules, 0 s
model: pipeline_no_buffer_stall.verifier: fails as expected, Assertion failed: ...: reply entries belong to another request, 106505 states, 883613 rules, 5 s
protocol cases: 7 passed, 0 failed
model: protocol cases under the window rule: fail as expected, 2 cases caught it
```

## Counterexamples

Condensed from `build/formal/*.trace` (written by `formal/trace.py`).

protocol_window: the hello is answered with session 1 and last 62, the host
sends write 0 as 63 and write 1 as 0 (the numbers wrap), and the network
delivers 0 first. The window rule executes it ahead of 63.

protocol_window_retry: the same start, 0 executes first, then 63 arrives and
is refused as stale with last 0, although it never ran. The host would take
it as executed.

protocol_blind_retry: write 0 (63) times out in the bridge and is reported
unknown. The host sends it again as 0, the bridge delivers the first write
late, and the second then executes too.

pipeline_no_check_stall: request 0 and a duplicate of it both reach the
receive buffers. Check accepts the duplicate as `last + 1` while the
original executes, and after the commit it executes again.

pipeline_one_buffer: request 0 commits and its reply starts to go out
slowly. Request 1 executes into the same buffer, and the reply to 0 leaves
with entries `1, 0`.

pipeline_no_buffer_stall: a duplicate of request 0 is answered from the
stored buffer after the first reply has gone out. Request 1 commits into the
other buffer, the host issues request 2, and request 2 executes into the
buffer that the replay of 0 is still reading. The replay leaves with entries
`2, 0`. The host had already finished 0, so only the copy check catches it.

## Earlier attempts

| Attempt | Setting | Outcome | Change |
|---|---|---|---|
| 1 | 3 writes, 2 losses, sequence modulo 16 | stopped by hand after 600 s at 66 M states | 2 writes, 1 loss |
| 2 | sequence modulo 16, retries at any time | lifetime invariant fails, an old retry lingers while the host moves 8 on | modulo 32 |
| 3 | modulo 32, issue budget 10 | "issue budget too small": retries racing their own replies give stale refusals and endless read-backs | host retries only after a loss, modulo 64, budget 16 |
| 4 | pipeline, transmit one entry per cycle | no-buffer-stall variant passes, transmit always outruns execute | free transmit progress per cycle |
| 5 | pipeline, host checks only replies it takes | no-buffer-stall variant passes, the bad reply only reaches a finished request | host checks every reply |

## Checks of the checks

`check_run.sh` was seen to fail on a broken verifier judged as clean, on a
wrong expected property, on a missing verifier and on a 5 s limit.
`make model-tools` with no rumur on `PATH` stops with "model: rumur not
found". A variant edit that matches nothing stops the build. The protocol
case runner fails on a wrong expected `last`, on a misspelt directive, on a
missing file and with no case given.

## Not checked

Requests that stop part way, malformed requests and repeated sessions are
not modelled. Neither model has more than one loss, one duplication, one bus
fault and one restart. The eth, ctl and rgmii_rx crossings are only covered
as free delays. The host port RTL does not exist, so the protocol cases ran
against the Python model of the rules only.
