#!/usr/bin/env python3
"""Fmax and resources of the out-of-context SRAM run; fails on a miss or a missing entry."""
import json
import sys

report_path, clocks = sys.argv[1], sys.argv[2:]
try:
    report = json.load(open(report_path))
    fmax = report['fmax']
    used = report['utilization']
except (OSError, ValueError, KeyError) as error:
    print(f'ooc-sram: cannot read {report_path}: {error}')
    sys.exit(1)

failed = False
for clock in clocks:
    if clock not in fmax:
        print(f'ooc-sram: no fmax for {clock} in {report_path}')
        failed = True
        continue
    achieved = fmax[clock]['achieved']
    target = fmax[clock]['constraint']
    print(f'fmax {clock} {achieved:.1f} MHz (target {target:.1f})')
    failed |= achieved < target
for kind in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD'):
    if kind not in used:
        print(f'ooc-sram: no {kind} in the utilization of {report_path}')
        failed = True
        continue
    print(f'{kind} {used[kind]["used"]} of {used[kind]["available"]}')
sys.exit(1 if failed else 0)
