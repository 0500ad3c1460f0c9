#!/usr/bin/env python3
"""The watcher's ceiling and progress rule on recorded router1 tables and on a stand-in for nextpnr."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pnr_watch  # noqa: E402

LIMITS = 'flow/pnr_limits.conf'
WATCH = 'flow/pnr_watch.py'
FINISHED = 'tests/cases/pnr_progress_finished.txt'
SLOW = 'tests/cases/pnr_progress_slow.txt'

# The slow finish is the finished table with every batch below 30,000 arcs
# slowed to 44.69 s per 1,000 iterations, a batch of run 23's seed 2. That lies
# between the longest batch near the end that the rule passes with its share
# (50 s) and without it (30 s), so only the share lets the table finish.
SLOW_BELOW_ARCS = 30000
SLOW_BATCH_S = 44.69
LINE = 'Info: {:>10} | {:>8} {:>10} | {:>4} {:>5} | {:>9}| {:>10.2f} {:>10.2f}|'
SLOW_HEAD = f'''# Slow finish near the end, written by flow/pnr_watch_test.py --write-slow.
# Iterations, rip-up counts and remaining arcs are those of pnr_progress_finished.txt,
# router1's whole table for seed 4 of the first release 1.2 attempt. Each batch that
# starts with fewer than {SLOW_BELOW_ARCS} arcs left takes {SLOW_BATCH_S} s per 1000 iterations instead,
# the batch that router1 printed at 338000 iterations for seed 2 of run 23, and the
# totals follow from it.
'''

# The stand-in writes a case file to its log line by line, then exits with
# status 0 or sleeps until it is stopped, and keeps its pid beside the log.
STAND_IN = '''
import os, sys, time
log, case, mode = sys.argv[1:4]
open(log + '.pid', 'w').write(str(os.getpid()))
with open(log, 'w') as out:
    for line in open(case).read().splitlines() if case != '-' else []:
        out.write(line + '\\n')
        out.flush()
        time.sleep(0.002)
if mode == 'exit':
    sys.exit(0)
time.sleep(600)
'''


def slow_table():
    """The text of the slow finish, made from the finished table."""
    out = [SLOW_HEAD.rstrip('\n')]
    left, iteration, shift = None, 0, 0.0
    for line in open(FINISHED, encoding='utf-8').read().splitlines():
        m = pnr_watch.RE_PROGRESS.match(line)
        if not m:
            out.append(line)
            m = pnr_watch.RE_ROUTING.match(line)
            if m:
                left, iteration = int(m.group(1)), 0
            continue
        columns = [int(value) for value in m.groups()[:6]]
        batch, total = float(m.group(7)), float(m.group(8))
        if left < SLOW_BELOW_ARCS:
            slowed = round(SLOW_BATCH_S * (columns[0] - iteration) / 1000, 2)
            shift += slowed - batch
            batch = slowed
        out.append(LINE.format(*columns, batch, total + shift))
        left, iteration = columns[5], columns[0]
    return '\n'.join(out) + '\n'


def gone(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return True
    return False


# A stand-in that sleeps is run under a ceiling of 20 s, so that a watcher
# that misses its stop still ends the case in seconds, with the wrong reason.
def live(work, name, case, mode, limits=LIMITS, ceiling=20):
    """The watcher around the stand-in: its status, record and wall time."""
    log = os.path.join(work, f'{name}.log')
    record = os.path.join(work, f'{name}.json')
    command = [sys.executable, WATCH, '--limits', limits, '--log', log, '--record', record,
               '--label', name, '--poll', '0.1', '--ceiling', str(ceiling),
               '--', sys.executable, '-c', STAND_IN, log, case, mode]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        status, text = result.returncode, (result.stdout + result.stderr).strip()
    except subprocess.TimeoutExpired:
        status, text = None, 'watcher still running after 60 s'
    wall = time.monotonic() - started
    try:
        watch = json.load(open(record))
    except (OSError, ValueError):
        watch = None
    pid = int(open(log + '.pid').read()) if os.path.isfile(log + '.pid') else None
    if status is None and pid and not gone(pid):
        os.kill(pid, 9)
    return status, watch, wall, pid, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', help='scratch folder, emptied first')
    parser.add_argument('--stalled', default='tests/cases/pnr_progress_stalled.txt')
    parser.add_argument('--finished', default=FINISHED)
    parser.add_argument('--garbled', default='tests/cases/pnr_progress_garbled.txt')
    parser.add_argument('--slow', default=SLOW)
    parser.add_argument('--write-slow', metavar='PATH', help='write the slow finish table and stop')
    args = parser.parse_args()

    if args.write_slow:
        with open(args.write_slow, 'w', encoding='utf-8') as out:
            out.write(slow_table())
        return 0
    if not args.work:
        parser.error('give --work')

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    limits = pnr_watch.read_limits(LIMITS)
    outcomes = []

    def expect(name, condition, detail):
        print(f'{name}: {detail}, {"as expected" if condition else "WRONG"}', flush=True)
        outcomes.append(condition)

    # the committed rule on the recorded tables
    progress, reason = pnr_watch.replay(args.stalled, limits)
    last = progress.points[-1] if progress.points else (0, 0, 0)
    expect('stalled table', bool(reason) and reason.startswith('stopped by the flow: router1 cut'),
           f'{reason or "no stop"} (at {last[2]} iterations)')
    progress, reason = pnr_watch.replay(args.finished, limits)
    worst = progress.worst['fall'] if progress.worst else None
    expect('finished table', reason is None and progress.state == 'complete',
           f'{reason or "no stop"}, smallest fall {worst} arcs in a {limits["window_s"]} s window')
    progress, reason = pnr_watch.replay(args.garbled, limits)
    expect('garbled table', bool(reason) and 'cannot parse' in reason, reason or 'no stop')

    # a slow finish near the end: the committed rule lets it finish, the rule
    # without its share of the arcs left stops it
    slow = open(args.slow, encoding='utf-8').read() if os.path.isfile(args.slow) else ''
    expect('slow table as written', slow == slow_table(), f'{args.slow} {"matches" if slow == slow_table() else "differs from"} '
           f'the finished table slowed below {SLOW_BELOW_ARCS} arcs')
    progress, reason = pnr_watch.replay(args.slow, limits, between=True)
    worst = progress.worst['fall'] if progress.worst else None
    last = progress.points[-1] if progress.points else (0, 0, 0)
    expect('slow table', reason is None and progress.state == 'complete',
           f'{reason or "no stop"} (checked every second, {last[0]:.0f} s of routing), smallest fall {worst} arcs')
    without_share = dict(limits, window_percent=100)
    progress, reason = pnr_watch.replay(args.slow, without_share, between=True)
    last = progress.points[-1] if progress.points else (0, 0, 0)
    expect('slow table, at least 3000 or to zero', bool(reason) and reason.startswith('stopped by the flow: router1 cut'),
           f'{reason or "no stop"} (at {last[2]} iterations)')

    # limits files the watcher must refuse
    for name, text in (('no window_percent', f'ceiling_s = {limits["ceiling_s"]}\nwindow_s = 300\nwindow_arcs = 3000\n'),
                       ('window_percent above 100', f'ceiling_s = {limits["ceiling_s"]}\nwindow_s = 300\n'
                                                   'window_arcs = 3000\nwindow_percent = 101\n')):
        path = os.path.join(args.work, 'refused.conf')
        with open(path, 'w') as out:
            out.write(text)
        try:
            pnr_watch.read_limits(path)
            expect(f'limits, {name}', False, 'read')
        except pnr_watch.WatchError as error:
            expect(f'limits, {name}', True, f'refused: {error}')

    # the watcher around a running process
    status, watch, wall, pid, text = live(args.work, 'finished', args.finished, 'exit')
    expect('live, finished table', status == 0 and watch and not watch['reason'] and not watch['stopped'],
           f'status {status}, {(watch or {}).get("reason") or "no stop"}')
    status, watch, wall, pid, text = live(args.work, 'slow', args.slow, 'exit')
    expect('live, slow table', status == 0 and watch and not watch['reason'] and not watch['stopped'],
           f'status {status}, {(watch or {}).get("reason") or "no stop"}')
    share_free = os.path.join(args.work, 'without-share.conf')
    with open(share_free, 'w') as out:
        out.write(''.join(f'{key} = {value}\n' for key, value in without_share.items()))
    status, watch, wall, pid, text = live(args.work, 'slow-without-share', args.slow, 'hang', limits=share_free)
    expect('live, slow table, at least 3000 or to zero',
           status == pnr_watch.STOPPED and watch and watch['stopped'] and 'router1 cut' in (watch['reason'] or '')
           and pid and gone(pid), f'status {status}, {(watch or {}).get("reason")}')
    status, watch, wall, pid, text = live(args.work, 'stalled', args.stalled, 'hang')
    expect('live, stalled table',
           status == pnr_watch.STOPPED and watch and watch['stopped'] and 'router1 cut' in (watch['reason'] or '')
           and len(watch['last_lines']) > 1 and pid and gone(pid),
           f'status {status} after {wall:.1f} s, {(watch or {}).get("reason")}, stand-in '
           f'{"ended" if pid and gone(pid) else "still running"}')
    status, watch, wall, pid, text = live(args.work, 'garbled', args.garbled, 'hang')
    expect('live, garbled table',
           status == pnr_watch.STOPPED and watch and watch['stopped'] and 'cannot parse' in (watch['reason'] or '')
           and pid and gone(pid),
           f'status {status}, {(watch or {}).get("reason")}')
    status, watch, wall, pid, text = live(args.work, 'ceiling', '-', 'hang', ceiling=2)
    expect('live, ceiling of 2 s', status == pnr_watch.STOPPED and watch and watch['stopped']
           and 'ceiling of 2 s' in (watch['reason'] or '') and 2 <= wall < 10 and pid and gone(pid),
           f'status {status} after {wall:.1f} s, {(watch or {}).get("reason")}')
    status, watch, wall, pid, text = live(args.work, 'raised', '-', 'hang', ceiling=limits['ceiling_s'] + 1)
    expect('live, ceiling above the flow\'s', status == pnr_watch.STOPPED and watch is None and pid is None,
           f'status {status}, {text.splitlines()[-1] if text else "no output"}')
    status, watch, wall, pid, text = live(args.work, 'no-table', '-', 'exit')
    expect('live, status 0 without a table', status == pnr_watch.STOPPED and watch and not watch['stopped']
           and 'before router1 completed' in (watch['reason'] or ''), f'status {status}, '
           f'{(watch or {}).get("reason")}')

    # a table that never gets its first line counts as no progress
    quiet = os.path.join(args.work, 'quiet.conf')
    with open(quiet, 'w') as out:
        out.write(f'ceiling_s = {limits["ceiling_s"]}\nwindow_s = 2\nwindow_arcs = {limits["window_arcs"]}\n'
                  f'window_percent = {limits["window_percent"]}\n')
    head = os.path.join(args.work, 'head.txt')
    with open(head, 'w') as out:
        out.write('\n'.join(open(args.finished).read().splitlines()[:3]) + '\n')
    status, watch, wall, pid, text = live(args.work, 'quiet', head, 'hang', limits=quiet)
    expect('live, heading without a line', status == pnr_watch.STOPPED and watch and watch['stopped']
           and 'router1 cut' in (watch['reason'] or '') and 2 <= wall < 10 and pid and gone(pid),
           f'status {status} after {wall:.1f} s, {(watch or {}).get("reason")}')

    wrong = outcomes.count(False)
    print(f'pnr_watch_test: {len(outcomes) - wrong} of {len(outcomes)} outcomes as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
