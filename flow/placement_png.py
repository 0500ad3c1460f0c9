#!/usr/bin/env python3
"""Draw the placement dump of placement_dump.py as a small PNG.

Logic tiles take the colour of the top-level instance with most cells in the
tile. Block RAM, multipliers, I/O and clock cells have fixed colours.
"""

import struct
import sys
import zlib

GRID_X = 127
GRID_Y = 96
SCALE = 5

LOGIC = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_SLICE', 'TRELLIS_RAMW')

# hard blocks, later kinds paint over earlier ones in a shared tile
KINDS = [
    ('I/O', (150, 150, 150), ('TRELLIS_IO', 'IOLOGIC', 'SIOLOGIC', 'DQSBUFM')),
    ('block RAM', (90, 50, 10), ('DP16KD',)),
    ('multiplier', (20, 20, 20), ('MULT18X18D', 'ALU54B')),
    ('clock', (255, 0, 255), ('EHXPLLL', 'DCCA', 'DCSC', 'ECLKSYNCB', 'CLKDIVF',
                              'TRELLIS_ECLKBUF', 'ECLKBRIDGECS')),
]
KIND_NAMES = ['grey', 'dark brown', 'black', 'magenta']
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (23, 190, 207), (188, 189, 34), (227, 119, 194), (170, 110, 90), (0, 40, 110)]
PALETTE_NAMES = ['blue', 'orange', 'green', 'red', 'purple', 'cyan', 'olive', 'pink',
                 'light brown', 'navy']
UNNAMED = (200, 200, 220)
BACKGROUND = (250, 250, 250)


def kind_of(cell_type):
    for rank, (_, _, types) in enumerate(KINDS):
        if cell_type in types:
            return rank
    return None


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)
    def chunk(tag, data):
        return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data))
    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) +
                  chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def draw(dump, path):
    """Write the picture and return the legend as (name, colour) pairs."""
    hard = {}
    logic = {}
    totals = {}
    for number, line in enumerate(open(dump), 1):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f'{dump}:{number}: cannot parse {line!r}')
        cell_type, x, y, instance = fields[0], int(fields[1]), int(fields[2]), fields[4]
        if not (0 <= x < GRID_X and 0 <= y < GRID_Y):
            raise ValueError(f'{dump}:{number}: location {x},{y} outside the device')
        if cell_type in LOGIC:
            tile = logic.setdefault((x, y), {})
            tile[instance] = tile.get(instance, 0) + 1
            totals[instance] = totals.get(instance, 0) + 1
            continue
        rank = kind_of(cell_type)
        if rank is not None:
            hard[(x, y)] = max(rank, hard.get((x, y), -1))
    if not logic and not hard:
        raise ValueError(f'{dump}: no placed cells')

    named = sorted((n for n in totals if n != '-'), key=lambda n: -totals[n])
    colours = {n: PALETTE[i] for i, n in enumerate(named[:len(PALETTE)])}
    tiles = {}
    for xy, tile in logic.items():
        instance = max(tile, key=lambda n: (tile[n], n))
        tiles[xy] = colours.get(instance, UNNAMED)
    for xy, rank in hard.items():
        tiles[xy] = KINDS[rank][1]

    width, height = GRID_X * SCALE, GRID_Y * SCALE
    rows = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]
    for (x, y), colour in tiles.items():
        for dy in range(SCALE - 1):
            row = rows[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = colour
    write_png(path, width, height, rows)

    entries = [(f'`{n}`', PALETTE_NAMES[i]) for i, n in enumerate(named[:len(PALETTE)])]
    entries.append(('other or unnamed logic', 'pale lilac'))
    entries += [(kind[0], colour) for kind, colour in zip(KINDS, KIND_NAMES)]
    return entries


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: placement_png.py PLACEMENT_DUMP OUTPUT_PNG')
    draw(sys.argv[1], sys.argv[2])
