#!/usr/bin/env python3
# Placement picture and unit table on a small netlist

import json
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DRAW = os.path.join(ROOT, 'flow', 'draw_placement.py')
SCALE = 2

FUSION = (220, 60, 60)
SDRAM_A = (60, 120, 230)
PORT_B = (170, 40, 150)
TRACE = (60, 200, 220)
OTHER = (90, 90, 90)


def placed():
    """Cells by name and tile: fusion on a diagonal, ties between units, one top-level cell."""
    cells = [(f'u_core.u_sic.u_fusion.lane{index}', index, 2 * index) for index in range(1, 11)]
    cells += [('u_sdram_a.tie', 30, 4), ('u_port_b.tie', 30, 4)]
    cells += [('u_sdram_a.lost', 31, 4), ('u_port_b.won0', 31, 4), ('u_port_b.won1', 31, 4)]
    cells += [('$nextpnr_CCU2C_1$CCU2_COMB0', 40, 1), ('u_trace.count', 40, 1)]
    cells += [('u_usb.state', 5, 0), ('heartbeat_q', 2, 30)]
    return cells


def netlist(cells, placement=True):
    body = {}
    for name, x, y in cells:
        cell = {'type': 'TRELLIS_FF', 'attributes': {}}
        if placement:
            cell['attributes']['NEXTPNR_BEL'] = f'X{x}/Y{y}/SLICEA.FF0'
        body[name] = cell
    return json.dumps({'modules': {'sbfd_top': {'cells': body}}})


EXPECTED_TABLE = '''.. list-table::
   :header-rows: 1

   * - Unit
     - Tiles
     - Columns
     - Rows
   * - core fusion
     - 10
     - 1 to 9
     - 2 to 18
   * - core modulators
     - 0
     - none
     - none
   * - core demodulators
     - 0
     - none
     - none
   * - core estimators
     - 0
     - none
     - none
   * - core subtraction
     - 0
     - none
     - none
   * - core control and registers
     - 0
     - none
     - none
   * - SDRAM bridge A
     - 1
     - 30 to 30
     - 4 to 4
   * - SDRAM bridge B
     - 0
     - none
     - none
   * - converter port A
     - 0
     - none
     - none
   * - converter port B
     - 1
     - 31 to 31
     - 4 to 4
   * - trace capture
     - 1
     - 40 to 40
     - 1 to 1
   * - host port, shell registers, sequencer
     - 1
     - 5 to 5
     - 0 to 0
'''


def read_png(path):
    """Width, height and rows of RGB pixels of a PNG with one IDAT and no filters."""
    with open(path, 'rb') as handle:
        data = handle.read()
    width, height = struct.unpack('>II', data[16:24])
    start = data.index(b'IDAT')
    length = struct.unpack('>I', data[start - 4:start])[0]
    raw = zlib.decompress(data[start + 4:start + 4 + length])
    stride = 1 + 3 * width
    rows = [raw[row * stride + 1:(row + 1) * stride] for row in range(height)]
    return width, height, [[tuple(line[3 * column:3 * column + 3]) for column in range(width)] for line in rows]


class Suite:
    def __init__(self, directory):
        self.directory = directory
        self.passed = 0
        self.failed = 0

    def check(self, label, ok, detail=''):
        if ok:
            self.passed += 1
            print(f'  pass  {label}')
        else:
            self.failed += 1
            print(f'  FAIL  {label}')
            if detail:
                print('\n'.join('        ' + line for line in detail.splitlines()[-15:]))

    def draw(self, text):
        for name in ('routed.json', 'placement.png', 'units.rst'):
            path = os.path.join(self.directory, name)
            if os.path.exists(path):
                os.remove(path)
        source = os.path.join(self.directory, 'routed.json')
        with open(source, 'w') as handle:
            handle.write(text)
        command = [sys.executable, DRAW, source, os.path.join(self.directory, 'placement.png'),
                   '--scale', str(SCALE), '--table', os.path.join(self.directory, 'units.rst')]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr


def main():
    with tempfile.TemporaryDirectory() as directory:
        suite = Suite(directory)
        table = os.path.join(directory, 'units.rst')
        picture = os.path.join(directory, 'placement.png')

        # draw a complete placement
        print('placed netlist')
        status, output = suite.draw(netlist(placed()))
        suite.check('exit 0 and 1 passed', status == 0 and output.rstrip().endswith('1 passed, 0 failed'), output)
        suite.check('fusion columns and rows at the 10th and 90th percentile',
                    'core fusion: 10 tiles, columns 1 to 9, rows 2 to 18' in output, output)
        suite.check('tie goes to the unit listed first', 'SDRAM bridge A: 1 tiles, columns 30 to 30' in output
                    and 'converter port B: 1 tiles, columns 31 to 31' in output, output)
        suite.check('tie with an unnamed cell goes to the unit', 'trace capture: 1 tiles' in output, output)
        suite.check('top-level cell counted as other', 'other: 1 tiles, columns 2 to 2, rows 30 to 30' in output,
                    output)
        suite.check('empty unit has no range', re.search(r'converter port A: 0 tiles$', output, re.M) is not None,
                    output)
        written = open(table).read() if os.path.exists(table) else ''
        suite.check('table file', written == EXPECTED_TABLE, written)

        # read the picture back
        width, height, pixels = read_png(picture) if os.path.exists(picture) else (0, 0, [])
        suite.check('picture is 41 by 31 tiles', (width, height) == (41 * SCALE, 31 * SCALE), f'{width} x {height}')
        if pixels:
            def colour(x, y):
                return pixels[y * SCALE][x * SCALE]
            suite.check('picture colours follow the table',
                        [colour(1, 2), colour(30, 4), colour(31, 4), colour(40, 1), colour(2, 30)]
                        == [FUSION, SDRAM_A, PORT_B, TRACE, OTHER])

        # reject a cell without a placement
        print('bad netlists')
        cells = placed()
        partial = json.loads(netlist(cells))
        del partial['modules']['sbfd_top']['cells']['u_usb.state']['attributes']['NEXTPNR_BEL']
        status, output = suite.draw(json.dumps(partial))
        suite.check('one unplaced cell fails', status == 1
                    and 'FAIL 1 cells have no placement, first u_usb.state' in output
                    and output.rstrip().endswith('0 passed, 1 failed'), output)
        suite.check('no table from a partial placement', not os.path.exists(table))

        # reject a netlist that was never placed
        status, output = suite.draw(netlist(cells, placement=False))
        suite.check('unplaced netlist fails', status == 1 and 'FAIL no cell has a placement' in output
                    and output.rstrip().endswith('0 passed, 1 failed'), output)
        suite.check('no picture or table from an unplaced netlist',
                    not os.path.exists(picture) and not os.path.exists(table))

        # reject a netlist of two modules
        status, output = suite.draw(json.dumps({'modules': {'a': {}, 'b': {}}}))
        suite.check('two modules fail', status == 1 and 'FAIL expected one module, found 2' in output, output)

        # reject a netlist that is cut short, as a stopped route leaves none
        status, output = suite.draw('{"modules": {"top": {"cells": {')
        suite.check('unreadable netlist fails', status == 1 and 'FAIL cannot read' in output
                    and 'Traceback' not in output and output.rstrip().endswith('0 passed, 1 failed'), output)

        print(f'{suite.passed} passed, {suite.failed} failed')
        return 1 if suite.failed else 0


def test_placement_table():
    assert main() == 0


if __name__ == '__main__':
    sys.exit(main())
