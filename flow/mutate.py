#!/usr/bin/env python3
"""Planted faults: draw rows of the fault table, or run each row's check on a mutated copy."""

import argparse
import concurrent.futures
import threading
import glob
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

import sim_stamp

COLUMNS = ['id', 'file', 'occurrence', 'original', 'operator', 'mutated', 'check', 'status', 'draw']
CHECKS = ('sim', 'sim-host', 'sim-unit', 'lint', 'model-test', 'pin-check', 'pack')
STATUSES = ('active', 'equivalent')

# what a copy of the design needs for every make target
COPY_ITEMS = ['Makefile', 'rtl', 'constraints', 'tb', 'tests', 'model', 'host', 'flow', 'doc', 'formal']
REQUIRED_ITEMS = ['Makefile', 'rtl', 'constraints', 'tb', 'model', 'host', 'flow']

# RTL files that the testbench replaces by a model, checked by lint instead of sim
NOT_SIMULATED = set()

PACKAGE = 'CABGA756'
DEVICE = 'LFE5U-85F'

IO_TYPE_SWAP = {'LVCMOS33': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVCMOS18': 'LVCMOS25',
                'LVDS': 'LVCMOS25', 'SUBLVDS': 'LVDS'}

UNARY_AFTER = {'return', 'assign', 'begin', 'else', 'case', 'default', 'if', 'or', 'and'}


class TableError(Exception):
    pass


# Table

def escape(text):
    return text.replace('\\', '\\\\').replace('\t', '\\t')


def unescape(text):
    return re.sub(r'\\(.)', lambda m: '\t' if m.group(1) == 't' else m.group(1), text)


def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f'{path}: no such table')
    rows = []
    header = None
    for number, raw in enumerate(open(path, encoding='utf-8'), 1):
        line = raw.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        cells = line.split('\t')
        if header is None:
            if cells != COLUMNS:
                raise TableError(f'{path}:{number}: header must be {" ".join(COLUMNS)}')
            header = cells
            continue
        if len(cells) != len(COLUMNS):
            raise TableError(f'{path}:{number}: {len(cells)} cells, expected {len(COLUMNS)}')
        row = dict(zip(COLUMNS, (unescape(c) for c in cells)))
        if not row['occurrence'].isdigit() or int(row['occurrence']) < 1:
            raise TableError(f'{path}:{number}: occurrence must be a number from 1')
        row['occurrence'] = int(row['occurrence'])
        if row['operator'] not in OPERATORS:
            raise TableError(f'{path}:{number}: unknown operator {row["operator"]!r}')
        if row['check'] not in CHECKS:
            raise TableError(f'{path}:{number}: unknown check {row["check"]!r}')
        if row['status'] not in STATUSES:
            raise TableError(f'{path}:{number}: unknown status {row["status"]!r}')
        if any(r['id'] == row['id'] for r in rows):
            raise TableError(f'{path}:{number}: id {row["id"]} used twice')
        rows.append(row)
    if header is None:
        raise TableError(f'{path}: no header line')
    return rows


def append_rows(path, rows):
    new_file = not os.path.exists(path)
    with open(path, 'a', encoding='utf-8') as out:
        if new_file:
            out.write('\t'.join(COLUMNS) + '\n')
        for row in rows:
            out.write('\t'.join(escape(str(row[c])) for c in COLUMNS) + '\n')


# Comments and strings become spaces, so that operators are only found in code

def mask_sv(line, in_block):
    out = []
    i = 0
    in_string = False
    while i < len(line):
        two = line[i:i + 2]
        if in_block:
            if two == '*/':
                in_block = False
                out.append('  ')
                i += 2
            else:
                out.append(' ')
                i += 1
        elif in_string:
            if line[i] == '\\':
                out.append('  ')
                i += 2
                continue
            if line[i] == '"':
                in_string = False
            out.append(' ')
            i += 1
        elif two == '//':
            out.append(' ' * (len(line) - i))
            break
        elif two == '/*':
            in_block = True
            out.append('  ')
            i += 2
        elif line[i] == '"':
            in_string = True
            out.append(' ')
            i += 1
        else:
            out.append(line[i])
            i += 1
    return ''.join(out)[:len(line)], in_block


def depths(masked, opening, closing):
    level = 0
    result = []
    for ch in masked:
        if ch == opening:
            level += 1
        result.append(level)
        if ch == closing:
            level = max(0, level - 1)
    return result


# Operators. Each returns the sites of a line as (start, end, replacement or
# a function of the random generator giving the replacement).

def sites_plus_minus(masked, context):
    brackets = depths(masked, '[', ']')
    sites = []
    for m in re.finditer(r'[+\-]', masked):
        p = m.start()
        if brackets[p] or masked[p - 1:p] in ('+', '-') or masked[p + 1:p + 2] in ('+', '-', ':', '=', '>'):
            continue
        before = masked[:p].rstrip()
        if not before or not re.search(r"[\w)\]}]$", before):
            continue
        word = re.search(r'(\w+)$', before)
        if word and word.group(1) in UNARY_AFTER:
            continue
        sites.append((p, p + 1, '-' if m.group() == '+' else '+'))
    return sites


def sites_relational(masked, context):
    parens = depths(masked, '(', ')')
    brackets = depths(masked, '[', ']')
    sites = []
    for m in re.finditer(r'(?<![<>=!\-|])(<=|>=|<|>)(?![<>=])', masked):
        p = m.start()
        if brackets[p]:
            continue
        op = m.group()
        # a <= at the top level of a line is a nonblocking assignment
        if op == '<=' and parens[p] == 0:
            continue
        swap = {'<': '<=', '<=': '<', '>': '>=', '>=': '>'}[op]
        sites.append((p, m.end(), swap))
    return sites


def sites_equality(masked, context):
    return [(m.start(), m.end(), '!=' if m.group() == '==' else '==')
            for m in re.finditer(r'(?<![=!<>])(==|!=)(?!=)', masked)]


def sites_and_or(masked, context):
    sites = []
    for m in re.finditer(r'&&|\|\||(?<![&|])&(?![&=])|(?<![&|])\|(?![|=\-])', masked):
        swap = {'&&': '||', '||': '&&', '&': '|', '|': '&'}[m.group()]
        sites.append((m.start(), m.end(), swap))
    return sites


def sites_bit_flip(masked, context):
    return [(m.start(), m.end(), "1'b1" if m.group() == "1'b0" else "1'b0")
            for m in re.finditer(r"(?<![\w'$])1'b[01](?!\w)", masked)]


def step_based(size, signed, base, digits):
    radix = {'d': 10, 'h': 16, 'b': 2, 'o': 8}[base.lower()]
    value = int(digits.replace('_', ''), radix)

    def mutate(rng):
        delta = 1 if value == 0 else rng.choice((-1, 1))
        new = value + delta
        if size:
            new %= 1 << int(size)
        width = len(digits.replace('_', ''))
        if radix == 10:
            text = str(new)
        else:
            text = format(new, {16: 'x', 2: 'b', 8: 'o'}[radix]).zfill(width)
            if radix == 16 and digits.upper() == digits:
                text = text.upper()
        return f"{size or ''}'{signed}{base}{text}"
    return mutate


def step_decimal(digits):
    value = int(digits)

    def mutate(rng):
        return str(value + (1 if value == 0 else rng.choice((-1, 1))))
    return mutate


def sites_constant(masked, context):
    brackets = depths(masked, '[', ']')
    sites = []
    based = re.compile(r"(?<![\w'$])(\d+)?'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)(?![\w])")
    taken = []
    for m in based.finditer(masked):
        taken.append((m.start(), m.end()))
        if brackets[m.start()] or (m.group(1) == '1' and m.group(3).lower() == 'b'):
            continue
        sites.append((m.start(), m.end(), step_based(m.group(1), m.group(2), m.group(3), m.group(4))))
    for m in re.finditer(r"(?<![\w'.$])(\d+)(?![\w'.])", masked):
        if brackets[m.start()] or any(a <= m.start() < b for a, b in taken):
            continue
        sites.append((m.start(), m.end(), step_decimal(m.group(1))))
    return sites


def sites_drop_not(masked, context):
    return [(m.start(), m.end(), '') for m in re.finditer(r'~|!(?!=)', masked)]


def sites_io_type(masked, context):
    return [(m.start(1), m.end(1), IO_TYPE_SWAP[m.group(1)])
            for m in re.finditer(r'\bIO_TYPE=(\w+)', masked) if m.group(1) in IO_TYPE_SWAP]


def sites_frequency(masked, context):
    m = re.search(r'\bFREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9]+(?:\.[0-9]+)?)\s*MHZ', masked, re.I)
    if not m:
        return []
    value = float(m.group(1))

    def mutate(rng):
        new = value + (1 if value <= 1 else rng.choice((-1, 1)))
        return f'{new:g}'
    return [(m.start(1), m.end(1), mutate)]


def sites_locate(masked, context):
    m = re.search(r'\bLOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', masked)
    if not m:
        return []
    pins = context['pins']()
    site = m.group(1)
    if site not in pins:
        return []
    others = sorted(p for p, bank in pins.items() if bank == pins[site] and p != site)
    if not others:
        return []
    return [(m.start(1), m.end(1), lambda rng: rng.choice(others))]


OPERATORS = {
    'plus-minus': ('sv', sites_plus_minus),
    'relational': ('sv', sites_relational),
    'equality': ('sv', sites_equality),
    'and-or': ('sv', sites_and_or),
    'bit-flip': ('sv', sites_bit_flip),
    'constant-step': ('sv', sites_constant),
    'drop-not': ('sv', sites_drop_not),
    'io-type': ('lpf', sites_io_type),
    'frequency': ('lpf', sites_frequency),
    'locate-bank': ('lpf', sites_locate),
}


def bonded_pins(database):
    path = os.path.join(database, 'ECP5', DEVICE, 'iodb.json')
    if not os.path.isfile(path):
        raise TableError(f'no Trellis database at {path}, needed for locate-bank')
    db = json.load(open(path))
    bank = {(m['row'], m['col'], m['pio']): m.get('bank') for m in db['pio_metadata']}
    return {pin: bank.get((loc['row'], loc['col'], loc['pio']))
            for pin, loc in db['packages'][PACKAGE].items()}


def file_kind(path):
    if path.endswith('.sv') or path.endswith('.v'):
        return 'sv'
    if path.endswith('.lpf'):
        return 'lpf'
    return None


def check_for(path):
    if file_kind(path) == 'lpf':
        return 'pin-check'
    return 'lint' if path in NOT_SIMULATED else 'sim'


def candidate_lines(root, path, context):
    kind = file_kind(path)
    lines = open(os.path.join(root, path), encoding='utf-8').read().split('\n')
    in_block = False
    seen = {}
    result = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        seen[text] = seen.get(text, 0) + 1
        if kind == 'sv':
            masked, in_block = mask_sv(line, in_block)
            if masked.lstrip().startswith('`'):
                continue
        else:
            masked = line.split('#', 1)[0]
            masked += ' ' * (len(line) - len(masked))
        if not masked.strip():
            continue
        operators = {}
        for name, (op_kind, finder) in OPERATORS.items():
            if op_kind == kind:
                sites = finder(masked, context)
                if sites:
                    operators[name] = sites
        if operators:
            result.append({'file': path, 'number': number, 'line': line,
                           'occurrence': seen[text], 'operators': operators})
    return result


def changed_lines(root, commit, paths):
    """Line numbers, in the working tree, of the lines added or rewritten since commit."""
    result = {}
    for path in paths:
        diff = subprocess.run(['git', '-C', root, 'diff', '-U0', commit, '--', path],
                              capture_output=True, text=True)
        if diff.returncode != 0:
            raise TableError(f'git diff against {commit} failed: {diff.stderr.strip()}')
        lines = set()
        for match in re.finditer(r'^@@ -\S+ \+(\d+)(?:,(\d+))? @@', diff.stdout, re.M):
            start, count = int(match.group(1)), int(match.group(2) or 1)
            lines.update(range(start, start + count))
        result[path] = lines
    return result


def draw(args):
    root = args.root
    paths = []
    for pattern in args.files:
        matches = sorted(glob.glob(os.path.join(root, pattern), recursive=True))
        if not matches:
            print(f'draw: {pattern} matches no file')
            return 1
        for match in matches:
            rel = os.path.relpath(match, root)
            if file_kind(rel) is None:
                print(f'draw: {rel} is neither SystemVerilog nor an LPF')
                return 1
            if rel not in paths:
                paths.append(rel)

    cache = {}

    def pins():
        if 'pins' not in cache:
            cache['pins'] = bonded_pins(args.database)
        return cache['pins']

    context = {'pins': pins}
    candidates = []
    for path in paths:
        candidates += candidate_lines(root, path, context)

    # only the lines that a change wrote, when the draw is asked for them
    if args.changed_since:
        changed = changed_lines(root, args.changed_since, paths)
        candidates = [c for c in candidates if c['number'] in changed.get(c['file'], set())]
        if not candidates:
            print(f'draw: no mutable line of {" ".join(args.files)} changed since {args.changed_since}')
            return 1

    # only the lines that name a given signal or expression, when asked
    if args.match:
        pattern = re.compile(args.match)
        candidates = [c for c in candidates if pattern.search(c['line'])]
        if not candidates:
            print(f'draw: no mutable line of {" ".join(args.files)} matches {args.match}')
            return 1

    existing = read_table(args.table) if os.path.exists(args.table) else []
    known = {(r['file'], r['original'], r['occurrence'], r['operator'], r['mutated']) for r in existing}
    numbers = [int(m.group(1)) for r in existing for m in [re.fullmatch(r'M(\d+)', r['id'])] if m]
    next_number = max(numbers, default=0) + 1

    rng = random.Random(args.seed)
    note = f'seed {args.seed} from ' + ' '.join(args.files)
    if args.changed_since:
        note += f', lines changed since {args.changed_since}'
    if args.match:
        note += f', lines matching {args.match}'
    rows = []
    while len(rows) < args.count and candidates:
        line = candidates.pop(rng.randrange(len(candidates)))
        operator = rng.choice(sorted(line['operators']))
        start, end, replacement = rng.choice(line['operators'][operator])
        if callable(replacement):
            replacement = replacement(rng)
        text = line['line']
        mutated = (text[:start] + replacement + text[end:]).strip()
        key = (line['file'], text.strip(), line['occurrence'], operator, mutated)
        if key in known:
            continue
        known.add(key)
        rows.append({'id': f'M{next_number:02d}', 'file': line['file'], 'occurrence': line['occurrence'],
                     'original': text.strip(), 'operator': operator, 'mutated': mutated,
                     'check': check_for(line['file']), 'status': 'active', 'draw': note})
        next_number += 1
    if len(rows) < args.count:
        print(f'draw: only {len(rows)} of {args.count} faults could be drawn')
        return 1
    append_rows(args.table, rows)
    for row in rows:
        print(f'{row["id"]}  {row["file"]}  {row["operator"]}  {row["check"]}')
        print(f'    - {row["original"]}')
        print(f'    + {row["mutated"]}')
    return 0


# Runs

def copy_design(root, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    ignore = shutil.ignore_patterns('__pycache__', '*.pyc')
    for item in COPY_ITEMS:
        source = os.path.join(root, item)
        if not os.path.exists(source):
            if item in REQUIRED_ITEMS:
                raise TableError(f'{source} missing, cannot copy the design')
            continue
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(target, item), symlinks=True, ignore=ignore)
        else:
            shutil.copy2(source, os.path.join(target, item))


def apply_row(copy, row):
    path = os.path.join(copy, row['file'])
    if not os.path.isfile(path):
        raise TableError(f'{row["file"]} not found')
    lines = open(path, encoding='utf-8').read().split('\n')
    matches = [n for n, line in enumerate(lines) if line.strip() == row['original']]
    if len(matches) < row['occurrence']:
        raise TableError(f'{row["file"]}: line {row["original"]!r} occurs {len(matches)} times, '
                         f'row needs occurrence {row["occurrence"]}; the table needs a follow-up')
    index = matches[row['occurrence'] - 1]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row['mutated']
    with open(path, 'w', encoding='utf-8') as out:
        out.write('\n'.join(lines))
    return index + 1


TICKS = os.sysconf('SC_CLK_TCK')


# CPU seconds of every process in a session, the reaped children counted in
# their parents. Unlike wall time this does not grow when other work shares
# the machine.
def session_cpu(session):
    total = 0
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            text = open(f'/proc/{entry}/stat', encoding='ascii', errors='replace').read()
        except OSError:
            continue
        fields = text[text.rindex(')') + 2:].split()
        if int(fields[3]) == session:
            total += sum(int(value) for value in fields[11:15])
    return total / TICKS


def make(copy, target, args, log, stop_at_failure=False, jobs=None, extra=()):
    """Exit status of one make step, or None when it is stopped at its CPU limit or as stalled."""
    command = ['make', '-C', copy, target, f'BUILD={os.path.join(copy, "build")}',
               f'TB_JOBS={jobs or args.jobs}', f'TB_CASE_CPU={args.case_cpu}',
               f'TB_CASE_TIMEOUT={args.case_timeout}'] + list(extra)
    if args.sim_cache:
        command.append(f'SIM_CACHE={args.sim_cache}')
    given = os.path.join(copy, 'build', 'flow', 'given', 'amber_top.json')
    if os.path.isfile(given):
        command.append(f'PACK_NETLIST={given}')
    if args.cases:
        command.append('TB_CASES=' + ' '.join(f'tests/cases/{c}.case' for c in args.cases))
    environment = {k: v for k, v in os.environ.items()
                   if k not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES')}
    environment.setdefault('TMPDIR', '/tmp')
    with open(log, 'a') as out:
        out.write('$ ' + ' '.join(command) + '\n')
        out.flush()
        offset = out.tell()
        start = time.time()
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        used = 0.0
        progress = (start, 0.0)

        def stop(reason):
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            out.write(f'\n{reason}\n')
            out.flush()

        while True:
            try:
                code = process.wait(timeout=5)
                out.write(f'\n{target}: {time.time() - start:.0f} s, at least {used:.0f} CPU s\n')
                return code
            except subprocess.TimeoutExpired:
                pass

            # One failing case is enough to catch a mutant, so the other cases are not
            # waited for. The lines after a unit bench's FAIL get two seconds to arrive.
            if stop_at_failure and failure_since(log, offset):
                try:
                    return process.wait(timeout=2)
                except subprocess.TimeoutExpired:
                    pass
                stop('stopped at the first failing case')
                return 1

            # The limit is on CPU time, so a step is not stopped for sharing the
            # machine. A step that uses no CPU for the stall time is hung.
            now = time.time()
            used = max(used, session_cpu(process.pid))
            if used > progress[1] + 1.0:
                progress = (now, used)
            if used > args.cpu_limit:
                stop(f'no result within {args.cpu_limit} CPU s ({now - start:.0f} s)')
                return None
            if now - progress[0] > args.stall:
                stop(f'no progress for {args.stall} s, {used:.0f} CPU s used ({now - start:.0f} s)')
                return None


def failure_since(log, offset):
    with open(log, encoding='utf-8', errors='replace') as text:
        text.seek(offset)
        return re.search(r'^FAIL ', text.read(), re.M) is not None


def prepare_build(copy, row_file, args):
    build = os.path.join(copy, 'build')
    os.makedirs(build, exist_ok=True)
    if args.model_build:
        if not os.path.isfile(os.path.join(args.model_build, 'libamber_model.a')):
            raise TableError(f'no model library in {args.model_build}')
        # copies keep their times, so make takes the objects as up to date
        model = os.path.join(build, 'model')
        shutil.copytree(os.path.join(args.model_build, 'obj'), os.path.join(model, 'obj'), symlinks=True)
        shutil.copy2(os.path.join(args.model_build, 'libamber_model.a'), model)
    # only a mutant outside the RTL may take the netlist of the unmutated design
    if args.netlist and (row_file is None or not row_file.startswith('rtl/')):
        if not os.path.isfile(args.netlist):
            raise TableError(f'no netlist {args.netlist}')
        # Taken as PACK_NETLIST, because the copy's own BUILD_ID differs from
        # the netlist's and make would synthesize the seed's netlist again.
        target = os.path.join(build, 'flow', 'given', 'amber_top.json')
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(args.netlist, target)
        os.utime(target)


def lint_verdict(log, row_file):
    """Lint flags the mutant only through warnings; errors mean it does not build."""
    text = open(log, encoding='utf-8', errors='replace').read()
    errors = [l for l in text.splitlines() if l.startswith('%Error') and 'Exiting due to' not in l]
    if errors:
        return 'no-build', errors[0]
    warnings = [l for l in text.splitlines() if l.startswith('%Warning')]
    own = [l for l in warnings if row_file and row_file in l]
    return 'caught', ((own or warnings or [''])[0])[:100]


def run_check(copy, check, row_file, args, log, jobs=None, built=None):
    """Returns (outcome, detail) with outcome pass, fail, no-build or error.

    built names a testbench binary in the copy that is taken as it is.
    """
    extra = []
    if built:
        extra = ['-o', built]
    elif check in ('sim', 'sim-host'):
        code = make(copy, check + '-build', args, log, jobs=jobs)
        if code is None:
            return 'error', f'{check} build stopped, {last_line(log)}'
        if code != 0:
            return 'no-build', 'Verilator build failed'
    code = make(copy, check, args, log, stop_at_failure=row_file is not None, jobs=jobs, extra=extra)
    if code is None:
        return 'error', f'{check} stopped, {last_line(log)}'
    if code == 0:
        return 'pass', ''
    if check == 'lint':
        outcome, detail = lint_verdict(log, row_file)
        return ('fail' if outcome == 'caught' else outcome), detail
    detail = last_failure(log)
    if 'wall-clock limit' in detail:
        return 'error', f'not judged, {detail}'
    return 'fail', detail


def last_line(log):
    lines = [l for l in open(log, encoding='utf-8', errors='replace').read().splitlines() if l.strip()]
    return lines[-1].strip() if lines else ''


# The main build's testbench stands in for the baseline copy's when its stamp
# matches the copy's files by content. Only the build folder's own inputs,
# the model library among them, are read from the main build, because the
# copies take the model from there as well.
def reusable(check, baseline, args):
    binary = args.reuse.get(check)
    if not binary:
        return None, 'no main build given'
    found = sim_stamp.differences(binary, baseline, args.main_build)
    if found:
        return None, '; '.join(found[:3]) + (', ...' if len(found) > 3 else '')
    target = os.path.join(baseline, 'build', os.path.relpath(binary, args.main_build))
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy2(binary, target)
    shutil.copy2(binary + '.build_id', target + '.build_id')
    return target, ''


def last_failure(log):
    lines = open(log, encoding='utf-8', errors='replace').read().splitlines()
    for pattern in (r'^FAIL ', r'^pin_check: ', r'^%Warning', r'^ERROR'):
        found = [l for l in lines if re.search(pattern, l)]
        if found:
            return found[0].strip()[:100]
    return ''


def run_row(row, out, root, broken, args, jobs):
    """Returns the outcome of one row and its result line."""
    start = time.time()
    copy = os.path.join(out, row['id'])
    log = os.path.join(out, row['id'] + '.log')
    open(log, 'w').close()
    where = f'{row["id"]} {row["check"]:9} {row["file"]} {row["operator"]}'
    if row['check'] in broken:
        return 'error', f'{where}: ERROR, {row["check"]} does not pass on the unmutated design'
    try:
        copy_design(root, copy)
        number = apply_row(copy, row)
        prepare_build(copy, row['file'], args)
    except (OSError, TableError) as error:
        return 'error', f'{where}: ERROR, {error}'
    outcome, detail = run_check(copy, row['check'], row['file'], args, log, jobs)
    elapsed = time.time() - start
    where = f'{row["id"]} {row["check"]:9} {row["file"]}:{number} {row["operator"]}'
    if outcome == 'fail':
        message = f'{where}: caught ({elapsed:.0f} s) {detail}'.rstrip()
    elif outcome == 'pass':
        message = f'{where}: MISSED ({elapsed:.0f} s), {row["check"]} passes on the mutant'
    elif outcome == 'no-build':
        message = f'{where}: ERROR, the mutant does not build ({detail}); the row leaves the table'
    else:
        message = f'{where}: ERROR, {detail}'
    if outcome == 'fail' and not args.keep:
        shutil.rmtree(copy, ignore_errors=True)
    return outcome, message


def run(args):
    try:
        rows = read_table(args.table)
    except TableError as error:
        print(f'mutation: {error}')
        print('0 passed, 1 failed')
        return 1
    if args.ids:
        unknown = set(args.ids) - {r['id'] for r in rows}
        if unknown:
            print(f'mutation: no rows {" ".join(sorted(unknown))} in {args.table}')
            print('0 passed, 1 failed')
            return 1
        rows = [r for r in rows if r['id'] in args.ids]
    active = [r for r in rows if r['status'] == 'active']
    for row in rows:
        if row['status'] == 'equivalent':
            print(f'{row["id"]} equivalent  {row["file"]} {row["operator"]}: listed, not run')
    if not active:
        print('mutation: no active rows to run')
        print('0 passed, 1 failed')
        return 1

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if args.model_build:
        args.model_build = os.path.abspath(args.model_build)
    if args.netlist:
        args.netlist = os.path.abspath(args.netlist)
    if args.sim_cache:
        args.sim_cache = os.path.abspath(args.sim_cache)
    reuse = {}
    for item in args.reuse:
        check, _, binary = item.partition('=')
        if check not in ('sim', 'sim-host') or not binary or not args.main_build:
            print(f'mutation: --reuse {item} needs sim or sim-host, a binary and --main-build')
            print('0 passed, 1 failed')
            return 1
        reuse[check] = os.path.abspath(binary)
    args.reuse = reuse
    if args.main_build:
        args.main_build = os.path.abspath(args.main_build)
    passed = failed = 0

    # Baseline: every check must pass on the unmutated copy. It runs beside
    # the rows, and a row whose check fails there counts as an error once
    # both are done.
    broken = {}
    baseline_thread = None
    if not args.no_baseline:
        baseline = os.path.join(out, 'baseline')
        log = os.path.join(out, 'baseline.log')
        open(log, 'w').close()
        try:
            copy_design(root, baseline)
            prepare_build(baseline, None, args)
        except (OSError, TableError) as error:
            print(f'mutation: baseline copy failed: {error}')
            print(f'0 passed, {len(active)} failed')
            return 1

        def run_baseline():
            for check in sorted({r['check'] for r in active}):
                start = time.time()
                note = ''
                try:
                    built = None
                    if check in ('sim', 'sim-host'):
                        built, reason = reusable(check, baseline, args)
                        note = (' with the main build\'s testbench, equal in content' if built
                                else f' with its own build, the main one differs: {reason}')
                    outcome, detail = run_check(baseline, check, None, args, log, built=built)
                except Exception as error:
                    outcome, detail = 'error', str(error)
                print(f'baseline {check}: {outcome} ({time.time() - start:.0f} s){note} {detail}'.rstrip(),
                      flush=True)
                if outcome != 'pass':
                    broken[check] = outcome

        baseline_thread = threading.Thread(target=run_baseline)
        baseline_thread.start()

    # The rows run side by side, two jobs each. Most of a row's time is its
    # own testbench build, much of it on one thread, so more rows at once
    # keep the cores busier than more jobs for each. Results are printed in
    # table order.
    workers = max(1, min(len(active), args.jobs // 2))
    row_jobs = max(1, args.jobs // workers)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(run_row, row, out, root, {}, args, row_jobs) for row in active]
        for row, future in zip(active, futures):
            results.append((row, future.result()))
    if baseline_thread is not None:
        baseline_thread.join()

    for row, (outcome, message) in results:
        if row['check'] in broken:
            outcome = 'error'
            message = f'{row["id"]} {row["check"]:9} {row["file"]}: ERROR, {row["check"]} does not pass on the unmutated design'
        print(message, flush=True)
        if outcome == 'fail':
            passed += 1
        else:
            failed += 1

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--root', default='.', help='repository to copy and draw from')
    commands = parser.add_subparsers(dest='command', required=True)

    d = commands.add_parser('draw', help='append randomly drawn faults to the table')
    d.add_argument('--seed', type=int, required=True)
    d.add_argument('--count', type=int, required=True)
    d.add_argument('--files', nargs='+', required=True, help='globs relative to the repository')
    d.add_argument('--table', default='tests/mutation/faults.tsv')
    d.add_argument('--changed-since', help='draw only from lines added or rewritten since this commit')
    d.add_argument('--match', help='draw only from lines that this regular expression finds')
    d.add_argument('--database', default=os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database'))

    r = commands.add_parser('run', help='run the check of each row on a mutated copy')
    r.add_argument('--table', default='tests/mutation/faults.tsv')
    r.add_argument('--out', required=True)
    r.add_argument('--ids', nargs='+', help='run only these rows')
    r.add_argument('--cases', nargs='+', help='sim cases by name, all cases when not given')
    r.add_argument('--model-build', help='model build folder to reuse instead of compiling the model')
    r.add_argument('--sim-cache', help='compiler cache folder of the main build, shared by every copy')
    r.add_argument('--netlist', help='netlist of the unmutated design, for pack on non-RTL rows')
    r.add_argument('--jobs', type=int, default=3)
    r.add_argument('--cpu-limit', type=int, default=7200, help='CPU seconds for each make step')
    r.add_argument('--stall', type=int, default=600, help='wall seconds without CPU use that stop a make step')
    r.add_argument('--main-build', help='build folder of the tree, whose testbenches the baseline may take')
    r.add_argument('--reuse', action='append', default=[], metavar='CHECK=BINARY',
                   help='testbench of the main build for a check, taken when its stamp matches')
    r.add_argument('--case-cpu', type=int, default=120, help='CPU seconds for each sim case')
    r.add_argument('--case-timeout', type=int, default=1200, help='wall-clock seconds for each sim case')
    r.add_argument('--no-baseline', action='store_true')
    r.add_argument('--keep', action='store_true', help='keep the copies of caught mutants')

    args = parser.parse_args()
    if args.command == 'draw':
        if args.count < 1:
            print('draw: --count must be at least 1')
            return 1
        try:
            return draw(args)
        except TableError as error:
            print(f'draw: {error}')
            return 1
    return run(args)


if __name__ == '__main__':
    sys.exit(main())
