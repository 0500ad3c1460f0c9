#!/usr/bin/env python3
"""The progress rule with and without its share of the arcs left, on the router1 lines kept in the run records."""

import glob
import json
import os
import sys

TOP = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(TOP, 'flow'))
import pnr_watch  # noqa: E402

RECORDS = ('runs/pnr-history/*/seed-*/summary.json', 'runs/pnr/seed-*/summary.json')
WHOLE_TABLE = 'tests/cases/pnr_progress_finished.txt'


def table_points(lines):
    points = []
    for line in lines:
        m = pnr_watch.RE_PROGRESS.match(line)
        if m:
            points.append((float(m.group(8)), int(m.group(6)), int(m.group(1))))
    return points


def fewest_lines(points, progress, below):
    """Fewest batches a window must hold for every window that starts below the given arcs to pass."""
    fewest = 1
    for span in range(1, len(points)):
        for first, last in zip(points, points[span:]):
            if first[1] < below and first[1] - last[1] < progress.need(first[1]):
                fewest = span + 1
    return fewest if fewest < len(points) else None


def main():
    limits = pnr_watch.read_limits(os.path.join(TOP, 'flow/pnr_limits.conf'))
    rules = {'committed': pnr_watch.Progress(limits),
             'without share': pnr_watch.Progress(dict(limits, window_percent=100))}
    below = limits['window_arcs'] * 100 // limits['window_percent']
    print(f'limits: {limits}; the share asks for less than window_arcs below {below} arcs')

    records = sorted(path for pattern in RECORDS for path in glob.glob(os.path.join(TOP, pattern)))
    tails = []
    print('\n| Record | Seed | End | Router1 (s) | Smallest fall | From | Asked, without share | Asked, committed |')
    print('|---|---|---|---:|---:|---:|---:|---:|')
    for path in records:
        watch = json.load(open(path)).get('watch')
        if not watch:
            continue
        folder, seed = os.path.split(os.path.dirname(os.path.relpath(path, os.path.join(TOP, 'runs'))))
        name, seed = os.path.basename(folder), seed.split('-')[1]
        worst = watch['worst_window']
        end = 'stopped' if watch['reason'] else watch['table']
        print(f'| {name} | {seed} | {end} | {watch["routing_s"]:.0f} | {worst["fall"]} | {worst["from_arcs"]} | '
              f'{rules["without share"].need(worst["from_arcs"])} | {rules["committed"].need(worst["from_arcs"])} |')
        if watch['reason']:
            stalled = (name, seed, watch)
        else:
            tails.append((f'{name}, seed {seed}', table_points(watch['last_lines'])))
    whole = table_points(open(os.path.join(TOP, WHOLE_TABLE)).read().splitlines())
    tails.append((WHOLE_TABLE, whole))

    # batches a window must hold near the end, and the longest batch that allows
    print(f'\n| Table | Lines kept | Fewest batches per {limits["window_s"]} s, without share | '
          'Longest batch (s) | Fewest batches, committed | Longest batch (s) |')
    print('|---|---:|---:|---:|---:|---:|')
    worst_lines = {}
    for name, points in tails:
        row = [name, str(len(points))]
        for key in ('without share', 'committed'):
            lines = fewest_lines(points, rules[key], below)
            worst_lines[key] = max(worst_lines.get(key, 0), lines or 0)
            row += [str(lines), f'{limits["window_s"] / lines:.1f}' if lines else '-']
        print('| ' + ' | '.join(row) + ' |')
    for key, lines in worst_lines.items():
        print(f'{key}: every kept stretch below {below} arcs passes with {lines} batches in a window, '
              f'batches up to {limits["window_s"] / lines:.1f} s')

    # the stopped seed, its kept points checked every second from the stop on
    name, seed, watch = stalled
    worst = watch['worst_window']
    points = [(worst['from_s'], worst['from_arcs'], 0)] + table_points(watch['last_lines'])
    print(f'\n{name}, seed {seed}: kept points {[(round(t, 2), a) for t, a, _ in points]}')
    for key, progress in rules.items():
        progress.state, progress.points = 'table', points
        second = worst['to_s']
        reason = progress.check(second)
        while reason is None and second < worst['to_s'] + limits['window_s']:
            second = int(second) + 1
            reason = progress.check(second)
        print(f'{key}: {reason or "no stop"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
