#!/usr/bin/env python3
"""Cells of the sequencer and tone units, and of every other module, from a
yosys stat -json of the design synthesized with its hierarchy kept."""

import argparse
import json
import re
import sys

# A distributed RAM cell takes three slices, two holding the RAM and one its
# write port, so it is counted as the six LUT4 positions of those slices.
# A carry cell holds two LUT4s.
LUT_WEIGHT = {'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 6}

# unit, module counted once per instance, and the instance paths it holds
UNITS = [
    ('gate sequencer', 'gate_sequencer', r'\.u_sequencer$'),
    ('triggers', 'trigger_input', r'\.u_trigger$'),
    ('segment players', 'segment_player', r'\.g_tone\[\d+\]\.u_player$'),
    ('segment caches', 'segment_cache', r'\.u_sram\.g_cache\[\d+\]\.u_cache(\.|$)'),
    ('spline evaluators, phase accumulators and sin/cos', 'tone_engine',
     r'\.u_datapath\.g_tone\[\d+\]\.u_tone(\.|$)'),
]

COLUMNS = ['LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'lut4_total', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D']


def base_name(module):
    return re.sub(r'\$.*', '', module.lstrip('\\'))


def instance_path(module):
    return module.split('$', 1)[1] if '$' in module else ''


def unit_of(module):
    path = instance_path(module)
    for unit, _, pattern in UNITS:
        if re.search(pattern, path):
            return unit
    return None


def own_cells(entry, modules):
    cells = {}
    for cell, count in entry.get('num_cells_by_type', {}).items():
        if ('\\' + cell) in modules or cell in modules:
            continue
        cells[cell] = cells.get(cell, 0) + count
    return cells


def lut_total(cells):
    return sum(cells.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())


def row(cells):
    values = [cells.get('LUT4', 0), cells.get('CCU2C', 0), cells.get('TRELLIS_DPR16X4', 0), lut_total(cells),
              cells.get('TRELLIS_FF', 0), cells.get('DP16KD', 0), cells.get('MULT18X18D', 0)]
    return values


def add(total, cells):
    for cell, count in cells.items():
        total[cell] = total.get(cell, 0) + count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('stat')
    parser.add_argument('--commit', default='unknown')
    parser.add_argument('--baseline', help='an earlier record of this script, for the budget comparison')
    args = parser.parse_args()

    stat = json.load(open(args.stat))
    modules = stat.get('modules', {})
    if '\\amber_top' not in modules:
        sys.exit('unit_budget: no amber_top in ' + args.stat)
    kept = [m for m in modules if m != '\\amber_top']
    if len(kept) < 50:
        sys.exit(f'unit_budget: only {len(kept)} modules kept below amber_top, the hierarchy was flattened')

    units = {unit: {} for unit, _, _ in UNITS}
    counts = {unit: 0 for unit, _, _ in UNITS}
    others = {}
    design = {}
    for module, entry in modules.items():
        cells = own_cells(entry, modules)
        add(design, cells)
        unit = unit_of(module)
        if unit is None:
            name = base_name(module)
            others.setdefault(name, {})
            add(others[name], cells)
        else:
            add(units[unit], cells)
            if base_name(module) == {u: m for u, m, _ in UNITS}[unit]:
                counts[unit] += 1
    for unit, _, _ in UNITS:
        if counts[unit] == 0:
            sys.exit(f'unit_budget: no instance of {unit} found')

    header = '| Unit | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | DP16KD | MULT18X18D |'
    rule = '|---|---:|---:|---:|---:|---:|---:|---:|---:|'
    lines = [f'Commit {args.commit}, `make unit-budget` (yosys synth_ecp5 -nowidelut -noflatten, '
             'read_slang --keep-hierarchy).', '',
             'LUT4 positions count a CCU2C as 2 and a TRELLIS_DPR16X4 as 6. The segment caches include '
             'their dual-clock FIFOs and pointer synchronizers, the tone engines their sin/cos tables.', '',
             header, rule]
    total = {}
    for unit, _, _ in UNITS:
        add(total, units[unit])
        lines.append(f'| {unit} | {counts[unit]} | ' + ' | '.join(str(v) for v in row(units[unit])) + ' |')
    lines.append('| **sequencer and tone units** | | ' + ' | '.join(f'**{v}**' for v in row(total)) + ' |')
    lines += ['', 'Every other module, for the cells that a change adds outside the units:', '',
              header.replace('| Unit | Instances |', '| Module | |'), rule]
    for name in sorted(others, key=lambda n: -lut_total(others[n])):
        if lut_total(others[name]) or others[name].get('TRELLIS_FF', 0):
            lines.append(f'| {name} | | ' + ' | '.join(str(v) for v in row(others[name])) + ' |')
    lines.append('| **whole design** | | ' + ' | '.join(f'**{v}**' for v in row(design)) + ' |')

    summary = {'units_lut4': lut_total(total), 'units_ff': total.get('TRELLIS_FF', 0),
               'design_lut4': lut_total(design), 'design_ff': design.get('TRELLIS_FF', 0),
               'design_dp16kd': design.get('DP16KD', 0), 'design_mult': design.get('MULT18X18D', 0)}
    lines += ['', 'Figures for the comparison:', '', '```']
    lines += [f'{key} {value}' for key, value in summary.items()]
    lines += ['```']

    if args.baseline:
        base = {}
        for line in open(args.baseline):
            parts = line.split()
            if len(parts) == 2 and parts[0] in summary:
                base[parts[0]] = int(parts[1])
        missing = [key for key in summary if key not in base]
        if missing:
            sys.exit('unit_budget: baseline record lacks ' + ', '.join(missing))
        lut_added = summary['design_lut4'] - base['design_lut4']
        ff_added = summary['design_ff'] - base['design_ff']
        lut_limit = base['units_lut4'] // 10
        ff_limit = base['units_ff'] // 10
        lines += ['', 'Against the baseline (every cell added anywhere in the design counts):', '',
                  '| Figure | Baseline units | Added | Limit (a tenth) | Within |', '|---|---:|---:|---:|---|',
                  f'| LUT4 positions | {base["units_lut4"]} | {lut_added} | {lut_limit} | '
                  f'{"yes" if lut_added <= lut_limit else "no"} |',
                  f'| flip-flops | {base["units_ff"]} | {ff_added} | {ff_limit} | '
                  f'{"yes" if ff_added <= ff_limit else "no"} |',
                  f'| DP16KD | | {summary["design_dp16kd"] - base["design_dp16kd"]} | reported | |',
                  f'| MULT18X18D | | {summary["design_mult"] - base["design_mult"]} | reported | |']
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
