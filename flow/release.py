#!/usr/bin/env python3
"""Full-size runs of a release, side by side, with their record."""

import argparse
import ctypes
import datetime
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

HOUR = 3600
PASSED = re.compile(r'^\d+ passed, \d+ failed$')
TOOL_HINTS = {'rumur': "install Debian's rumur (apt-get install rumur)"}


class Step:
    def __init__(self, name, arguments, cores, timeout, tools, figures):
        self.name = name
        self.arguments = arguments
        self.cores = cores
        self.timeout = timeout
        self.tools = tools
        self.figures = figures
        self.process = None
        self.start = None
        self.wall = None
        self.done = False
        self.problems = []
        self.lines = []
        self.tail = []
        self.sources = []


# figures of each step

def read_record(path, since, step):
    if not os.path.isfile(path):
        step.problems.append(f'no record {path}')
        return None
    if os.path.getmtime(path) < since - 1:
        step.problems.append(f'{path} was not written by this run')
        return None
    step.sources.append(path)
    with open(path, errors='replace') as text:
        return text.read().splitlines()


# Lines of the make test log, each under the name of the check that printed it.
# Several checks end on the same "N passed, M failed" line, so those are told
# apart by the last command or result line seen before them.
TEST_SECTIONS = [
    ('model-test', re.compile(r'model_tests --tables')),
    ('sim-coverage', re.compile(r'run_cases\.py --sim \S*/coverage/')),
    ('sim', re.compile(r'run_cases\.py ')),
    ('sim-host', re.compile(r'host_cases\.py ')),
    ('sim-unit', re.compile(r'^(PASS|FAIL) \w+_tb$')),
    ('mutation', re.compile(r'flow/mutate\.py run ')),
]
TEST_FIGURES = [
    ('model-test', 'model-test', PASSED, 'unit test summary'),
    ('model-test', None, re.compile(r'^(amplitude|spurs): worst '), 'quick measurement'),
    ('client-test', None, re.compile(r'^client-test: '), 'test count'),
    ('sim', 'sim', PASSED, 'case summary'),
    ('sim-host', 'sim-host', PASSED, 'case summary'),
    ('sim-unit', 'sim-unit', PASSED, 'bench summary'),
    ('sim-coverage', 'sim-coverage', PASSED, 'case summary'),
    ('sim-coverage', None, re.compile(r'^RTL line coverage '), 'line coverage'),
    ('sim-x', None, re.compile(r'^X (PASS|FAIL) |^sim-x: '), 'four-state result'),
    ('netlist-cells-check', None, re.compile(r'^netlist-cells-check: (all \d+ checks|.*fail)'), 'result'),
    ('pin-check', None, re.compile(r'^pin_check: '), 'result'),
    ('synth', None, re.compile(r'^synth: seed \d+, build id '), 'build id and time'),
    ('synth', None, re.compile(r'^synth: amber_top'), 'cell count'),
    ('build-id-test', None, re.compile(r'^build-id-test: (PASS|FAIL)'), 'result'),
    ('pnr-watch-test', None, re.compile(r'^pnr_watch_test: \d+ of \d+ outcomes'), 'result'),
    ('usercode-check', None, re.compile(r'^usercode-check: (PASS|FAIL)'), 'result'),
    ('flash-image-test', None, re.compile(r'^flash-image-test: (PASS|FAIL)'), 'result'),
    ('global-check-test', None, re.compile(r'^global-check-test: (PASS|FAIL)'), 'result'),
    ('global-check-run', None, re.compile(r'^global-check-run: (PASS|FAIL)'), 'result'),
    ('reset-fanout-check', None, re.compile(r'^reset_fanout: (PASS|FAIL)'), 'result'),
    ('pack', None, re.compile(r'TRELLIS_(COMB|FF|IO):'), 'utilisation'),
    ('mutation', 'mutation', PASSED, 'fault summary'),
]


def test_figures(log_lines):
    section = None
    found = []
    seen = set()
    for raw in log_lines:
        line = raw.strip()
        for name, pattern in TEST_SECTIONS:
            if pattern.search(line):
                section = name
                break
        for index, (label, where, pattern, _) in enumerate(TEST_FIGURES):
            if (where is None or where == section) and pattern.search(line):
                text = line[len('Info: '):].strip() if line.startswith('Info: ') else line
                if not text.startswith((label + ':', label.replace('-', '_') + ':')):
                    text = f'{label}: {text}'
                found.append(text)
                seen.add(index)
                break
    missing = [f'{label} {what}' for index, (label, _, _, what) in enumerate(TEST_FIGURES) if index not in seen]
    return found, missing


def figures_test(step, context):
    lines, missing = test_figures(context['log_lines'])
    step.sources.append(context['log'])
    if missing:
        step.problems.append('no line in the log for ' + ', '.join(missing))
    return lines


def figures_pnr(step, context):
    seeds_path = os.path.join(context['records'], 'pnr', 'seeds.md')
    table = read_record(seeds_path, step.start, step)
    if table is None:
        return []
    rows = [line for line in table if re.match(r'^\| \d+ \|', line)]
    lines = [line for line in table if line.startswith('| Seed')] + rows
    lines += [line for line in table if line.startswith('Targets:')]
    if len(rows) < 4:
        step.problems.append(f'{seeds_path} has {len(rows)} seeds, the release needs four')

    # each seed's own result, which covers the crossings, hold, packing and
    # USERCODE, and its image identity
    for row in rows:
        seed = row.split('|')[1].strip()
        summary = read_record(os.path.join(context['records'], 'pnr', f'seed-{seed}', 'summary.md'),
                              step.start, step)
        if summary is None:
            continue
        heading = [n for n, line in enumerate(summary) if line.strip() == '## Result']
        result = [line for line in summary[heading[-1] + 1:] if line.strip()][:1] if heading else []
        if not result:
            step.problems.append(f'seed {seed}: no result in its summary')
        lines += [f'seed {seed}: {line}' for line in result]
        lines += identity_lines(seed, os.path.join(context['records'], 'pnr', f'seed-{seed}'), step)

    # make pnr-seeds fails on any failing seed, which is stricter than the rule
    with open('flow/pnr_seed') as text:
        committed = text.read().strip()
    passing = [row.split('|')[1].strip() for row in rows if row.rstrip().endswith('| PASS |')]
    met = committed in passing and len(passing) >= 2
    lines.append(f'release rule, committed seed {committed} and one of the others: '
                 f'{"met" if met else "not met"} (passing seeds: {", ".join(passing) or "none"})')
    return lines


# The manifest is read from its own copy, because summary.json sorts its keys.
def identity_lines(seed, folder, step):
    try:
        check = json.load(open(os.path.join(folder, 'summary.json')))['identity']['usercode_check']
    except (OSError, ValueError, KeyError, TypeError) as error:
        step.problems.append(f'seed {seed}: no image identity in its summary.json ({error})')
        return []
    try:
        manifest = json.load(open(os.path.join(folder, 'amber.manifest.json')))
    except (OSError, ValueError) as error:
        step.problems.append(f'seed {seed}: no manifest ({error})')
        return [f'seed {seed}: {check}']
    return [f'seed {seed}: BUILD_ID {manifest.get("build_id")}, {check}',
            f'seed {seed}: manifest {json.dumps(manifest)}']


def figures_netlist(step, context):
    step.sources.append(context['log'])
    lines = [line for line in context['log_lines'] if re.match(r'^(PASS|FAIL) \S+ \(', line) or PASSED.match(line)]
    if not any(PASSED.match(line) for line in lines):
        step.problems.append('no case summary in the log')
    return lines


# The rate run plays 32-sample segments and then a spread of 32 to 47
# samples, each with a figures file of its own.
def figures_rate(step, context):
    lines = []
    for part in ('', 'spread'):
        figures = read_record(os.path.join(context['build'], 'tb', 'rate', part, 'figures.txt'), step.start, step)
        if figures is None:
            continue
        if not any(line.strip() in ('RATE PASS', 'RATE FAIL') for line in figures):
            step.problems.append(f'no RATE PASS or RATE FAIL line in {os.path.join(part, "figures.txt")}')
        lines += [line.rstrip() for line in figures if line.strip()]
    return lines


# The client run's own output is not fixed yet, so every pass, fail and
# count line of its log is taken, and a log without one fails.
def figures_client(step, context):
    step.sources.append(context['log'])
    pattern = re.compile(r'\b(PASS|FAIL|passed|failed)\b')
    lines = [line for line in context['log_lines'] if pattern.search(line)][-12:]
    if not lines:
        step.problems.append('no pass or fail line in the log')
    return lines


def figures_model(step, context):
    figures = read_record(os.path.join(context['build'], 'model', 'figures.txt'), step.start, step)
    if figures is None:
        return []
    lines = [line for line in figures if re.match(r'^(amplitude|spurs): worst ', line)]
    for name in ('amplitude', 'spurs'):
        if not any(line.startswith(name) for line in lines):
            step.problems.append(f'no {name} figure in figures.txt')
    return lines


def figures_murphi(step, context):
    summary = read_record(os.path.join(context['build'], 'formal', 'summary.txt'), step.start, step)
    if summary is None:
        return []
    if not any('under the window rule' in line for line in summary):
        step.problems.append('summary.txt ends before the protocol cases under the window rule')
    return [line for line in summary if line.strip()]


def release_steps():
    return [
        Step('test', ['-j3', '--output-sync=target', 'test', 'TB_JOBS=8', 'MUTATION_JOBS=8'], 8, 3 * HOUR,
             ['yosys', 'nextpnr-ecp5', 'ecppack', 'ecpmulti', 'verilator', 'iverilog', 'g++'], figures_test),
        Step('pnr-seeds', ['pnr-seeds', 'PNR_JOBS=4'], 4, 6 * HOUR,
             ['yosys', 'nextpnr-ecp5', 'ecppack', 'ecpmulti'], figures_pnr),
        Step('sim-netlist', ['sim-netlist', 'TB_JOBS=2'], 2, 3 * HOUR,
             ['yosys', 'yosys-config', 'verilator', 'g++'], figures_netlist),
        Step('rate-run', ['rate-run', 'TB_JOBS=2'], 2, 2 * HOUR, ['verilator', 'g++'], figures_rate),
        Step('client-rtl', ['client-rtl', 'TB_JOBS=2'], 2, 2 * HOUR, ['verilator'], figures_client),
        Step('model-figures', ['model-figures'], 1, 1 * HOUR, ['g++'], figures_model),
        Step('model', ['model'], 3, 2 * HOUR, ['rumur', 'cc'], figures_murphi),
    ]


# processes

def parents():
    table = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as stat:
                table[int(entry)] = int(stat.read().rsplit(')', 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
    return table


def descendants(pid):
    children = {}
    for child, parent in parents().items():
        children.setdefault(parent, []).append(child)
    found = []
    pending = [pid]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def signal_all(pids, number):
    for pid in pids:
        try:
            os.kill(pid, number)
        except ProcessLookupError:
            pass


# A step runs in a session of its own, and a simulator or verifier below it
# may start another, so the whole tree is collected before it is stopped.
def stop(step):
    tree = [step.process.pid] + descendants(step.process.pid)
    try:
        os.killpg(step.process.pid, signal.SIGTERM)
    except ProcessLookupError:
        pass
    signal_all(tree, signal.SIGTERM)
    try:
        step.process.wait(timeout=15)
    except subprocess.TimeoutExpired:
        pass
    time.sleep(1)

    # The machine is shared, so a pid is killed only while its parent is still
    # in the tree or is the driver, never after it has been reused.
    table = parents()
    members = set(tree) | {os.getpid()}
    signal_all([pid for pid in tree[1:] if table.get(pid) in members], signal.SIGKILL)
    if step.process.poll() is None:
        step.process.kill()
    step.process.wait()
    for pid in tree[1:]:
        try:
            os.waitpid(pid, os.WNOHANG)
        except ChildProcessError:
            pass


# Orphans of a stopped step are handed to the driver (PR_SET_CHILD_SUBREAPER)
# rather than to init, which in a container may never reap them.
def adopt_orphans():
    try:
        ctypes.CDLL(None, use_errno=True).prctl(36, 1, 0, 0, 0)
    except (OSError, AttributeError):
        pass


# make passes its command-line variables with spaces escaped
def shown_command(command):
    words = [word.replace('\\ ', ' ') for word in re.split(r'(?<!\\) ', command.strip()) if word]
    return ' '.join(shlex.quote(word) for word in words)


def step_environment():
    environment = dict(os.environ)
    for name in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES', 'MAKE_TERMOUT', 'MAKE_TERMERR'):
        environment.pop(name, None)
    return environment


def command_of(step, make, build, cache):
    return [make] + step.arguments + [f'BUILD={build}', f'SIM_CACHE={cache}']


# record

def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


def duration(seconds):
    seconds = int(round(seconds))
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    if hours:
        return f'{hours} h {minutes} min {seconds} s'
    if minutes:
        return f'{minutes} min {seconds} s'
    return f'{seconds} s'


def clock(stamp):
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime('%H:%M:%S')


def git(*arguments):
    try:
        result = subprocess.run(['git'] + list(arguments), capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    return result.stdout if result.returncode == 0 else None


def tree_state(changes):
    if changes is None:
        return 'unknown'
    paths = [line[3:] for line in changes.splitlines() if line.strip()]
    if not paths:
        return 'clean'
    shown = ', '.join(f'`{path}`' for path in paths[:8]) + (', ...' if len(paths) > 8 else '')
    return f'not clean, {plural(len(paths), "path")} changed or untracked: {shown}'


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return 'not found'
    lines = (result.stdout + result.stderr).strip().splitlines()
    return lines[0].strip() if lines else 'no version printed'


def result_of(step):
    return 'PASS' if step.done and not step.problems else 'FAIL'


def write_record(path, context, steps, partial, total):
    failed = [step.name for step in steps if result_of(step) == 'FAIL']
    if failed:
        verdict = f'FAIL, {len(failed)} of {plural(len(steps), "step")} failed ({", ".join(failed)})'
    else:
        verdict = f'PASS, {len(steps)} of {plural(len(steps), "step")} passed'
    if partial:
        verdict += ', a development run of selected steps, not a release'

    out = ['# Release run', '',
           'This file is generated by `flow/release.py` (`make release`) and is written '
           'again by every run, so it should not be edited. Each step ran in a build '
           f'folder of its own, and its full log is in `{context["logs"]}/` on the machine '
           'that ran it.', '',
           '| Item | Value |', '|---|---|',
           f'| Command | `{context["command"]}` |',
           f'| Commit | {context["commit"]} |',
           f'| Tree before the run | {context["tree"]} |',
           f'| Machine | {context["cores"]} cores, steps started within a budget of {context["budget"]} |',
           f'| Start | {context["started"]} UTC |',
           f'| Total wall time | {duration(total)} |',
           f'| Result | {verdict} |', '']

    out += ['| Tool | Version |', '|---|---|']
    out += [f'| {name} | {version} |' for name, version in context['tools']]
    out.append('')

    out += ['## Steps', '', '| Step | Command | Start (UTC) | Wall time | Result |', '|---|---|---|---:|---|']
    for step in steps:
        start = clock(step.start) if step.start else 'not started'
        wall = duration(step.wall) if step.wall is not None else '-'
        result = result_of(step)
        if step.problems:
            result += ': ' + '; '.join(step.problems)
        out.append(f'| {step.name} | `{" ".join(step.command)}` | {start} | {wall} | {result} |')
    out.append('')

    out += ['## Figures', '']
    for step in steps:
        out += [f'### {step.name}', '']
        sources = ', '.join(f'`{source}`' for source in dict.fromkeys(step.sources))
        if step.lines:
            out += [f'From {sources}:', '']
            out += ['    ' + line for line in step.lines]
        else:
            out.append('No figure lines were found.')
        out.append('')
        if result_of(step) == 'FAIL' and step.tail:
            out += [f'Last lines of `{step.log}`:', '']
            out += ['    ' + line for line in step.tail]
            out.append('')

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + '.partial', 'w') as record:
        record.write('\n'.join(out).rstrip('\n') + '\n')
    os.replace(path + '.partial', path)
    return not failed


# run

def finish(step, status, context):
    step.wall = time.time() - step.start
    step.done = True
    with open(step.log, errors='replace') as text:
        log_lines = text.read().splitlines()
    if status == 'timeout':
        step.problems.append(f'stopped after the time limit of {duration(step.timeout)}')
    elif status == 'interrupted':
        step.problems.append('stopped when the release run was interrupted')
    elif status != 0:
        missing = re.search(r"No rule to make target '([^']+)'", '\n'.join(log_lines))
        if missing:
            step.problems.append(f'no make target {missing.group(1)}')
        else:
            step.problems.append(f'make exit status {status}')
    step.tail = [line.rstrip() for line in log_lines if line.strip()][-8:]
    step_context = dict(context, log=step.log, log_lines=log_lines, build=step.build)
    try:
        step.lines = step.figures(step, step_context)
    except Exception as error:
        step.problems.append(f'figures not read: {error!r}')
    print(f'release: {step.name} {result_of(step)} after {duration(step.wall)}'
          + (f' ({"; ".join(step.problems)})' if step.problems else '') + f', log {step.log}', flush=True)


# Steps start in table order whenever their cores fit the budget. A step
# larger than the whole budget runs alone.
def run_steps(pending, cores, context):
    environment = step_environment()
    running = []
    try:
        while pending or running:
            busy = sum(step.cores for step in running)
            for step in list(pending):
                if busy + step.cores <= cores or not running:
                    start(step, environment)
                    pending.remove(step)
                    running.append(step)
                    busy += step.cores
            time.sleep(2)
            for step in list(running):
                status = step.process.poll()
                if status is None and time.time() - step.start > step.timeout:
                    stop(step)
                    status = 'timeout'
                if status is not None:
                    running.remove(step)
                    finish(step, status, context)
    except KeyboardInterrupt:
        for step in running:
            stop(step)
            finish(step, 'interrupted', context)
        running = []
        for step in pending:
            step.problems.append('not started, the release run was interrupted')
    finally:
        for step in running:
            stop(step)


def start(step, environment):
    shutil.rmtree(step.build, ignore_errors=True)
    os.makedirs(step.build)
    step.start = time.time()
    with open(step.log, 'w') as log:
        log.write(' '.join(step.command) + '\n')
        log.flush()
        step.process = subprocess.Popen(step.command, stdout=log, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
    print(f'release: {step.name} started, {plural(step.cores, "core")}, log {step.log}', flush=True)


def interrupt(number, frame):
    raise KeyboardInterrupt


def main():
    signal.signal(signal.SIGTERM, interrupt)
    adopt_orphans()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--make', default='make')
    parser.add_argument('--build', required=True, help='folder of the step builds and logs')
    parser.add_argument('--cache', required=True, help='shared compiler cache')
    parser.add_argument('--record', required=True)
    parser.add_argument('--records', default='runs', help='run records that the steps write')
    parser.add_argument('--cores', type=int, default=len(os.sched_getaffinity(0)))
    parser.add_argument('--steps', nargs='*', default=[], help='development only: run these steps')
    parser.add_argument('--timeout', type=float, help='development only: time limit of every step in s')
    parser.add_argument('--command', default='make release')
    args = parser.parse_args()

    steps = release_steps()
    names = [step.name for step in steps]
    unknown = [name for name in args.steps if name not in names]
    if unknown:
        print(f'release: no step {" ".join(unknown)}, the steps are {" ".join(names)}')
        return 2
    partial = bool(args.steps)
    if partial:
        steps = [step for step in steps if step.name in args.steps]

    # tree and tools before anything runs
    started = time.time()
    commit = git('rev-parse', 'HEAD')
    changes = git('status', '--porcelain')
    context = {
        'command': shown_command(args.command),
        'commit': commit.strip() if commit else 'unknown, not a git checkout',
        'tree': tree_state(changes),
        'cores': os.cpu_count(),
        'budget': args.cores,
        'started': datetime.datetime.fromtimestamp(started, datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S'),
        'records': args.records,
        'logs': os.path.join(args.build, 'logs'),
        'tools': [(name, tool_version(command)) for name, command in (
            ('yosys', ['yosys', '-V']), ('nextpnr-ecp5', ['nextpnr-ecp5', '--version']),
            ('ecppack', ['ecppack', '--version']),
            ('verilator', ['verilator', '--version']), ('iverilog', ['iverilog', '-V']),
            ('rumur', ['rumur', '--version']), ('g++', ['g++', '--version']))],
    }
    print(f'release: commit {context["commit"]}, tree {context["tree"]}, '
          f'{context["cores"]} cores, budget {args.cores}', flush=True)

    os.makedirs(context['logs'], exist_ok=True)
    for step in steps:
        step.build = os.path.join(args.build, step.name)
        step.log = os.path.join(context['logs'], step.name + '.log')
        step.command = command_of(step, args.make, step.build, args.cache)
        if args.timeout:
            step.timeout = args.timeout
        missing = [tool for tool in step.tools if shutil.which(tool) is None]
        for tool in missing:
            hint = TOOL_HINTS.get(tool)
            step.problems.append(f'{tool} not found' + (f', {hint}' if hint else ''))
        if missing:
            with open(step.log, 'w') as log:
                log.write(f'not run: {"; ".join(step.problems)}\n')
            print(f'release: {step.name} cannot run: {"; ".join(step.problems)}', flush=True)

    run_steps([step for step in steps if not step.problems], args.cores, context)
    total = time.time() - started
    passed = write_record(args.record, context, steps, partial, total)
    for step in steps:
        print(f'release: {step.name:14} {result_of(step)}'
              + (f'  {"; ".join(step.problems)}' if step.problems else ''))
    print(f'release: {"PASS" if passed else "FAIL"} in {duration(total)}, record {args.record}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
