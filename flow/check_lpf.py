#!/usr/bin/env python3
# LPF check against the pin, bank and clock plans

import argparse
import csv
import json
import re
import sys

STATEMENTS = [
    ('BANK', re.compile(r'BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s+V')),
    ('FREQUENCY', re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHz')),
    ('LOCATE', re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"')),
    ('IOBUF', re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)')),
]
PLAN_ATTRIBUTES = [('io_type', 'IO_TYPE'), ('drive', 'DRIVE'), ('slew', 'SLEWRATE'), ('pull', 'PULLMODE'),
                   ('diff_term', 'DIFFRESISTOR')]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f'FAIL {message}')
        return condition


def parse_lpf(path, checker):
    """Split the LPF into statements and parse each one, failing on anything else."""
    statements = []
    pending = ''
    pending_line = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].split('//', 1)[0].strip()
            if not line:
                continue
            if not pending:
                pending_line = number
            pending = f'{pending} {line}'.strip()
            while ';' in pending:
                text, pending = pending.split(';', 1)
                text = text.strip()
                pending = pending.strip()
                for verb, pattern in STATEMENTS:
                    match = pattern.fullmatch(text)
                    if match:
                        statements.append((verb, match.groups(), pending_line))
                        break
                else:
                    checker.check(False, f'{path}:{pending_line}: cannot parse {text!r}')
                pending_line = number
    checker.check(pending == '', f'{path}: statement without a closing semicolon: {pending!r}')
    return statements


def netlist_ports(path, top):
    """List every bit of every top-level port, named as the LPF names it."""
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist.get('modules', {}):
        raise SystemExit(f'error: module {top} not in {path}')
    names = {}
    for port, data in netlist['modules'][top]['ports'].items():
        width = len(data['bits'])
        offset = data.get('offset', 0)
        upto = data.get('upto', 0)
        if width == 1 and offset == 0:
            names[port] = data['direction']
            continue
        for index in range(width):
            bit = offset + (width - 1 - index if upto else index)
            names[f'{port}[{bit}]'] = data['direction']
    return names


def read_csv(path):
    with open(path, newline='') as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description='Compare the LPF with the pin, bank and clock plans.')
    parser.add_argument('--lpf', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--banks', required=True)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--netlist', required=True, help='Yosys JSON netlist with the top-level ports')
    parser.add_argument('--top', default='sbfd_top')
    args = parser.parse_args()
    checker = Checker()

    print(f'reading {args.lpf}')
    statements = parse_lpf(args.lpf, checker)
    plan = {row['signal']: row for row in read_csv(args.plan)}
    banks = {row['bank']: row for row in read_csv(args.banks)}
    clocks = read_csv(args.clocks)
    ports = netlist_ports(args.netlist, args.top)
    print(f'{len(statements)} statements, {len(plan)} planned pins, {len(ports)} port bits in {args.top}')

    # gather the statements by kind and name
    located = {}
    buffers = {}
    frequencies = {}
    supplies = {}
    for verb, fields, line in statements:
        if verb == 'LOCATE':
            name, ball = fields
            checker.check(name not in located, f'line {line}: second LOCATE for {name}')
            located[name] = ball
        elif verb == 'IOBUF':
            name, text = fields
            pairs = [item.split('=', 1) for item in text.split()]
            keys = [key for key, _ in pairs]
            checker.check(len(keys) == len(set(keys)), f'line {line}: repeated attribute for {name}')
            checker.check(name not in buffers, f'line {line}: second IOBUF for {name}')
            buffers[name] = dict(pairs)
        elif verb == 'FREQUENCY':
            name, value = fields
            checker.check(name not in frequencies, f'line {line}: second FREQUENCY for {name}')
            frequencies[name] = float(value)
        elif verb == 'BANK':
            bank, vccio = fields
            checker.check(bank not in supplies, f'line {line}: second BANK line for bank {bank}')
            supplies[bank] = vccio

    # compare pins with the pin plan
    print('checking LOCATE lines')
    for name, row in plan.items():
        if checker.check(name in located, f'{name}: no LOCATE'):
            checker.check(located[name] == row['ball'], f'{name}: LOCATE at {located[name]}, plan says {row["ball"]}')
    for name in located:
        checker.check(name in plan, f'{name}: LOCATE for a pin that the plan does not have')

    print('checking IOBUF lines')
    for name, row in plan.items():
        expected = {key: row[column] for column, key in PLAN_ATTRIBUTES if row[column]}
        if checker.check(name in buffers, f'{name}: no IOBUF'):
            checker.check(buffers[name] == expected, f'{name}: IOBUF {buffers[name]}, plan says {expected}')
    for name in buffers:
        checker.check(name in plan, f'{name}: IOBUF for a pin that the plan does not have')

    print('checking BANK lines')
    for bank, row in banks.items():
        if checker.check(bank in supplies, f'bank {bank}: no BANK line'):
            checker.check(float(supplies[bank]) == float(row['vccio']),
                          f'bank {bank}: VCCIO {supplies[bank]} V, plan says {row["vccio"]} V')
    for bank in supplies:
        checker.check(bank in banks, f'bank {bank}: BANK line for a bank that the plan does not have')

    print('checking FREQUENCY lines')
    port_clocks = {row['net']: float(row['frequency_mhz']) for row in clocks if row['constraint'] == 'port'}
    for name, frequency in port_clocks.items():
        if checker.check(name in frequencies, f'{name}: no FREQUENCY'):
            checker.check(abs(frequencies[name] - frequency) <= 1e-6 * frequency,
                          f'{name}: FREQUENCY {frequencies[name]} MHz, clock plan says {frequency} MHz')
        checker.check(name in plan, f'{name}: clock input without a pin in the plan')
    for name in frequencies:
        checker.check(name in port_clocks, f'{name}: FREQUENCY for a port that the clock plan does not list')

    # compare the top-level ports with the plan
    print(f'checking the ports of {args.top}')
    directions = {'input': 'in', 'output': 'out', 'inout': 'inout'}
    for name, direction in ports.items():
        if checker.check(name in plan, f'{name}: top-level port without a pin'):
            checker.check(plan[name]['direction'] == directions.get(direction),
                          f'{name}: port is {direction}, plan says {plan[name]["direction"]}')
            checker.check(name in buffers and 'IO_TYPE' in buffers[name], f'{name}: no IO standard')
    for name in plan:
        checker.check(name in ports, f'{name}: planned pin is no port of {args.top}')

    print(f'{checker.passed} passed, {checker.failed} failed')
    return 1 if checker.failed else 0


if __name__ == '__main__':
    sys.exit(main())
