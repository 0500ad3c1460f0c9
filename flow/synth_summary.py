#!/usr/bin/env python3
"""Short utilization summary of the synthesized netlist from yosys stat -json."""

import json
import re
import sys

DEVICE = {
    'LUT4': 83640, 'TRELLIS_FF': 83640, 'CCU2C': 41820, 'DP16KD': 208, 'MULT18X18D': 156,
    'ALU54B': 78, 'EHXPLLL': 4, 'TRELLIS_DPR16X4': 10455,
}
ORDER = ['LUT4', 'CCU2C', 'TRELLIS_FF', 'TRELLIS_DPR16X4', 'DP16KD', 'MULT18X18D', 'ALU54B', 'EHXPLLL']


def main(stat_path, log_path):
    stat = json.load(open(stat_path))
    modules = stat.get('modules', {})
    top = modules.get('\\amber_top')
    if top is None or 'num_cells_by_type' not in top:
        print(f'synth_summary: no amber_top cell counts in {stat_path}')
        return 1
    cells = top['num_cells_by_type']
    log = open(log_path, encoding='utf-8', errors='replace').read().splitlines()
    warnings = [line for line in log if line.startswith('Warning:')]
    errors = [line for line in log if line.startswith('ERROR')]

    print(f'synth: amber_top, {top["num_cells"]} cells, {len(warnings)} warnings, {len(errors)} errors')
    for cell in ORDER + sorted(c for c in cells if c not in ORDER):
        used = cells.get(cell, 0)
        if cell in DEVICE:
            print(f'  {cell:18} {used:7} of {DEVICE[cell]:6} ({100.0 * used / DEVICE[cell]:5.1f}%)')
        elif used:
            print(f'  {cell:18} {used:7}')
    kinds = {}
    for line in warnings:
        key = re.sub(r"[`'][^`']*[`']", '...', line)[:100]
        kinds[key] = kinds.get(key, 0) + 1
    for key, count in sorted(kinds.items(), key=lambda kv: -kv[1])[:10]:
        print(f'  {count:5} x {key}')
    return 1 if errors else 0


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: synth_summary.py STAT_JSON SYNTH_LOG')
    sys.exit(main(sys.argv[1], sys.argv[2]))
