#!/usr/bin/env python3
"""Write the run record of one place-and-route run: summary, report excerpts, placement picture."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_png  # noqa: E402
import usercode_check  # noqa: E402

UTILIZATION = [
    ('LUT4 and carry (TRELLIS_COMB)', 'TRELLIS_COMB'),
    ('flip-flops (TRELLIS_FF)', 'TRELLIS_FF'),
    ('distributed RAM (TRELLIS_RAMW)', 'TRELLIS_RAMW'),
    ('block RAM (DP16KD)', 'DP16KD'),
    ('multipliers (MULT18X18D)', 'MULT18X18D'),
    ('ALU54B', 'ALU54B'),
    ('PLLs (EHXPLLL)', 'EHXPLLL'),
    ('I/O pins (TRELLIS_IO)', 'TRELLIS_IO'),
    ('DDR I/O cells (IOLOGIC)', 'IOLOGIC'),
    ('DDR I/O cells (SIOLOGIC)', 'SIOLOGIC'),
    ('edge clocks (ECLKSYNCB)', 'ECLKSYNCB'),
    ('clock dividers (CLKDIVF)', 'CLKDIVF'),
    ('global buffers (DCCA)', 'DCCA'),
]

RE_FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
RE_XDELAY = re.compile(r'^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([0-9.]+) ns$')
RE_CONSTRAINT = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz$")
RE_DERIVED = re.compile(r'^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$')
RE_HOLD = re.compile(r'^Info: (\d+) Hold/min time violations')
RE_PLL = re.compile(r"^Info: placed PLL '([^']+)' at bel '([^']+)'$")
RE_ECLK = re.compile(r"^Info: Promoted '([^']+)' to bank (\d+) ECLK(\d)\.$")


# Cell delays of the Trellis database, speed grade 8 (link output timing
# budget), and the synchronous trigger window of the specification around
# the start of a sample with ideal pins
LVDS_INPUT_NS = 0.437
LUT_NS = (0.153, 0.180)
SYNC_WINDOW_NS = (-3.5, 25.7)
RE_STATED_D = re.compile(r'``D`` = ([0-9]+\.[0-9]+) ± ([0-9]+\.[0-9]+) ns')
REFERENCE_PLLS = (('A', 'u_plls.u_pll_a', 'CLKOS3'), ('B', 'u_plls.u_pll_b', 'CLKOS'),
                  ('C', 'u_plls.u_pll_c', 'CLKOS'))
TRIGGERS = 4


class ParseError(Exception):
    pass


# global networks: every promoted clock must be routed on one
RE_PROMOTED = re.compile(r'^Info:\s+promoting clock net (\S+) to global network$')
RE_GLOBAL = re.compile(r'^Info:\s+routing clock net (\S+) using global (\d+)$')


def unrouted_clocks(log):
    """Promoted clocks without a global network, by their global net names."""
    routed = set(log['globals'])
    missing = []
    for net in log['promoted']:
        if net not in routed and f'$glbnet${net}' not in routed:
            missing.append(net)
    return missing


def clock_name(name):
    return re.sub(r'^(posedge |negedge )?\$glbnet\$', r'\1', name)


def parse_log(path):
    """The last timing report of the log, constraints and clocking facts."""
    if not os.path.isfile(path):
        raise ParseError(f'no log {path}')
    lines = []
    for line in open(path, encoding='utf-8', errors='replace').read().splitlines():
        # nextpnr can write an error message twice on one line
        lines += re.split(r'(?<=.)(?=ERROR: )', line)
    result = {'fmax': {}, 'xdelay': [], 'constraints': {}, 'hold_violations': 0,
              'hold_lines': [], 'plls': [], 'eclks': [], 'errors': [], 'excerpt': [],
              'promoted': [], 'globals': {}}
    fmax_groups = []
    xdelay_groups = []
    previous = None
    for line in lines:
        if 'Max frequency for clock' in line:
            m = RE_FMAX.match(line)
            if not m:
                raise ParseError(f'cannot parse {line!r}')
            if previous != 'fmax':
                fmax_groups.append({})
            fmax_groups[-1][m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
            previous = 'fmax'
            continue
        if line.startswith('Info: Max delay '):
            m = RE_XDELAY.match(line)
            if not m:
                raise ParseError(f'cannot parse {line!r}')
            if previous != 'xdelay':
                xdelay_groups.append([])
            xdelay_groups[-1].append((m.group(1), m.group(2), float(m.group(3))))
            previous = 'xdelay'
            continue
        if line.strip() and line.strip() != 'Info:':
            previous = None
        m = RE_CONSTRAINT.match(line)
        if m:
            result['constraints'][m.group(1)] = float(m.group(2))
        m = RE_DERIVED.match(line)
        if m:
            result['constraints'][m.group(2)] = float(m.group(1))
        m = RE_HOLD.match(line)
        if m:
            result['hold_violations'] = int(m.group(1))
        if 'Hold/min time violation for' in line:
            result['hold_lines'].append(line)
        m = RE_PLL.match(line)
        if m:
            result['plls'].append((m.group(1), m.group(2)))
        m = RE_ECLK.match(line)
        if m:
            result['eclks'].append((m.group(1), int(m.group(2)), int(m.group(3))))
        m = RE_PROMOTED.match(line)
        if m:
            result['promoted'].append(m.group(1))
        m = RE_GLOBAL.match(line)
        if m:
            result['globals'][m.group(1)] = int(m.group(2))
        if line.startswith('ERROR'):
            result['errors'].append(line)
    if fmax_groups:
        result['fmax'] = fmax_groups[-1]
    if xdelay_groups:
        result['xdelay'] = xdelay_groups[-1]

    # excerpts: utilisation, clocking and the final timing summary
    keep = False
    for line in lines:
        if line.startswith('Info: Device utilisation:'):
            keep = True
        elif keep and not line.strip():
            keep = False
        if keep and not re.search(r':\s+0/\s*\d+\s+0%$', line):
            result['excerpt'].append(line)
    for line in lines:
        if RE_PROMOTED.match(line) or RE_GLOBAL.match(line):
            result['excerpt'].append(line)
    for line in lines:
        if RE_PLL.match(line) or RE_ECLK.match(line) or RE_DERIVED.match(line) or RE_CONSTRAINT.match(line):
            result['excerpt'].append(line)
    final = [line for line in lines if RE_FMAX.match(line)][-len(result['fmax']):] if result['fmax'] else []
    result['excerpt'] += final
    result['excerpt'] += [line for line in lines if RE_XDELAY.match(line)][-len(result['xdelay']):] \
        if result['xdelay'] else []
    result['excerpt'] += result['hold_lines'][:10]
    result['excerpt'] += result['errors'][:20]
    return result


def parse_report(path):
    if not os.path.isfile(path):
        raise ParseError(f'no report {path}')
    report = json.load(open(path))
    for key in ('utilization', 'fmax', 'critical_paths'):
        if key not in report:
            raise ParseError(f'{path}: no "{key}" section')
    cross = []
    for path_report in report['critical_paths']:
        start, end = path_report['from'], path_report['to']
        if start == end:
            continue
        delay = sum(step['delay'] for step in path_report['path'])
        first = path_report['path'][0]['from']['cell'] if path_report['path'] else '-'
        last = path_report['path'][-1]['to']['cell'] if path_report['path'] else '-'
        cross.append((start, end, delay, first, last))
    return report, cross


def stated_d(path):
    """D and its tolerance as the specification states them, in ns."""
    if not os.path.isfile(path):
        raise ParseError(f'no specification {path}')
    found = RE_STATED_D.findall(open(path).read())
    if len(found) != 1:
        raise ParseError(f'{path}: {len(found)} statements of the form "``D`` = x ± t ns", expected one')
    return float(found[0][0]), float(found[0][1])


def reference_routes(routed_path, table_path):
    """Routed reference legs of the run against the bound route table."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import reference_legs
    for path in (routed_path, table_path):
        if not os.path.isfile(path):
            return [], [f'no {path}']
    try:
        routed = {tuple(row) for row in reference_legs.read_table(routed_path)}
        table = {tuple(row) for row in reference_legs.read_table(table_path)}
    except ValueError as error:
        return [], [str(error)]
    problems = []
    legs = sorted({row[0] for row in table})
    out = ['## Bound reference routes', '']
    out.append(f'Routed wires and pips of the legs that `flow/reference_route.py` binds, against '
               f'`{table_path}`.')
    out.append('')
    out.append('| Leg | Net | Wires in the table | Routed wires | Equal |')
    out.append('|---|---|---:|---:|---|')
    for leg in legs:
        mine = {row for row in routed if row[0] == leg}
        theirs = {row for row in table if row[0] == leg}
        nets = ', '.join(sorted({f'`{row[1]}`' for row in theirs}))
        out.append(f'| {leg} | {nets} | {len(theirs)} | {len(mine)} | {"yes" if mine == theirs else "no"} |')
        if mine != theirs:
            problems.append(f'leg {leg}: {len(theirs - mine)} table wires not routed, '
                            f'{len(mine - theirs)} routed wires not in the table')
    extra = sorted({row[0] for row in routed} - set(legs))
    if extra:
        problems.append(f'routed legs {extra} not in the table')
    out.append('')
    return out, problems


def reference_paths(arcs, stated=None):
    """Reference legs to PLL A, B and C and the trigger capture cells, from the routed arcs."""
    problems = []
    legs = {}
    for name, pll, feedback in REFERENCE_PLLS:
        into = arcs.get((pll, 'CLKI'))
        back = arcs.get((pll, 'CLKFB'))
        if into is None or back is None:
            problems.append(f'no routed arc into {pll}.CLKI or {pll}.CLKFB')
            continue
        lut = into[0]
        pin = [arc[3] for (sink, _), arc in arcs.items()
               if sink == lut and arc[2] == 'TRELLIS_IO' and arc[0].startswith('ref_clk')]
        if len(pin) != 1 or back[0] != pll or back[1] != feedback:
            problems.append(f'{pll}: reference not found through the holdover LUT {lut}, or feedback '
                            f'not from {feedback}')
            continue
        to_clki = [LVDS_INPUT_NS + pin[0] + lut_delay + into[3] for lut_delay in LUT_NS]
        legs[name] = {'pin_to_lut': pin[0], 'lut_to_clki': into[3], 'pin_to_clki': to_clki,
                      'feedback': back[3], 'output_edge': [t - back[3] for t in to_clki]}

    buffer = [arc[3] for arc in arcs.values()
              if arc[0] == 'u_plls.u_pll_a' and arc[1] == 'CLKOP' and arc[4] == 'DCCA']
    if len(buffer) != 1:
        problems.append('no single routed arc from PLL A CLKOP to its global buffer')
    dsp_edge = [t + buffer[0] for t in legs['A']['output_edge']] if 'A' in legs and len(buffer) == 1 else None

    triggers = []
    for k in range(TRIGGERS):
        found = [(sink, arc[4], arc[3]) for (sink, _), arc in arcs.items()
                 if arc[0] == f'trigger[{k}]$tr_io' and arc[2] == 'TRELLIS_IO']
        if len(found) != 1 or found[0][1] not in ('IOLOGIC', 'SIOLOGIC'):
            problems.append(f'trigger[{k}] is not captured in its I/O cell ({found or "no routed arc"})')
        triggers.append((k, found))

    out = ['## Reference and trigger pins', '']
    if legs:
        out.append('Routed arcs from `route_delays.tsv`. Pin to CLKI adds the LVDS input buffer '
                   f'({LVDS_INPUT_NS:.3f} ns) and the holdover LUT ({LUT_NS[0]:.3f} to {LUT_NS[1]:.3f} ns) '
                   'of the Trellis database. A PLL output edge comes the feedback delay earlier than '
                   'the reference at its CLKI.')
        out.append('')
        out.append('| PLL | Pin buffer to LUT | LUT to CLKI | Pin to CLKI | Epoch to CLKFB | Output edge after the '
                   'reference edge at the pin |')
        out.append('|---|---:|---:|---:|---:|---:|')
        for name, leg in legs.items():
            out.append(f'| {name} | {leg["pin_to_lut"]:.3f} | {leg["lut_to_clki"]:.3f} | '
                       f'{leg["pin_to_clki"][0]:.3f} to {leg["pin_to_clki"][1]:.3f} | {leg["feedback"]:.3f} | '
                       f'{leg["output_edge"][0]:.3f} to {leg["output_edge"][1]:.3f} |')
        out.append('')
    if dsp_edge:
        low, high = dsp_edge
        out.append(f'dsp reaches the trigger registers {low:.3f} to {high:.3f} ns after the reference edge '
                   f'at the pin (`D`, PLL A output edge and {buffer[0]:.3f} ns to its global buffer), in '
                   f'nextpnr\'s model.')
        out.append('')
    if stated is None:
        problems.append('no stated D to compare with')
    elif dsp_edge:
        nominal, tolerance = stated
        inside = nominal - tolerance - 1e-9 <= dsp_edge[0] and dsp_edge[1] <= nominal + tolerance + 1e-9
        start = nominal + tolerance + SYNC_WINDOW_NS[0]
        out.append(f'The specification states `D` = {nominal:.3f} ± {tolerance:.3f} ns, so the synchronous '
                   f'setup window at the trigger pins runs from {abs(start):.3f} ns '
                   f'{"before" if start < 0 else "after"} to {nominal - tolerance + SYNC_WINDOW_NS[1]:.3f} ns '
                   f'after the reference edge that starts a sample. This run\'s `D` is '
                   f'{"inside" if inside else "outside"} that tolerance.')
        out.append('')
        if not inside:
            problems.append(f'D {dsp_edge[0]:.3f} to {dsp_edge[1]:.3f} ns outside the stated '
                            f'{nominal:.3f} ± {tolerance:.3f} ns')
    out.append('| Trigger | Capture cell | Type | Pad to cell (ns) |')
    out.append('|---|---|---|---:|')
    for k, found in triggers:
        for sink, kind, delay in found or [('-', '-', None)]:
            shown = f'{delay:.3f}' if delay is not None else '-'
            out.append(f'| `trigger[{k}]` | `{sink}` | {kind} | {shown} |')
    out.append('')
    figures = {'legs': legs, 'dsp_edge': dsp_edge, 'clkop_to_buffer': buffer[0] if len(buffer) == 1 else None,
               'stated_d': list(stated) if stated else None,
               'sync_window': [stated[0] + stated[1] + SYNC_WINDOW_NS[0], stated[0] - stated[1] + SYNC_WINDOW_NS[1]]
               if stated else None}
    return out, figures, problems


WATCH_KEYS = ('ceiling_s', 'ceiling_override', 'limits', 'stopped', 'reason', 'nextpnr_status', 'table',
              'routing_s', 'iterations', 'remaining_arcs', 'worst_window', 'last_lines', 'last_log_lines')


def watch_section(watch):
    """The ceiling and progress rule that the run was held to, and how it fared."""
    limits = watch.get('limits') or {}
    out = ['## Ceiling and progress rule', '']
    ceiling = f'{watch.get("ceiling_s")} s'
    if watch.get('ceiling_override'):
        ceiling += f' (lowered by PNR_CEILING_S from the flow\'s {limits.get("ceiling_s")} s)'
    share = (f'{limits["window_percent"]} % of those left at the window\'s start' if 'window_percent' in limits
             else 'to zero')
    out.append(f'nextpnr ran under `flow/pnr_watch.py` with a ceiling of {ceiling} and the rule that router1 '
               f'cuts its remaining arcs by at least {limits.get("window_arcs")}, or {share}, in every '
               f'{limits.get("window_s")} s of routing.')
    worst = watch.get('worst_window')
    if watch.get('routing_s') is not None:
        out.append(f'router1 ran {watch["routing_s"]:.0f} s and {watch.get("iterations")} iterations, with '
                   f'{watch.get("remaining_arcs")} arcs left at its last line'
                   + (f', and its smallest fall over a {limits.get("window_s")} s window was {worst["fall"]} arcs '
                      f'(up to {worst["to_s"]:.0f} s).' if worst else '.'))
    out.append('')
    if watch.get('reason'):
        out.append(watch['reason'][0].upper() + watch['reason'][1:] + '.')
        out.append('')
        if watch.get('last_lines'):
            out.append('Last lines of the progress table:')
            out.append('')
            out += [f'    {line}' for line in watch['last_lines']]
            out.append('')
        elif watch.get('last_log_lines'):
            out.append('router1 had not started. Last lines of the log:')
            out.append('')
            out += [f'    {line}' for line in watch['last_log_lines']]
            out.append('')
    return out


def clock_trace_section(work, status):
    """Per clock the loads traced in the bitstream, and the trace's failures."""
    lines = ['## Clock trees in the bitstream', '']
    problems = []
    summary = None
    if status == 'skipped':
        problems.append('clock trace not run (no bitstream)')
        return {'lines': lines + ['Not run, there is no bitstream.', ''], 'problems': problems, 'summary': None}
    try:
        with open(os.path.join(work, 'clock_trace.json')) as f:
            summary = json.load(f)
        clocks = summary.get('clocks') or {}
        verdict = summary['status']
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f'clock trace: no readable result ({error})')
        log_tail = []
        try:
            log_tail = open(os.path.join(work, 'clock_trace.log')).read().strip().splitlines()[-3:]
        except OSError:
            pass
        return {'lines': lines + ['    ' + line for line in log_tail] + [''], 'problems': problems,
                'summary': summary}
    lines.append('`flow/clock_trace.py` follows every clock pin of the routed netlist up through the arcs of '
                 '`amber.bit` to its source, which must be the netlist\'s.')
    lines.append('')
    if clocks:
        lines += ['| Clock | Traced loads | Failed | Source |', '|---|---:|---:|---|']
        for name in sorted(clocks):
            entry = clocks[name]
            lines.append(f'| {name} | {entry["loads"]} | {entry["failures"]} | {entry["source"]} |')
        lines.append('')
    if summary.get('error'):
        lines += [f'    {summary["error"]}', '']
    failures = summary.get('failures') or []
    shown = {}
    for failure in failures:
        shown[failure['clock']] = shown.get(failure['clock'], 0) + 1
        if shown[failure['clock']] <= 3:
            lines.append(f'    FAIL {failure["clock"]}: {failure["load"]} (tile {failure["tile"]}): '
                         f'{failure["reason"]}')
    if failures:
        lines.append('')
    count = summary.get('failure_count', 0)
    if verdict != 'pass' or status != 'ok' or count:
        named = sorted(name for name, entry in clocks.items() if entry.get('failures'))
        problems.append(f'clock trace {verdict}: {count} loads not traced to their source'
                        + (f' ({", ".join(named)})' if named else '')
                        + (f', {summary["error"]}' if summary.get('error') else ''))
    else:
        lines += [f'Result: PASS, {summary.get("traced", 0)} loads of {len(clocks)} clocks traced.', '']
    return {'lines': lines, 'problems': problems, 'summary': {
        'status': verdict, 'traced': summary.get('traced'), 'failure_count': count,
        'clocks': {name: {'loads': entry['loads'], 'failures': entry['failures']} for name, entry in clocks.items()}}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--seed', required=True)
    parser.add_argument('--placer', required=True)
    parser.add_argument('--pnr-status', type=int, required=True)
    parser.add_argument('--pack-status', required=True)
    parser.add_argument('--image-status', required=True)
    parser.add_argument('--trace-status', default='skipped', help='status of flow/clock_trace.py in pnr.sh')
    parser.add_argument('--runtime', type=int, required=True)
    parser.add_argument('--doc', default='doc/clocks.rst')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--build-id-file', required=True)
    parser.add_argument('--spec', default='doc/specification.rst')
    parser.add_argument('--route-table', default='flow/reference_route.tsv')
    parser.add_argument('--watch', help='record of flow/pnr_watch.py, pnr_watch.json in WORK if not given')
    args = parser.parse_args()

    os.makedirs(args.record, exist_ok=True)
    problems = []
    watch_path = args.watch or os.path.join(args.work, 'pnr_watch.json')
    try:
        watch = json.load(open(watch_path))
        if watch['reason']:
            problems.append(watch['reason'])
    except (OSError, ValueError, KeyError, TypeError) as error:
        watch = None
        problems.append(f'no watch record of the run ({error})')
    if args.pnr_status != 0 and not (watch and watch['reason']):
        problems.append(f'nextpnr exited with status {args.pnr_status}')
    if args.pack_status != 'ok':
        problems.append(f'ecppack {args.pack_status}')

    log = None
    report = None
    cross = []
    try:
        log = parse_log(os.path.join(args.work, 'pnr.log'))
        if not log['fmax']:
            raise ParseError('no "Max frequency for clock" section in the log')
    except ParseError as error:
        problems.append(f'log: {error}')
    try:
        report, cross = parse_report(os.path.join(args.work, 'report.json'))
        if not report['fmax']:
            raise ParseError('report has an empty "fmax" section')
    except (ParseError, ValueError, KeyError) as error:
        problems.append(f'report: {error}')
        report = None

    out = []
    out.append(f'# Place and route, seed {args.seed}')
    out.append('')
    ending = f'nextpnr exit status {args.pnr_status}'
    if watch and watch.get('stopped'):
        ending = f'nextpnr stopped by the flow (exit status {watch.get("nextpnr_status")})'
    out.append(f'nextpnr-ecp5 --85k --package CABGA756 --speed 8, placer {args.placer}, seed {args.seed}, '
               f'one thread. Run time {args.runtime} s (place, route and report). '
               f'{ending}, ecppack {args.pack_status}.')
    out.append('')

    if watch:
        out += watch_section(watch)

    if report:
        out.append('## Utilization')
        out.append('')
        out.append('| Resource | Used | Available | Use |')
        out.append('|---|---:|---:|---:|')
        for label, key in UTILIZATION:
            entry = report['utilization'].get(key)
            if entry is None:
                problems.append(f'report: no utilization entry {key}')
                continue
            share = 100.0 * entry['used'] / entry['available'] if entry['available'] else 0.0
            out.append(f'| {label} | {entry["used"]} | {entry["available"]} | {share:.1f}% |')
        out.append('')

    if log and log['fmax']:
        out.append('## Clocks')
        out.append('')
        out.append('Worst setup slack is the constraint period minus the period at the achieved Fmax.')
        out.append('')
        out.append('| Clock | Constraint (MHz) | Fmax (MHz) | Worst setup slack (ns) | Result |')
        out.append('|---|---:|---:|---:|---|')
        for clock, (achieved, verdict, target) in sorted(log['fmax'].items()):
            slack = 1000.0 / target - 1000.0 / achieved
            out.append(f'| {clock_name(clock)} | {target:.2f} | {achieved:.2f} | {slack:.3f} | {verdict} |')
            if verdict != 'PASS':
                problems.append(f'clock {clock_name(clock)} fails: {achieved:.2f} MHz at {target:.2f} MHz')
            if clock_name(clock).split(' ')[-1] not in log['constraints']:
                problems.append(f'clock {clock_name(clock)} has no constraint of its own and was timed '
                                f'at the nextpnr default of {target:.2f} MHz')
        timed = {clock_name(c).split(' ')[-1] for c in log['fmax']}
        idle = sorted(n for n in log['constraints'] if n not in timed)
        if idle:
            out.append('')
            out.append('Constrained clock nets without a register-to-register path of their own: '
                       + ', '.join(f'{n} ({log["constraints"][n]:g} MHz)' for n in idle) + '.')
        out.append('')
        out.append(f'Hold: {log["hold_violations"]} hold/min-time violations reported. nextpnr prints hold '
                   'paths only when they violate, so no worst hold slack per clock is available.')
        if log['hold_violations']:
            problems.append(f'{log["hold_violations"]} hold violations')
        out.append('')
        out.append(f'Global networks: {len(log["globals"])} clocks routed on them, '
                   f'{len(log["promoted"])} promoted.')
        if not log['promoted']:
            problems.append('log: no promoted clock found')
        missing = unrouted_clocks(log)
        if missing:
            problems.append(f'clocks without a global network (left unrouted): {", ".join(missing)}')
        out.append('')

    if log and log['fmax']:
        out.append('## Cross-clock paths')
        out.append('')
        if log['xdelay'] or cross:
            out.append('nextpnr reports these paths between clock domains and does not check them. '
                       'Each must be a synchronizer, a handshake payload or a static signal.')
            out.append('')
            out.append('| From | To | Max delay (ns) | Start cell | End cell |')
            out.append('|---|---|---:|---|---|')
            cells = {(a, b): (c, d) for a, b, _, c, d in cross}
            for start, end, delay in log['xdelay']:
                first, last = cells.get((start, end), ('-', '-'))
                out.append(f'| {clock_name(start)} | {clock_name(end)} | {delay:.2f} | `{first}` | `{last}` |')
            listed = {(a, b) for a, b, _ in log['xdelay']}
            for start, end, delay, first, last in cross:
                if (start, end) not in listed:
                    out.append(f'| {clock_name(start)} | {clock_name(end)} | {delay:.2f} | `{first}` | `{last}` |')
        else:
            out.append('None reported.')
        out.append('')
        if log['plls'] or log['eclks']:
            out.append('## Clock resources')
            out.append('')
            for name, bel in log['plls']:
                out.append(f'- PLL `{name}` placed at `{bel}`')
            for net, bank, index in log['eclks']:
                out.append(f'- edge clock `{net}` promoted to bank {bank} ECLK{index}')
            out.append('')

    # clock crossings against the crossing table of the clock and reset plan
    # crossing_check takes the log parser from this file, so it is imported
    # here and not at the top, where the two imports would go round in a circle.
    import crossing_check
    crossings, crossing_failures = crossing_check.run_check(args.work, args.doc)
    with open(os.path.join(args.record, 'crossings.md'), 'w') as f:
        f.write(crossings)
    out.append('## Clock crossings')
    out.append('')
    if crossing_failures:
        out.append(f'{len(crossing_failures)} crossing failures, listed in [crossings.md](crossings.md).')
        problems += [f'crossing: {failure}' for failure in crossing_failures]
    else:
        out.append('Every bounded crossing is within its bound, see [crossings.md](crossings.md).')
    out.append('')

    reference = None
    stated = None
    try:
        stated = stated_d(args.spec)
    except ParseError as error:
        problems.append(f'reference and triggers: {error}')
    try:
        arcs = crossing_check.read_route_delays(os.path.join(args.work, 'route_delays.tsv'))
        if arcs is None:
            raise crossing_check.CheckError('no route_delays.tsv in the run')
        lines, reference, reference_problems = reference_paths(arcs, stated)
        out += lines
        problems += [f'reference and triggers: {problem}' for problem in reference_problems]
    except crossing_check.CheckError as error:
        problems.append(f'reference and triggers: {error}')
    lines, route_problems = reference_routes(os.path.join(args.work, 'reference_routes.tsv'), args.route_table)
    out += lines
    problems += [f'bound reference routes: {problem}' for problem in route_problems]

    # image identity: USERCODE, the netlist's BUILD_ID and the manifest agree
    bit = os.path.join(args.work, 'amber.bit')
    manifest_path = os.path.join(args.work, 'amber.manifest.json')
    identity_passed, identity_line = usercode_check.check(bit, args.netlist, manifest_path, args.build_id_file)
    manifest = None
    try:
        manifest = json.load(open(manifest_path))
    except (OSError, ValueError):
        pass
    if manifest is not None:
        with open(os.path.join(args.record, 'amber.manifest.json'), 'w') as f:
            json.dump(manifest, f, indent=1)
            f.write('\n')
    out += ['## Image identity', '', '    ' + identity_line, '']
    if manifest:
        out += ['The bitstream\'s manifest is kept beside this file as '
                '[amber.manifest.json](amber.manifest.json).', '']
    if not identity_passed:
        problems.append(identity_line)

    # factory and slot images, checked by amber_host.flash_image in pnr.sh
    image_lines = []
    try:
        image_lines = [line.strip() for line in open(os.path.join(args.work, 'flash_image.log'))]
    except OSError as error:
        problems.append(f'flash images: {error}')
    checks = [line for line in image_lines if line.startswith('flash_image: PASS, ')]
    out += ['## Flash images', '', f'Generator and image check: {args.image_status}.', '']
    out += ['    ' + line for line in image_lines] + ['']
    if args.image_status != 'ok' or len(checks) != 2:
        problems.append(f'flash images {args.image_status}, {len(checks)} of 2 image checks passed')

    # nets without a bound wire, from the post-route hook
    unrouted_path = os.path.join(args.work, 'unrouted.tsv')
    if os.path.isfile(unrouted_path):
        rows = open(unrouted_path).read().splitlines()
        if not rows or rows[0] != 'net\tloads':
            problems.append('unrouted nets: the hook output has no header')
        elif len(rows) > 1:
            problems.append(f'{len(rows) - 1} nets with loads and no routed wire, such as '
                            + ', '.join(row.split('\t')[0] for row in rows[1:4]))
        out += ['## Routed nets', '', f'Nets with loads and no routed wire: {max(len(rows) - 1, 0)}.', '']
    else:
        problems.append('no unrouted-net list (nextpnr stopped before the end of routing)')

    # clock trees traced in the bitstream, from flow/clock_trace.py in pnr.sh
    trace = clock_trace_section(args.work, args.trace_status)
    out += trace['lines']
    problems += trace['problems']

    # placement picture
    dump = os.path.join(args.work, 'placement.txt')
    picture = os.path.join(args.record, 'placement.png')
    if os.path.isfile(dump):
        try:
            legend = placement_png.draw(dump, picture)
            out.append('## Placement')
            out.append('')
            out.append('![placement](placement.png)')
            out.append('')
            out.append('One block per tile, row 0 of the device at the top. A logic tile takes the colour '
                       'of the top-level instance with most cells in it.')
            out.append('')
            out.append('| Colour | Cells |')
            out.append('|---|---|')
            out += [f'| {colour} | {name} |' for name, colour in legend]
            out.append('')
        except (ValueError, OSError) as error:
            problems.append(f'placement picture: {error}')
    else:
        problems.append('no placement dump (nextpnr stopped before the end of routing)')
        if os.path.exists(picture):
            os.remove(picture)

    out.append('## Result')
    out.append('')
    if problems and watch and watch.get('stopped'):
        out.append(f'FAIL, {watch["reason"]}')
        out.append('')
        out += [f'- {p}' for p in problems[1:]]
    elif problems:
        out.append('FAIL')
        out.append('')
        out += [f'- {p}' for p in problems]
        if log and log['errors']:
            out += ['', 'Errors in the nextpnr log:', '']
            out += [f'    {line}' for line in log['errors'][:10]]
    else:
        out.append('PASS: every clock meets its constraint, the bitstream packs with its USERCODE equal to the '
                   'netlist\'s BUILD_ID and the manifest, every clock pin of the bitstream is traced to its source, '
                   'the factory and slot images pass the image check, no hold violation reported, and every '
                   'bounded clock crossing is within its bound.')
    out.append('')

    with open(os.path.join(args.record, 'summary.md'), 'w') as f:
        f.write('\n'.join(out))
    if log:
        with open(os.path.join(args.record, 'excerpts.txt'), 'w') as f:
            f.write('\n'.join(log['excerpt']) + '\n')
    summary = {
        'seed': args.seed, 'placer': args.placer, 'runtime_s': args.runtime,
        'pnr_status': args.pnr_status, 'pack_status': args.pack_status, 'problems': problems,
        'fmax': {clock_name(c): {'achieved': a, 'target': t, 'result': v}
                 for c, (a, v, t) in (log['fmax'].items() if log else [])},
        'utilization': {k: report['utilization'][k]['used'] for _, k in UTILIZATION
                        if k in report['utilization']} if report else {},
        'reference': reference,
        'identity': {'usercode_check': identity_line, 'passed': identity_passed, 'manifest': manifest},
        'flash_images': {'status': args.image_status, 'log': image_lines},
        'clock_trace': trace['summary'],
        'watch': {key: watch.get(key) for key in WATCH_KEYS} if watch else None,
    }
    with open(os.path.join(args.record, 'summary.json'), 'w') as f:
        json.dump(summary, f, indent=1, sort_keys=True)
        f.write('\n')

    for p in problems:
        print(f'pnr_report: {p}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
