#!/usr/bin/env python3
# Placement picture from a routed netlist

import argparse
import json
import math
import re
import struct
import sys
import zlib

BEL = re.compile(r'X(\d+)/Y(\d+)/')

# colour of each block, by the first pattern found in the cell name
GROUPS = [
    ('core fusion', re.compile(r'^u_core\..*u_fusion\.'), (220, 60, 60)),
    ('core modulators', re.compile(r'^u_core\..*u_modulator\.'), (240, 150, 40)),
    ('core demodulators', re.compile(r'^u_core\..*u_demodulator\.'), (200, 200, 40)),
    ('core estimators', re.compile(r'^u_core\..*u_estimator\.'), (120, 200, 60)),
    ('core subtraction', re.compile(r'^u_core\..*u_subtract\.'), (40, 170, 120)),
    ('core control and registers', re.compile(r'^u_core\.'), (150, 90, 40)),
    ('SDRAM bridge A', re.compile(r'^u_sdram_a\.'), (60, 120, 230)),
    ('SDRAM bridge B', re.compile(r'^u_sdram_b\.'), (110, 80, 220)),
    ('converter port A', re.compile(r'^u_port_a\.'), (230, 80, 200)),
    ('converter port B', re.compile(r'^u_port_b\.'), (170, 40, 150)),
    ('trace capture', re.compile(r'^u_trace\.'), (60, 200, 220)),
    ('host port, shell registers, sequencer', re.compile(r'^u_'), (140, 140, 140)),
]
OTHER = (90, 90, 90)
BACKGROUND = (24, 24, 24)
EMPTY_TILE = (40, 40, 40)


def group_of(name):
    for index, (_, pattern, _) in enumerate(GROUPS):
        if pattern.search(name):
            return index
    return None


def owner(counts):
    """Group with most cells in a tile; a tie goes to the earlier group, and unnamed cells lose it."""
    return max(counts, key=lambda group: (counts[group], -(len(GROUPS) if group is None else group)))


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    return values[max(math.ceil(share * len(values)), 1) - 1]


def spans(tiles):
    """Tile count and 10th-to-90th percentile columns and rows of every group."""
    owned = {}
    for (x, y), counts in tiles.items():
        owned.setdefault(owner(counts), []).append((x, y))
    result = {}
    for group, places in owned.items():
        columns = sorted(x for x, _ in places)
        rows = sorted(y for _, y in places)
        result[group] = (len(places), (percentile(columns, 0.1), percentile(columns, 0.9)),
                         (percentile(rows, 0.1), percentile(rows, 0.9)))
    return result


def write_table(path, result):
    lines = ['.. list-table::', '   :header-rows: 1', '', '   * - Unit', '     - Tiles', '     - Columns',
             '     - Rows']
    for index, (label, _, _) in enumerate(GROUPS):
        count, columns, rows = result.get(index, (0, None, None))
        lines.append(f'   * - {label}')
        lines.append(f'     - {count:,}')
        for low_high in (columns, rows):
            lines.append('     - none' if low_high is None else f'     - {low_high[0]} to {low_high[1]}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_png(path, width, height, pixels):
    """Write an RGB image, rows top to bottom, with no library but zlib."""
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', header))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Draw the placement of a routed nextpnr netlist as a PNG.')
    parser.add_argument('netlist', help='routed JSON written by nextpnr --write')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--scale', type=int, default=4, help='pixels per tile')
    parser.add_argument('--table', help='RST list-table of tiles, columns and rows per unit to write')
    args = parser.parse_args()

    # read every placed cell
    print(f'reading {args.netlist}')
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f'FAIL cannot read {args.netlist}: {error}')
        print('0 passed, 1 failed')
        return 1
    modules = design.get('modules', {})
    if len(modules) != 1:
        print(f'FAIL expected one module, found {len(modules)}')
        print('0 passed, 1 failed')
        return 1
    cells = next(iter(modules.values())).get('cells', {})
    tiles = {}
    unplaced = []
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        match = BEL.match(bel or '')
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        counts = tiles.setdefault((x, y), {})
        group = group_of(name)
        counts[group] = counts.get(group, 0) + 1
    print(f'{len(cells)} cells, {len(tiles)} tiles used, {len(unplaced)} without a placement')
    if not tiles:
        print('FAIL no cell has a placement')
        print('0 passed, 1 failed')
        return 1

    # paint each used tile in the colour of its most common block
    width = (max(x for x, _ in tiles) + 1) * args.scale
    height = (max(y for _, y in tiles) + 1) * args.scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        group = owner(counts)
        colour = OTHER if group is None else GROUPS[group][2]
        for row in range(y * args.scale, (y + 1) * args.scale - 1):
            for column in range(x * args.scale, (x + 1) * args.scale - 1):
                pixels[row][column] = colour
    write_png(args.png, width, height, pixels)

    # list the colours, tile counts and middle 80% of columns and rows
    result = spans(tiles)
    for index, (label, _, colour) in enumerate(GROUPS + [('other', None, OTHER)]):
        group = None if index == len(GROUPS) else index
        count, columns, rows = result.get(group, (0, None, None))
        where = '' if columns is None else f', columns {columns[0]} to {columns[1]}, rows {rows[0]} to {rows[1]}'
        print(f'  rgb{colour}  {label}: {count} tiles{where}')
    print(f'wrote {args.png}, {width // args.scale} x {height // args.scale} tiles, {width} x {height} pixels')

    # write the table only from a complete placement
    failed = 1 if unplaced else 0
    if unplaced:
        print(f'FAIL {len(unplaced)} cells have no placement, first {unplaced[0]}')
    elif args.table:
        write_table(args.table, result)
        print(f'wrote {args.table}')
    print(f'{1 - failed} passed, {failed} failed')
    return failed


if __name__ == '__main__':
    sys.exit(main())
