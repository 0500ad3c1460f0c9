#!/usr/bin/env python3
"""Run nextpnr under the flow's ceiling and router1 progress rule, and stop it when either is broken."""

import argparse
import collections
import json
import os
import re
import signal
import subprocess
import sys
import time

LIMIT_KEYS = ('ceiling_s', 'window_s', 'window_arcs', 'window_percent')
RE_LIMIT = re.compile(r'^(\w+)\s*=\s*(\d+)$')
RE_ROUTING = re.compile(r'^Info: Routing (\d+) arcs\.$')
HEADER = ('Info: | (re-)routed arcs | delta | remaining| time spent |',
          'Info: IterCnt | w/ripup wo/ripup | w/r wo/r | arcs| batch(sec) total(sec)|')
RE_PROGRESS = re.compile(r'^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|'
                         r'\s+(\d+\.\d+)\s+(\d+\.\d+)\|$')
COMPLETE = 'Info: Routing complete.'
KEPT_LINES = 12
STOPPED = 124
GRACE_S = 30


class WatchError(Exception):
    pass


class Interrupted(Exception):
    pass


def read_limits(path):
    if not os.path.isfile(path):
        raise WatchError(f'no limits file {path}')
    limits = {}
    for number, line in enumerate(open(path, encoding='utf-8').read().splitlines(), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        m = RE_LIMIT.match(line)
        if not m or m.group(1) not in LIMIT_KEYS or m.group(1) in limits or int(m.group(2)) <= 0:
            raise WatchError(f'{path}:{number}: cannot use {line!r}')
        limits[m.group(1)] = int(m.group(2))
    if limits.get('window_percent', 0) > 100:
        raise WatchError(f'{path}: window_percent above 100')
    missing = [key for key in LIMIT_KEYS if key not in limits]
    if missing:
        raise WatchError(f'{path}: no ' + ', '.join(missing))
    return limits


class Progress:
    """router1's progress table, read line by line, and the window rule on its remaining arcs."""

    def __init__(self, limits):
        self.window_s = limits['window_s']
        self.window_arcs = limits['window_arcs']
        self.window_percent = limits['window_percent']
        self.state = 'before'
        self.header = 0
        self.points = []
        self.lines = []
        self.worst = None

    def feed(self, line):
        """Take one log line; True when it adds a point of the table."""
        if self.state in ('before', 'complete'):
            m = RE_ROUTING.match(line)
            if m:
                self.state = 'header'
                self.header = 0
                self.points = [(0.0, int(m.group(1)), 0)]
                self.lines = [line]
                return True
            return False

        if self.state == 'header':
            if ' '.join(line.split()) != HEADER[self.header]:
                raise WatchError(f'router1 table heading expected, read {line!r}')
            self.header += 1
            if self.header == len(HEADER):
                self.state = 'table'
            return False

        # router1 ends its table with the completion line, or nextpnr with an error
        if line == COMPLETE or line.startswith('ERROR: '):
            self.state = 'complete' if line == COMPLETE else 'error'
            self.lines = (self.lines + [line])[-KEPT_LINES:]
            return False
        m = RE_PROGRESS.match(line)
        if not m:
            raise WatchError(f'cannot parse router1 progress line {line!r}')
        iteration, arcs, total = int(m.group(1)), int(m.group(6)), float(m.group(8))
        last_total, _, last_iteration = self.points[-1]
        if iteration <= last_iteration or total < last_total:
            raise WatchError(f'router1 progress line out of order {line!r}')
        self.points.append((total, arcs, iteration))
        self.lines = (self.lines + [line])[-KEPT_LINES:]
        return True

    def routing(self):
        return self.state in ('header', 'table')

    def check(self, now):
        """Reason to stop at now seconds of routing, or None."""
        if not self.routing() or now < self.window_s:
            return None
        start = self.points[0]
        for point in self.points:
            if point[0] > now - self.window_s:
                break
            start = point
        arcs = self.points[-1][1]
        fall = start[1] - arcs
        if self.worst is None or fall < self.worst['fall']:
            self.worst = {'fall': fall, 'from_arcs': start[1], 'from_s': start[0], 'to_s': round(now, 2)}
        need = self.need(start[1])
        if fall >= need:
            return None
        share = f' ({self.window_percent} % of {start[1]})' if need < self.window_arcs else ''
        return (f'stopped by the flow: router1 cut its remaining arcs by {fall} (from {start[1]} at '
                f'{start[0]:.0f} s to {arcs}) in the {self.window_s} s of routing up to {now:.0f} s, '
                f'less than the {need}{share} of the progress rule')

    def need(self, left):
        """The fall that a window starting with left arcs must reach."""
        return min(self.window_arcs, -(-left * self.window_percent // 100))


def replay(path, limits, between=False):
    """The rule on a recorded log, each line taken at its table time, and with between also at every
    whole second before it, as the watcher checks while it waits for a line."""
    progress = Progress(limits)
    reason = None
    with open(path, encoding='utf-8', errors='replace') as text:
        for line in text.read().splitlines():
            m = RE_PROGRESS.match(line)
            if between and m and progress.state == 'table':
                second = int(progress.points[-1][0]) + 1
                while reason is None and second < float(m.group(8)):
                    reason = progress.check(second)
                    second += 1
                if reason:
                    break
            try:
                if progress.feed(line):
                    reason = progress.check(progress.points[-1][0])
            except WatchError as error:
                reason = f'stopped by the flow: {error}'
            if reason:
                break
    if reason is None and progress.state != 'complete':
        reason = f'router1 table not complete (state {progress.state})'
    return progress, reason


def stop(child):
    if child.poll() is None:
        child.terminate()
        try:
            child.wait(timeout=GRACE_S)
        except subprocess.TimeoutExpired:
            child.kill()
    return child.wait()


def watch(command, log, limits, ceiling, since, label, poll_s):
    """Run command, follow log; the record of the run."""
    if os.path.exists(log):
        raise WatchError(f'{log} exists before the run')
    progress = Progress(limits)
    started = time.monotonic()
    spent_before = max(0.0, time.time() - since) if since else 0.0
    read_at = started
    reason = None
    stopped = False
    handle = None
    pending = ''
    tail = collections.deque(maxlen=KEPT_LINES)

    def interrupted(number, _frame):
        raise Interrupted(f'stopped by the flow: the watcher received signal {number}')

    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, interrupted)

    child = subprocess.Popen(command, stdin=subprocess.DEVNULL)
    try:
        while reason is None:
            status = child.poll()
            if handle is None and os.path.exists(log):
                handle = open(log, encoding='utf-8', errors='replace')
            if handle is not None:
                pending += handle.read()
                *complete, pending = pending.split('\n')
                if status is not None and pending:
                    complete.append(pending)
                    pending = ''
                for line in complete:
                    if line.strip():
                        tail.append(line)
                    try:
                        added = progress.feed(line)
                    except WatchError as error:
                        reason = f'stopped by the flow: {error}' if status is None else f'watch failed: {error}'
                        break
                    if added:
                        read_at = time.monotonic()
                        reason = progress.check(progress.points[-1][0])
                        if reason:
                            break
            if reason or status is not None:
                break

            # no table line for a while counts as no progress over that while
            if progress.routing():
                reason = progress.check(progress.points[-1][0] + time.monotonic() - read_at)
            if reason is None and spent_before + time.monotonic() - started >= ceiling:
                reason = f'stopped by the flow: ceiling of {ceiling} s reached'
            if reason is None:
                time.sleep(poll_s)
    except Interrupted as error:
        reason = str(error)
    except Exception as error:
        reason = f'watch failed: {type(error).__name__}: {error}'
    finally:
        if child.poll() is None:
            stopped = True
        status = stop(child)
        if handle is not None:
            handle.close()

    if reason is None and status == 0 and progress.state != 'complete':
        reason = f'watch failed: nextpnr ended with status 0 before router1 completed its table ' \
                 f'(state {progress.state})'
    if stopped and reason is None:
        reason = 'watch failed: nextpnr was stopped without a reason'
    last = progress.points[-1] if progress.points else None
    return {
        'label': label, 'command': command, 'limits': limits, 'ceiling_s': ceiling,
        'ceiling_override': ceiling != limits['ceiling_s'],
        'stopped': stopped, 'reason': reason, 'nextpnr_status': status,
        'runtime_s': round(spent_before + time.monotonic() - started),
        'table': progress.state, 'routing_s': last[0] if last else None,
        'remaining_arcs': last[1] if last else None, 'iterations': last[2] if last else None,
        'worst_window': progress.worst, 'last_lines': progress.lines, 'last_log_lines': list(tail),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--log', help='the log file that nextpnr writes (-l)')
    parser.add_argument('--record', help='JSON record of the watch')
    parser.add_argument('--ceiling', type=int, help='a lower ceiling than the limits file, in s')
    parser.add_argument('--since', type=float, help='epoch time from which the ceiling counts')
    parser.add_argument('--label', default='nextpnr')
    parser.add_argument('--poll', type=float, default=1.0, help='s between reads of the log')
    parser.add_argument('--replay', metavar='LOG', help='apply the progress rule to a recorded log')
    parser.add_argument('--between', action='store_true',
                        help='in a replay, check every second between table lines as well')
    parser.add_argument('command', nargs='*')
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
    except WatchError as error:
        print(f'pnr_watch: {error}', file=sys.stderr)
        return STOPPED

    if args.replay:
        progress, reason = replay(args.replay, limits, args.between)
        worst = progress.worst
        shown = (f'smallest fall {worst["fall"]} arcs over the {limits["window_s"]} s up to {worst["to_s"]:.0f} s'
                 if worst else f'no full {limits["window_s"]} s window')
        last = progress.points[-1] if progress.points else None
        where = f'{last[2]} iterations, {last[1]} arcs left at {last[0]:.0f} s' if last else 'no table'
        print(f'pnr_watch: {args.replay}: {reason or "passes"}; {where}; {shown}')
        return 1 if reason else 0

    if not args.command or not args.log or not args.record:
        parser.error('give --log, --record and the nextpnr command, or --replay')
    ceiling = limits['ceiling_s']
    if args.ceiling is not None:
        if not 0 < args.ceiling <= ceiling:
            print(f'pnr_watch: a ceiling of {args.ceiling} s is above the flow\'s {ceiling} s', file=sys.stderr)
            return STOPPED
        ceiling = args.ceiling

    print(f'pnr_watch: {args.label}: ceiling {ceiling} s'
          + (f' (override of {limits["ceiling_s"]} s)' if ceiling != limits['ceiling_s'] else '')
          + f', at least {limits["window_arcs"]} arcs fewer, or {limits["window_percent"]} % of those left, '
          f'in every {limits["window_s"]} s of routing', flush=True)
    try:
        record = watch(args.command, args.log, limits, ceiling, args.since, args.label, args.poll)
    except (WatchError, OSError) as error:
        record = {'label': args.label, 'command': args.command, 'limits': limits, 'ceiling_s': ceiling,
                  'ceiling_override': ceiling != limits['ceiling_s'], 'stopped': False,
                  'reason': f'watch failed: {error}', 'nextpnr_status': None, 'last_lines': []}
    with open(args.record, 'w') as out:
        json.dump(record, out, indent=1)
        out.write('\n')

    if record['reason']:
        print(f'pnr_watch: {args.label}: {record["reason"]}', flush=True)
        for line in (record['last_lines'] or record.get('last_log_lines') or [])[-4:]:
            print(f'pnr_watch:     {line}')
        return STOPPED
    worst = record.get('worst_window')
    print(f'pnr_watch: {args.label}: nextpnr ended with status {record["nextpnr_status"]} after '
          f'{record["runtime_s"]} s'
          + (f', smallest fall {worst["fall"]} arcs in a {limits["window_s"]} s window' if worst else ''),
          flush=True)
    status = record['nextpnr_status']
    return 128 - status if status < 0 else status


if __name__ == '__main__':
    sys.exit(main())
