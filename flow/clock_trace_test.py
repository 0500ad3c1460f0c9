#!/usr/bin/python3
# The clock trace check on a clean bitstream, four edited copies and broken inputs
#
# Runs under /usr/bin/python3 for pytrellis, like flow/clock_trace.py.
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_trace  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# One line of the unpacked configuration each, found by tile type and arc.
# The arcs all have bits of their own, so deleting one changes the bitstream.
EDITS = [
    ('branch', 'a branch driver of a tap deleted', r'^TAP_DRIVE',
     r'^arc: ([LR]_HPBX\d\d00) (G_VPTX\d\d00)$', 'delete'),
    ('centre-mux', 'a quadrant clock input of the centre mux deleted', r'^CMUX_',
     r'^arc: (G_(?:UL|UR|LL|LR)PCLK\d+) (\S+)$', 'delete'),
    ('edge-clock', 'the edge clock sync input deleted', r'^ECLK_[LR]$',
     r'^arc: (\S*ECLKI\d) (G_J\w+PLL\d\w+)$', 'delete'),
    ('buffer-input', 'a DCC input pointed at another PLL output', r'^[LRTB]MID_\d$',
     r'^arc: (G_[LRTB]DCC\d+CLKI) (G_J\w+PLL\d(CLKO\w+))$', 'repoint'),
]


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def sections(text):
    """(tile name, tile type, first line, last line) of each .tile section"""
    lines = text.split('\n')
    found = []
    for index, line in enumerate(lines):
        match = re.match(r'^\.tile (\S+):(\S+)$', line)
        if match:
            if found:
                found[-1][3] = index
            found.append([match.group(1) + ':' + match.group(2), match.group(2), index, len(lines)])
        elif line.startswith('.') and found and found[-1][3] == len(lines):
            found[-1][3] = index
    return lines, found


class Oracle:
    """Which clocks a wire carries, from nextpnr's own routes and the netlist"""

    def __init__(self, path, netlist):
        with open(path) as handle:
            module = list(json.load(handle)['modules'].values())[0]
        self.nets_on = {}
        for name, net in module['netnames'].items():
            for part in net.get('attributes', {}).get('ROUTING', '').split(';')[0::3]:
                if part:
                    self.nets_on.setdefault(part, set()).add(name)
        self.netlist = netlist
        self.upstream = {}
        for cell_name, port, bit in netlist.loads():
            clock = clock_trace.clock_name(netlist.net_names.get(bit, str(bit)))
            nets = self.upstream.setdefault(clock, set())
            seen = set()
            while bit not in seen:
                seen.add(bit)
                nets.add(netlist.net_names.get(bit))
                driver = netlist.drivers.get(bit)
                if driver is None:
                    break
                cell = netlist.cells[driver[0]]
                through = clock_trace.PASS_THROUGH.get(cell['type'])
                if through is None or through not in cell['connections']:
                    break
                bit = cell['connections'][through]

    def clocks_through(self, wire):
        nets = self.nets_on.get(wire, set())
        return {clock for clock, upstream in self.upstream.items() if nets & upstream}


def pll_outputs(trellis, device, tile_type, sink, current):
    bits = trellis.get_tile_bitdata(trellis.TileLocator('ECP5', device.name, tile_type))
    sources = list(bits.get_mux_data_for_sink(sink).arcs.keys())
    same_pll = re.sub(r'CLKO\w+$', '', current)
    choices = [source for source in sources if source != current and re.search(r'PLL\dCLKO', source)]
    choices.sort(key=lambda source: (not source.startswith(same_pll), source))
    return choices


def make_edit(edit, clean_text, trellis, device, oracle):
    """edited text, the line before and after, the clocks that the edit cuts, or a reason"""
    label, title, tile_pattern, arc_pattern, action = edit
    lines, tiles = sections(clean_text)
    for tile_name, tile_type, first, last in tiles:
        if not re.search(tile_pattern, tile_type):
            continue
        for index in range(first + 1, last):
            match = re.match(arc_pattern, lines[index])
            if not match:
                continue
            position = re.search(r'R(\d+)C(\d+)', tile_name)
            row, col = int(position.group(1)), int(position.group(2))
            tile = device_tile(device, tile_name)
            if tile is not None:
                row, col = tile
            sink = device.graph.globalise_net(row, col, match.group(1))
            wire = f'X{sink.loc.x}/Y{sink.loc.y}/{device.name_of(sink.id)}'
            clocks = oracle.clocks_through(wire)
            if not clocks or not quadrant_has_loads(device, oracle, clocks, tile_type, match.group(1)):
                continue
            edited = list(lines)
            if action == 'delete':
                del edited[index]
                after = None
            else:
                choices = pll_outputs(trellis, device, tile_type, match.group(1), match.group(2))
                if not choices:
                    continue
                after = f'arc: {match.group(1)} {choices[0]}'
                edited[index] = after
            return '\n'.join(edited), tile_name, lines[index], after, clocks
    return None


def device_tile(device, tile_name):
    for (x, y), tiles in device.tiles_at.items():
        for name, kind in tiles:
            if name == tile_name.split(':')[0]:
                return y, x
    return None


def quadrant_has_loads(device, oracle, clocks, tile_type, sink):
    """a centre-mux input only matters in a quadrant where its clock has loads"""
    match = re.match(r'^G_(UL|UR|LL|LR)PCLK', sink)
    if not match:
        return True
    netlist = oracle.netlist
    for cell_name, port, bit in netlist.loads():
        cell = netlist.cells[cell_name]
        if clock_trace.clock_name(netlist.net_names.get(bit, '')) in clocks \
                and device.layout.get_quadrant(cell['y'], cell['x']) == match.group(1):
            return True
    return False


def diff_lines(before, after):
    """changed lines, each with its tile, leaving out the header of a tile whose only arc was deleted"""
    def keyed(text):
        tile = None
        lines = set()
        for line in text.split('\n'):
            if line.startswith('.tile '):
                tile = line.split()[1]
            elif line:
                lines.add((tile, line))
        return lines
    old, new = keyed(before), keyed(after)
    return sorted(old - new), sorted(new - old)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    parser.add_argument('--bit', required=True)
    parser.add_argument('--netlist', required=True)
    args = parser.parse_args()
    work = args.work
    failed = []

    def fail(message):
        failed.append(message)
        print(f'clock-trace-test: FAIL {message}')

    for tool in ('ecpunpack', 'ecppack'):
        if shutil.which(tool) is None:
            print(f'clock-trace-test: FAIL {tool} not found')
            return 1
    unpacked = run(['ecpunpack', args.bit, os.path.join(work, 'clean.config')])
    if unpacked.returncode != 0:
        print(f'clock-trace-test: FAIL ecpunpack of {args.bit}: {unpacked.stderr.strip()[-300:]}')
        return 1
    with open(os.path.join(work, 'clean.config')) as handle:
        clean_text = handle.read()

    # broken inputs through the command line, each must end with status 1
    truncated = os.path.join(work, 'truncated.bit')
    with open(args.bit, 'rb') as source, open(truncated, 'wb') as target:
        target.write(source.read()[:200000])
    design = os.path.join(work, 'design.json')
    for label, bit, netlist, expected in (
            ('truncated bitstream', truncated, args.netlist, 'cannot read bitstream'),
            ('netlist before placement', args.bit, design, 'without a placement'),
            ('missing bitstream', os.path.join(work, 'absent.bit'), args.netlist, 'no bitstream')):
        result = run(['/usr/bin/python3', os.path.join(HERE, 'clock_trace.py'), bit, netlist])
        if result.returncode != 1 or expected not in result.stdout:
            fail(f'{label}: exit {result.returncode}, {result.stdout.strip()[-200:]}')
        else:
            print(f'clock-trace-test: {label} refused: {result.stdout.strip().splitlines()[-1]}')

    # the clean bitstream through the command line
    summary_path = os.path.join(work, 'clean.json')
    result = run(['/usr/bin/python3', os.path.join(HERE, 'clock_trace.py'), args.bit, args.netlist,
                  '--json', summary_path])
    with open(os.path.join(work, 'clean.txt'), 'w') as handle:
        handle.write(result.stdout)
    print(result.stdout, end='')
    if result.returncode != 0:
        fail(f'the clean bitstream: exit {result.returncode}')
        return 1

    # what the clean run must have covered
    trellis = clock_trace.load_pytrellis()
    netlist = clock_trace.Netlist(args.netlist)
    load_types = {}
    for cell_name, port, bit in netlist.loads():
        kind = netlist.cells[cell_name]['type'] + '.' + port
        load_types[kind] = load_types.get(kind, 0) + 1
    source_types = set()
    with open(summary_path) as handle:
        summary = json.load(handle)
    for entry in summary['clocks'].values():
        source_types.update(re.findall(r'(\w+) X\d+/Y\d+/\S+\.(\w+)', entry['source']))
    needed_loads = ['TRELLIS_FF.CLK', 'DP16KD.CLKA', 'MULT18X18D.CLK0', 'SIOLOGIC.CLK', 'IOLOGIC.CLK', 'IOLOGIC.ECLK']
    needed_sources = [('EHXPLLL', 'CLKOP'), ('EHXPLLL', 'CLKOS'), ('DCCA', 'CLKO'), ('ECLKSYNCB', 'ECLKO'),
                      ('CLKDIVF', 'CDIVX'), ('PIO', 'O')]
    missing = [kind for kind in needed_loads if kind not in load_types] \
        + [' '.join(kind) for kind in needed_sources if kind not in source_types]
    if missing:
        fail(f'the design lacks {", ".join(missing)}')

    chip = clock_trace.read_chip(trellis, args.bit)
    device = clock_trace.Device(trellis, chip)
    oracle = Oracle(args.netlist, netlist)

    for edit in EDITS:
        label, title = edit[0], edit[1]
        made = make_edit(edit, clean_text, trellis, device, oracle)
        if made is None:
            fail(f'{label}: no line in the unpacked configuration matches the pattern')
            continue
        text, tile_name, before, after, clocks = made
        config = os.path.join(work, f'{label}.config')
        bit = os.path.join(work, f'{label}.bit')
        with open(config, 'w') as handle:
            handle.write(text)
        packed = run(['ecppack', config, bit])
        if packed.returncode != 0:
            fail(f'{label}: ecppack refused the edited configuration: {packed.stderr.strip()[-300:]}')
            continue

        # the edit must reach the bitstream, so the copy is unpacked again
        repacked = run(['ecpunpack', bit, config + '.unpacked'])
        with open(config + '.unpacked') as handle:
            removed, added = diff_lines(clean_text, handle.read())
        if repacked.returncode != 0 or removed != [(tile_name, before)] \
                or added != ([(tile_name, after)] if after else []):
            fail(f'{label}: the unpacked copy differs from the clean one by {removed} and {added}')
            continue

        bitstream = clock_trace.Bitstream(trellis, device, bit)
        traced, failures = clock_trace.check(device, bitstream, netlist)
        named = sorted({failure['clock'] for failure in failures})
        change = f'"{before}" deleted' if after is None else f'"{before}" made "{after}"'
        if not failures:
            fail(f'{label}: {change} in {tile_name} passes the check')
        elif not set(named) <= clocks:
            fail(f'{label}: the check names {", ".join(named)}, the edited arc carries {", ".join(sorted(clocks))}')
        else:
            print(f'clock-trace-test: {label} ({title}), {change} in {tile_name}: '
                  f'FAIL as expected, {clock_trace.plural(len(failures), "load")} of {", ".join(named)}')
            print(f'    {failures[0]["clock"]}: {failures[0]["load"]} (tile {failures[0]["tile"]}): '
                  f'{failures[0]["reason"]}')

    if failed:
        print(f'clock-trace-test: FAIL, {len(failed)} of the cases above')
        return 1
    clocks = summary['clocks']
    counts = ', '.join(f'{name} {clocks[name]["loads"]}' for name in sorted(clocks))
    print(f'clock-trace-test: PASS, clean bitstream traced ({counts}), {len(EDITS)} edited copies and 3 broken'
          ' inputs refused')
    return 0


if __name__ == '__main__':
    sys.exit(main())
