#!/usr/bin/env python3
"""Logic depth of a synthesized ECP5 netlist, counted in LUT levels from the nearest register."""

import argparse
import json
import sys

# long carry chains are followed by recursion
sys.setrecursionlimit(100000)

# outputs that start a path, and the inputs that end one
SOURCE_PORTS = {'TRELLIS_FF': ('Q',), 'TRELLIS_IO': ('O',)}

# Take every output of the block RAMs, multipliers, I/O gearing and clock cells as a path start. This
# understates a multiplier or RAM used without its registers, which the bridge port has none of.
HARD_CELLS = {'DP16KD', 'PDPW16KD', 'MULT18X18D', 'ALU54B', 'DELAYF', 'IDDRX1F', 'IDDRX2F', 'ODDRX1F',
              'ODDRX2F', 'CLKDIVF', 'ECLKSYNCB', 'ECLKBRIDGECS', 'EHXPLLL', 'DCCA'}
END_PORTS = {
    'TRELLIS_FF': ('DI', 'M', 'CE', 'LSR'),
    'TRELLIS_IO': ('I', 'T'),
    'TRELLIS_DPR16X4': ('DI', 'WAD', 'WRE'),
}
LUT_INPUTS = ('A', 'B', 'C', 'D')
CARRY_INPUTS = ('A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1')


def load_top(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design['modules'].values() if module.get('attributes', {}).get('top')]
    if len(tops) != 1:
        raise ValueError(f'{path}: expected one top module, found {len(tops)}')
    return tops[0]


class Depth:
    def __init__(self, top):
        self.cells = top['cells']
        self.driver = {}
        self.memo = {}
        self.via = {}

        # map every bit to the cell output that drives it
        for name, cell in self.cells.items():
            for port, direction in cell['port_directions'].items():
                if direction == 'output':
                    for bit in cell['connections'].get(port, []):
                        self.driver[bit] = (name, port)
        for port in top['ports'].values():
            if port['direction'] == 'input':
                for bit in port['bits']:
                    self.driver[bit] = None

        # name each bit after a net for the path listing
        self.bit_name = {}
        for net, data in top['netnames'].items():
            for index, bit in enumerate(data['bits']):
                label = net if len(data['bits']) == 1 else f'{net}[{index}]'
                if bit not in self.bit_name or len(label) < len(self.bit_name[bit]):
                    self.bit_name[bit] = label

    def inputs_of(self, cell, ports):
        bits = []
        for port in ports:
            bits.extend(bit for bit in cell['connections'].get(port, []) if not isinstance(bit, str))
        return bits

    def of_bit(self, bit, stack=()):
        if isinstance(bit, str) or bit not in self.driver or self.driver[bit] is None:
            return 0
        if bit in self.memo:
            return self.memo[bit]
        if bit in stack:
            raise ValueError(f'combinational loop through {self.bit_name.get(bit, bit)}')
        name, port = self.driver[bit]
        cell = self.cells[name]
        kind = cell['type']
        stack = stack + (bit,)

        # count one level per LUT, per carry-chain entry and per distributed-RAM read
        if kind in HARD_CELLS or (kind in SOURCE_PORTS and port in SOURCE_PORTS[kind]):
            depth, worst = 0, None
        elif kind == 'LUT4':
            depth, worst = self.worst(self.inputs_of(cell, LUT_INPUTS), stack, 1)
        elif kind == 'CCU2C':
            depth, worst = self.worst(self.inputs_of(cell, CARRY_INPUTS), stack, 1)
            carry = self.inputs_of(cell, ('CIN',))
            if carry:
                carry_depth, carry_bit = self.worst(carry, stack, 0)
                if carry_depth > depth:
                    depth, worst = carry_depth, carry_bit
        elif kind == 'TRELLIS_DPR16X4':
            depth, worst = self.worst(self.inputs_of(cell, ('RAD',)), stack, 1)
        else:
            raise ValueError(f'no depth rule for cell {name} of type {kind}, output {port}')
        self.memo[bit] = depth
        self.via[bit] = worst
        return depth

    def worst(self, bits, stack, step):
        best, best_bit = 0, None
        for bit in bits:
            depth = self.of_bit(bit, stack)
            if best_bit is None or depth > best:
                best, best_bit = depth, bit
        return best + step, best_bit

    def path(self, bit):
        names = []
        while bit is not None and not isinstance(bit, str):
            names.append(self.bit_name.get(bit, str(bit)))
            bit = self.via.get(bit)
        return list(reversed(names))


def endpoints(top):
    for name, cell in top['cells'].items():
        for port in END_PORTS.get(cell['type'], ()):
            for bit in cell['connections'].get(port, []):
                yield f'{name}.{port}', bit
    for port_name, port in top['ports'].items():
        if port['direction'] == 'output':
            for index, bit in enumerate(port['bits']):
                yield f'output {port_name}[{index}]', bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='JSON netlist written by synth_ecp5')
    parser.add_argument('--limit', type=int, required=True, help='deepest allowed path in LUT levels')
    parser.add_argument('--show', type=int, default=8, help='number of deepest endpoints to list')
    parser.add_argument('--prefix', default='', help='judge only endpoints of cells named with this prefix')
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        top = load_top(arguments.netlist)
        depth = Depth(top)
        results = [(depth.of_bit(bit), endpoint, bit) for endpoint, bit in endpoints(top)
                   if endpoint.startswith(arguments.prefix)]
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL  {arguments.netlist}: {error}')
        print('0 passed, 1 failed')
        return 1

    # list the deepest endpoints with their worst path
    results.sort(key=lambda entry: -entry[0])
    print(f'{len(results)} endpoints in {arguments.netlist}')
    for level, endpoint, bit in results[:arguments.show]:
        print(f'  {level} levels at {endpoint}: {" -> ".join(depth.path(bit))}')

    # judge the whole netlist against the limit
    if not results:
        print(f'FAIL  {arguments.netlist}: no endpoints found')
        failed += 1
    else:
        deepest = results[0][0]
        over = sum(1 for level, _, _ in results if level > arguments.limit)
        if over:
            print(f'FAIL  deepest path {deepest} LUT levels, {over} endpoints over the limit of {arguments.limit}')
            failed += 1
        else:
            print(f'pass  deepest path {deepest} LUT levels, limit {arguments.limit}')
            passed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
