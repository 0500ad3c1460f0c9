#!/usr/bin/python3
# Clock trees traced in a bitstream, from every clock pin up to its source
#
# Runs under /usr/bin/python3, the interpreter that loads pytrellis from the
# Trellis install; the project's python3 cannot load it.
import argparse
import json
import os
import re
import sys
import tempfile

TRELLIS_LIB = '/usr/local/lib/trellis'
TRELLIS_DB = '/usr/local/share/trellis/database'
sys.path.insert(0, TRELLIS_LIB)

# clock pins of the cells that nextpnr places
LOAD_PORTS = {
    'TRELLIS_FF': ('CLK',),
    'TRELLIS_COMB': ('WCK',),
    'DP16KD': ('CLKA', 'CLKB'),
    'MULT18X18D': ('CLK0', 'CLK1', 'CLK2', 'CLK3'),
    'ALU54B': ('CLK0', 'CLK1', 'CLK2', 'CLK3'),
    'IOLOGIC': ('CLK', 'ECLK'),
    'SIOLOGIC': ('CLK',),
}

# cells a clock passes through, with their input pin
PASS_THROUGH = {
    'DCCA': 'CLKI',
    'ECLKSYNCB': 'ECLKI',
    'CLKDIVF': 'CLKI',
    'TRELLIS_ECLKBUF': 'ECLKI',
}

# what a clock tree may start from, the first cell above the load
SOURCES = {
    'EHXPLLL': ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'),
    'CLKDIVF': ('CDIVX',),
    'ECLKSYNCB': ('ECLKO',),
    'DCCA': ('CLKO',),
    'PIO': ('O',),
}

NETLIST_TYPES = {'TRELLIS_IO': 'PIO'}


class TraceError(Exception):
    pass


def load_pytrellis():
    try:
        import pytrellis
    except ImportError as error:
        raise TraceError(f'pytrellis does not load under {sys.executable} from {TRELLIS_LIB}: {error}')
    pytrellis.load_database(TRELLIS_DB)
    return pytrellis


def clock_name(net):
    """nextpnr's names for a promoted or edge-buffered net, back to the design's"""
    if net.startswith('$glbnet$'):
        net = net[len('$glbnet$'):]
    match = re.match(r'^(.*)\$eclk\d+_\d+$', net)
    if match:
        net = match.group(1)
    if net.endswith('$TRELLIS_IO_IN'):
        net = net[:-len('$TRELLIS_IO_IN')]
    return net


def read_chip(trellis, path):
    if not os.path.isfile(path):
        raise TraceError(f'no bitstream {path}')

    # libtrellis reports each bitstream command on stderr, kept for errors only
    sys.stderr.flush()
    saved = os.dup(2)
    with tempfile.TemporaryFile() as capture:
        os.dup2(capture.fileno(), 2)
        try:
            return trellis.Bitstream.read_bit(path).deserialise_chip()
        except Exception as error:
            capture.seek(0)
            lines = capture.read().decode(errors='replace').strip().splitlines()
            raise TraceError(f'cannot read bitstream {path}: {error}' + (f' ({lines[-1]})' if lines else ''))
        finally:
            os.dup2(saved, 2)
            os.close(saved)


class Device:
    """Routing graph of the device, the same for every bitstream of it"""

    def __init__(self, trellis, chip):
        self.trellis = trellis
        self.name = chip.info.name
        self.graph = chip.get_routing_graph(False, True)
        self.layout = chip.global_data_ecp5
        self.tiles_at = {}
        for tile in chip.get_all_tiles():
            position = tile.info.get_row_col()
            row, col = position.first, position.second
            self.tiles_at.setdefault((col, row), []).append((tile.info.name, tile.info.type))
        self.banks = {}
        iodb = os.path.join(TRELLIS_DB, 'ECP5', self.name, 'iodb.json')
        with open(iodb) as handle:
            for pio in json.load(handle)['pio_metadata']:
                self.banks[(pio['col'], pio['row'])] = pio['bank']
        self.ident = self.graph.ident
        self.name_of = self.graph.to_str
        self.bel_cache = {}
        self.fixed_cache = {}
        self.defaults = {}

    def default_arcs(self, tile_type):
        if tile_type not in self.defaults:
            arcs = []
            bits = self.trellis.get_tile_bitdata(self.trellis.TileLocator('ECP5', self.name, tile_type))
            for sink in bits.get_sinks():
                for source, arc in bits.get_mux_data_for_sink(sink).arcs.items():
                    if len(arc.bits.bits) == 0:
                        arcs.append((sink, source))
            self.defaults[tile_type] = arcs
        return self.defaults[tile_type]

    def wire(self, key):
        tile = self.graph.tiles[self.trellis.Location(key[0], key[1])]
        return tile.wires[key[2]]

    def has_wire(self, key):
        location = self.trellis.Location(key[0], key[1])
        if location not in self.graph.tiles:
            return False
        return key[2] in self.graph.tiles[location].wires

    def describe(self, key):
        return f'{self.name_of(key[2])} at X{key[0]}/Y{key[1]}'

    def tile_names(self, x, y, tile_type=None):
        tiles = self.tiles_at.get((x, y), [])
        if tile_type:
            chosen = [name for name, kind in tiles if kind == tile_type]
            if chosen:
                return ','.join(chosen)
        return ','.join(name for name, kind in tiles) or f'X{x}/Y{y}'

    def bels(self, x, y):
        if (x, y) not in self.bel_cache:
            found = {}
            location = self.trellis.Location(x, y)
            if location in self.graph.tiles:
                for bel in self.graph.tiles[location].bels.values():
                    pins = {self.name_of(pin): self.key(wire[0]) for pin, wire in bel.pins.items()}
                    found[self.name_of(bel.name)] = (self.name_of(bel.type), pins)
            self.bel_cache[(x, y)] = found
        return self.bel_cache[(x, y)]

    @staticmethod
    def key(routing_id):
        return (routing_id.loc.x, routing_id.loc.y, routing_id.id)

    def uphill(self, key):
        """fixed connections into a wire, whether the wire has arcs at all, and its arcs' tile"""
        if key not in self.fixed_cache:
            fixed = []
            arcs = 0
            arc_tile = None
            for arc_id in self.wire(key).uphill:
                arc = self.graph.tiles[arc_id.loc].arcs[arc_id.id]
                arcs += 1
                if arc_tile is None:
                    arc_tile = (arc_id.loc.x, arc_id.loc.y, self.name_of(arc.tiletype))
                if not arc.configurable:
                    fixed.append(self.key(arc.source))
            self.fixed_cache[key] = (sorted(set(fixed)), arcs, arc_tile)
        return self.fixed_cache[key]

    def bel_driving(self, key):
        for bel_pin in self.wire(key).belsUphill:
            bel_id, pin = bel_pin
            bel = self.graph.tiles[bel_id.loc].bels[bel_id.id]
            return (self.name_of(bel.type), bel_id.loc.x, bel_id.loc.y, self.name_of(bel.name), self.name_of(pin))
        return None

    def join(self, key):
        """The global network's joins that the graph leaves out: branch to tap,
        tap to spine, spine to centre mux and bank edge clock to its buffer."""
        x, y, ident = key
        name = self.name_of(ident)
        target = None
        match = re.match(r'^G_HPBX(\d\d)00$', name)
        if match and (x, y) != (0, 0):
            tap = self.layout.get_tap_driver(y, x)
            side = 'L' if str(tap.dir).endswith('LEFT') else 'R'
            target = (tap.col, y, f'{side}_HPBX{match.group(1)}00')
        match = re.match(r'^G_VPTX(\d\d)00$', name)
        if match and (x, y) != (0, 0):
            try:
                spine = self.layout.get_spine_driver(self.layout.get_quadrant(y, x), x)
            except Exception:
                return None
            target = (spine.second, spine.first, name)
        match = re.match(r'^G_HPRX(\d\d)00$', name)
        if match and (x, y) != (0, 0):
            quadrant = self.layout.get_quadrant(y, x)
            target = (0, 0, f'G_{quadrant}PCLK{int(match.group(1))}')
        match = re.match(r'^BNK_ECLK(\d)$', name)
        if match:
            bank = self.banks.get((x, y))
            if bank is None:
                return None
            target = (0, 0, f'G_BANK{bank}ECLK{match.group(1)}')
        if target is None:
            return None
        joined = (target[0], target[1], self.ident(target[2]))
        if joined == key or not self.has_wire(joined):
            return None
        return joined


class Bitstream:
    """Arcs that one bitstream configures, by the wire they drive"""

    def __init__(self, trellis, device, path, chip=None):
        if chip is None:
            chip = read_chip(trellis, path)
        if chip.info.name != device.name:
            raise TraceError(f'{path} is a {chip.info.name}, not a {device.name}')
        config = trellis.ChipConfig.from_chip(chip)
        self.drivers = {}
        self.arcs = 0
        unplaced = []
        graph = device.graph
        for tile_name, tile_config in config.tiles.items():
            tile = chip.tiles[tile_name]
            position = tile.info.get_row_col()
            row, col = position.first, position.second
            for arc in tile_config.carcs:
                sink = graph.globalise_net(row, col, arc.sink)
                source = graph.globalise_net(row, col, arc.source)
                if sink.loc.x < 0 or source.loc.x < 0:
                    unplaced.append(f'{tile_name} {arc.sink} {arc.source}')
                    continue
                self.drivers.setdefault(Device.key(sink), []).append((Device.key(source), tile_name))
                self.arcs += 1

        # A mux whose bits are all clear still connects the input that has no
        # bits (an I/O register's edge clock, a pin's clock input), and the
        # unpacked configuration does not list it.
        for tile in chip.get_all_tiles():
            position = tile.info.get_row_col()
            for sink, source in device.default_arcs(tile.info.type):
                sink_key = Device.key(graph.globalise_net(position.first, position.second, sink))
                source_key = Device.key(graph.globalise_net(position.first, position.second, source))
                if sink_key[0] < 0 or source_key[0] < 0:
                    unplaced.append(f'{tile.info.name} {sink} {source}')
                elif sink_key not in self.drivers:
                    self.drivers[sink_key] = [(source_key, tile.info.name)]
        if unplaced:
            raise TraceError(f'{len(unplaced)} arcs of {path} name no wire of the device, first {unplaced[0]}')


class Netlist:
    """Placed cells, their clock pins and the drivers of every net"""

    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise TraceError(f'cannot read netlist {path}: {error}')
        modules = data.get('modules', {})
        tops = [module for module in modules.values() if module.get('attributes', {}).get('top')]
        module = tops[0] if len(tops) == 1 else (list(modules.values())[0] if len(modules) == 1 else None)
        if module is None:
            raise TraceError(f'{path} holds no single top module')
        self.net_names = {}
        for name, net in module.get('netnames', {}).items():
            for bit in net.get('bits', []):
                if isinstance(bit, int) and (bit not in self.net_names or self.net_names[bit].startswith('$')):
                    self.net_names[bit] = name
        self.cells = {}
        self.drivers = {}
        unplaced = []
        for name, cell in module.get('cells', {}).items():
            bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
            if not bel:
                unplaced.append(name)
                continue
            match = re.match(r'^X(\d+)/Y(\d+)/(.+)$', bel)
            if not match:
                raise TraceError(f'{path}: cell {name} has bel {bel}, which is not X/Y/name')
            connections = {}
            for port, bits in cell.get('connections', {}).items():
                if len(bits) == 1 and isinstance(bits[0], int):
                    connections[port] = bits[0]
            self.cells[name] = {
                'type': cell['type'], 'x': int(match.group(1)), 'y': int(match.group(2)),
                'bel': match.group(3), 'connections': connections,
            }
            for port, direction in cell.get('port_directions', {}).items():
                if direction == 'output' and port in connections:
                    self.drivers[connections[port]] = (name, port)
        if unplaced:
            raise TraceError(f'{path}: {len(unplaced)} cells without a placement (NEXTPNR_BEL), first {unplaced[0]};'
                             ' give the netlist that nextpnr writes after routing')
        if not self.cells:
            raise TraceError(f'{path} holds no placed cell')

    def loads(self):
        for name, cell in self.cells.items():
            for port in LOAD_PORTS.get(cell['type'], ()):
                if port in cell['connections']:
                    yield name, port, cell['connections'][port]

    def chain(self, bit):
        """cells from a net up to its source, as (type, x, y, bel, port)"""
        hops = []
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return hops, f'net {self.net_names.get(bit, bit)} has no driver in the netlist'
            cell = self.cells[driver[0]]
            kind = NETLIST_TYPES.get(cell['type'], cell['type'])
            hops.append((kind, cell['x'], cell['y'], cell['bel'], driver[1]))
            through = PASS_THROUGH.get(cell['type'])
            if through is None:
                return hops, None
            if through not in cell['connections']:
                return hops, f'{driver[0]} has no {through} net'
            bit = cell['connections'][through]
        return hops, 'loop in the netlist'


def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


def hop_text(hop):
    return f'{hop[0]} X{hop[1]}/Y{hop[2]}/{hop[3]}.{hop[4]}'


class Tracer:
    def __init__(self, device, bitstream):
        self.device = device
        self.bitstream = bitstream
        self.memo = {}

    def trace(self, key):
        """(hops, dead end) from a wire up to the cell at the top of its tree"""
        path = []
        seen = set()
        result = None
        while result is None:
            if key in self.memo:
                result = self.memo[key]
                break
            if key in seen:
                result = ([], ('loop', key, None))
                break
            seen.add(key)
            path.append(key)
            step = self.step(key)
            if step[0] == 'bel':
                hop, next_key = step[1], step[2]
                if next_key is None:
                    result = ([hop], None)
                else:
                    upper = self.trace(next_key)
                    result = ([hop] + upper[0], upper[1])
            elif step[0] == 'wire':
                key = step[1]
            else:
                result = ([], step)
        for wire in path:
            self.memo[wire] = result
        return result

    def step(self, key):
        device = self.device
        bel = device.bel_driving(key)
        if bel is not None:
            kind, x, y, name, pin = bel
            through = PASS_THROUGH.get(kind)
            if through is None:
                return ('bel', bel, None)
            pins = device.bels(x, y).get(name, (None, {}))[1]
            if through not in pins:
                return ('dead', key, f'{kind} {name} has no {through} pin in the database')
            return ('bel', bel, pins[through])
        configured = self.bitstream.drivers.get(key, [])
        sources = sorted({source for source, tile in configured})
        if len(sources) > 1:
            tiles = sorted({tile for source, tile in configured})
            return ('dead', key, f'{len(sources)} configured drivers in {",".join(tiles)}')
        if sources:
            return ('wire', sources[0])
        fixed, arcs, arc_tile = device.uphill(key)
        if len(fixed) > 1:
            # A CIB input can be hard-wired both to a block's pin and to a
            # test wire that nothing drives, and only the first is kept.
            fixed = [source for source in fixed if device.bel_driving(source) is not None
                     or device.uphill(source)[1] > 0 or device.join(source) is not None]
        if len(fixed) > 1:
            return ('dead', key, f'{len(fixed)} fixed drivers')
        if fixed:
            return ('wire', fixed[0])
        if arcs == 0:
            joined = device.join(key)
            if joined is not None:
                return ('wire', joined)
            return ('dead', key, 'no driver and no global join')
        return ('dead', key, 'no configured arc drives it', arc_tile)


def dead_end_text(device, dead):
    kind, key = dead[0], dead[1]
    if kind == 'loop':
        return f'loop at {device.describe(key)}'
    text = f'{device.describe(key)}: {dead[2]}'
    if len(dead) > 3 and dead[3]:
        x, y, tile_type = dead[3]
        text += f' (tile {device.tile_names(x, y, tile_type)})'
    elif key[:2] != (0, 0):
        text += f' (tile {device.tile_names(key[0], key[1])})'
    return text


def check(device, bitstream, netlist):
    """per clock: traced loads, source chain; and every failure"""
    clocks = {}
    failures = []
    tracer = Tracer(device, bitstream)
    for cell_name, port, bit in netlist.loads():
        cell = netlist.cells[cell_name]
        net = netlist.net_names.get(bit, f'bit {bit}')
        clock = clock_name(net)
        entry = clocks.setdefault(clock, {'net': net, 'loads': 0, 'failures': 0, 'source': None})
        expected, problem = netlist.chain(bit)
        if entry['source'] is None:
            entry['source'] = ' < '.join(hop_text(hop) for hop in expected) + (f' ({problem})' if problem else '')
        where = f'{cell["type"]} X{cell["x"]}/Y{cell["y"]}/{cell["bel"]}.{port}'
        tile = device.tile_names(cell['x'], cell['y'])

        def fail(reason):
            entry['failures'] += 1
            failures.append({'clock': clock, 'load': where, 'cell': cell_name, 'tile': tile, 'reason': reason})

        if problem:
            fail(problem)
            continue
        bel = device.bels(cell['x'], cell['y']).get(cell['bel'])
        if bel is None or port not in bel[1]:
            fail(f'the database has no pin {port} on bel {cell["bel"]}')
            continue
        hops, dead = tracer.trace(bel[1][port])
        if dead is not None:
            reached = f' after {hop_text(hops[-1])}' if hops else ''
            fail(f'trace ends{reached} at {dead_end_text(device, dead)}')
            continue
        first = next((hop for hop in hops if hop[0] != 'TRELLIS_ECLKBUF'), None)
        if first is None or first[4] not in SOURCES.get(first[0], ()):
            fail(f'trace ends at {hop_text(hops[-1])}, which is not a clock source')
            continue
        if hops != expected:
            fail(f'traced to {" < ".join(hop_text(hop) for hop in hops)}, the netlist has '
                 f'{" < ".join(hop_text(hop) for hop in expected)}')
            continue
        entry['loads'] += 1
    return clocks, failures


def report(clocks, failures, out=sys.stdout, show=20):
    width = max([len(name) for name in clocks] + [5])
    print(f'{"clock":<{width}}  {"traced":>7}  {"failed":>7}  source', file=out)
    for name in sorted(clocks):
        entry = clocks[name]
        print(f'{name:<{width}}  {entry["loads"]:>7}  {entry["failures"]:>7}  {entry["source"]}', file=out)
    shown = {}
    for failure in failures:
        count = shown.get(failure['clock'], 0)
        shown[failure['clock']] = count + 1
        if count < show:
            print(f'FAIL {failure["clock"]}: {failure["load"]} (tile {failure["tile"]}): {failure["reason"]}',
                  file=out)
    for clock, count in sorted(shown.items()):
        if count > show:
            print(f'FAIL {clock}: {count - show} more loads not shown', file=out)


def first_failures(failures, count):
    kept = []
    seen = {}
    for failure in failures:
        seen[failure['clock']] = seen.get(failure['clock'], 0) + 1
        if seen[failure['clock']] <= count:
            kept.append(failure)
    return kept


def main():
    parser = argparse.ArgumentParser(description='trace the clock trees of a bitstream')
    parser.add_argument('bitstream')
    parser.add_argument('netlist', help="nextpnr's --write netlist of the same run")
    parser.add_argument('--json', help='summary for the run record')
    parser.add_argument('--show', type=int, default=20, help='failed loads printed per clock')
    parser.add_argument('--failures', help='every failed load, tab-separated')
    args = parser.parse_args()

    summary = {'bitstream': args.bitstream, 'netlist': args.netlist, 'status': 'error'}
    status = 1
    try:
        trellis = load_pytrellis()
        netlist = Netlist(args.netlist)
        chip = read_chip(trellis, args.bitstream)
        device = Device(trellis, chip)
        bitstream = Bitstream(trellis, device, args.bitstream, chip)
        clocks, failures = check(device, bitstream, netlist)
        report(clocks, failures, show=args.show)
        loads = sum(entry['loads'] for entry in clocks.values())
        if not clocks:
            raise TraceError('the netlist has no clock pin to trace')
        if args.failures:
            with open(args.failures, 'w') as handle:
                handle.write('clock\tload\ttile\treason\n')
                for failure in failures:
                    handle.write(f'{failure["clock"]}\t{failure["load"]}\t{failure["tile"]}\t{failure["reason"]}\n')
        summary.update({'status': 'pass' if not failures else 'fail', 'arcs': bitstream.arcs, 'clocks': clocks,
                        'failures': first_failures(failures, 50), 'failure_count': len(failures),
                        'traced': loads})
        if failures:
            names = sorted({failure['clock'] for failure in failures})
            print(f'clock trace: FAIL, {plural(len(failures), "load")} of {plural(len(names), "clock")}'
                  f' ({", ".join(names)}) not traced to their source, {loads} traced')
        else:
            print(f'clock trace: PASS, {plural(loads, "load")} of {plural(len(clocks), "clock")}'
                  ' traced to their source')
            status = 0
    except TraceError as error:
        summary['error'] = str(error)
        print(f'clock trace: FAIL, {error}')
    except Exception as error:
        summary['error'] = f'{type(error).__name__}: {error}'
        print(f'clock trace: FAIL, {type(error).__name__}: {error}')
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(summary, handle, indent=1)
    return status


if __name__ == '__main__':
    sys.exit(main())
