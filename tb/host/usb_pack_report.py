#!/usr/bin/env python3
"""Judge the packing runs of the USB bridge harness: every bridge pin has its registers in its IOLOGIC."""

import argparse
import json
import re
import sys

FINISHED = 'Info: Program finished normally.'
FMAX = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
LOCATE = re.compile(r'LOCATE COMP "(usb_[a-z_]+)(?:\[(\d+)\])?" SITE')

# registers that each pin must hold in its IOLOGIC
PIN_REGISTERS = {
    'usb_data': ('input', 'output', 'tristate'),
    'usb_be': ('output', 'tristate'),
    'usb_rxf_n': ('input',),
    'usb_txe_n': ('input',),
    'usb_rd_n': ('output',),
    'usb_wr_n': ('output',),
    'usb_oe_n': ('output',),
    'usb_siwu_n': ('output',),
}
PIN_COUNT = 42


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        if ok:
            self.passed += 1
            print(f'pass  {text}')
        else:
            self.failed += 1
            print(f'FAIL  {text}')


def read_pins(lpf_path):
    pins = []
    with open(lpf_path) as handle:
        for line in handle:
            match = LOCATE.search(line)
            if match and match.group(1) != 'usb_clk':
                name, index = match.group(1), match.group(2)
                if name not in PIN_REGISTERS:
                    raise ValueError(f'{lpf_path}: no rule for pin {name}')
                pins.append((name, int(index) if index is not None else None))
    return pins


def pin_label(name, index):
    return name if index is None else f'{name}[{index}]'


def placed_bel(cell):
    # a routed netlist names the site in NEXTPNR_BEL, a packed one only in BEL
    attributes = cell['attributes']
    return attributes.get('NEXTPNR_BEL') or attributes.get('BEL') or ''


def check_synthesis(path, tally):
    """Every register bound for a pin must agree on clock, reset, enable, GSR and reset mode, because
    the packer keeps one value of each per IOLOGIC and would drop the others without a message."""
    with open(path) as handle:
        design = json.load(handle)
    top = next(module for module in design['modules'].values()
               if module.get('attributes', {}).get('top'))
    registers = {name: cell for name, cell in top['cells'].items()
                 if cell['type'] == 'TRELLIS_FF' and int(str(cell['attributes'].get('syn_useioff', '0')), 2)}
    tally.judge(len(registers) > 0, f'{path}: {len(registers)} pin registers in the netlist')
    if not registers:
        return
    clocks = {tuple(cell['connections']['CLK']) for cell in registers.values()}
    resets = {tuple(cell['connections'].get('LSR', [])) for cell in registers.values()}
    tally.judge(len(clocks) == 1, f'{path}: pin registers share one clock ({len(clocks)} found)')
    tally.judge(len(resets) == 1 and resets != {()} and resets != {('0',)},
                f'{path}: pin registers share one reset net ({len(resets)} found)')
    for name, cell in sorted(registers.items()):
        params = cell['parameters']
        problems = []
        if params.get('GSR') != 'ENABLED':
            problems.append(f"GSR {params.get('GSR')}")
        if params.get('SRMODE') != 'LSR_OVER_CE':
            problems.append(f"SRMODE {params.get('SRMODE')}")
        if params.get('CEMUX') != '1' and cell['connections'].get('CE', ['1']) != ['1']:
            problems.append('clock enable in use')
        if problems:
            tally.judge(False, f'{path}: {name}: ' + ', '.join(problems))
    print(f'      {path}: GSR, reset mode and enable checked on {len(registers)} pin registers')


def check_run(log_path, routed_path, pins, tally):
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        tally.judge(False, f'{log_path}: {error}')
        return
    tally.judge(FINISHED in log and 'ERROR' not in log, f'{log_path}: nextpnr finished without errors')
    clocks = {}
    for name, achieved, result, target in FMAX.findall(log):
        clocks[name] = (float(achieved), result, float(target))
    tally.judge(bool(clocks), f'{log_path}: timing report present')
    for name, (achieved, result, target) in sorted(clocks.items()):
        tally.judge(result == 'PASS', f'{log_path}: {name} {achieved:.2f} MHz against {target:.2f} MHz')

    try:
        with open(routed_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        tally.judge(False, f'{routed_path}: {error}')
        return
    top = design['modules']['top']
    cells_by_bel = {}
    pad_by_bit = {}
    for name, cell in top['cells'].items():
        bel = placed_bel(cell)
        if bel:
            cells_by_bel[bel] = (name, cell)
        if cell['type'] == 'TRELLIS_IO':
            for bit in cell['connections'].get('B', []):
                pad_by_bit[bit] = (name, cell)

    clock_nets = set()
    reset_nets = set()
    for name, index in pins:
        label = pin_label(name, index)
        port = top['ports'].get(name)
        if port is None:
            tally.judge(False, f'{routed_path}: {label}: no such port')
            continue
        bit = port['bits'][index or 0]
        pad = pad_by_bit.get(bit)
        if pad is None:
            tally.judge(False, f'{routed_path}: {label}: no pad cell')
            continue
        pad_name, pad_cell = pad
        pad_bel = placed_bel(pad_cell)
        logic_bel = pad_bel.replace('/PIO', '/IOLOGIC')
        found = cells_by_bel.get(logic_bel)
        if found is None or found[1]['type'] not in ('IOLOGIC', 'SIOLOGIC'):
            tally.judge(False, f'{routed_path}: {label}: no IOLOGIC at {logic_bel or "an unplaced pad"}')
            continue
        logic_name, logic = found
        params = logic['parameters']
        links = logic['connections']
        pad_params = pad_cell['parameters']
        problems = []
        for register in PIN_REGISTERS[name]:
            if register == 'input':
                ok = params.get('FF.INREGMODE') == 'FF' and links.get('INFF')
            elif register == 'output':
                ok = (params.get('OUTREG.OUTREGMODE') == 'FF' and links.get('TXDATA0')
                      and pad_params.get('DATAMUX_OREG') == 'IOLDO')
            else:
                ok = (params.get('TSREG.OUTREGMODE') == 'FF' and links.get('TSDATA0')
                      and pad_params.get('TRIMUX_TSREG') == 'IOLTO')
            if not ok:
                problems.append(f'no {register} register')
        if params.get('GSR') != 'ENABLED':
            problems.append(f"GSR {params.get('GSR')}")
        clock_nets.add(tuple(links.get('CLK', [])))
        reset_nets.add(tuple(links.get('LSR', [])))
        if problems:
            tally.judge(False, f'{routed_path}: {label}: {", ".join(problems)} in {logic_bel}')
        else:
            registers = ', '.join(PIN_REGISTERS[name])
            tally.judge(True, f'{routed_path}: {label}: {registers} in {logic_bel}')
    tally.judge(len(clock_nets) == 1 and clock_nets != {()},
                f'{routed_path}: every bridge IOLOGIC on one clock ({len(clock_nets)} found)')
    tally.judge(len(reset_nets) == 1 and reset_nets != {()},
                f'{routed_path}: every bridge IOLOGIC on one reset net ({len(reset_nets)} found)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lpf', required=True)
    parser.add_argument('--synth', required=True, help='synthesized netlist of the harness')
    parser.add_argument('--run', nargs=2, action='append', default=[], metavar=('LOG', 'ROUTED'),
                        help='nextpnr log and routed netlist of one seed')
    args = parser.parse_args()
    tally = Tally()

    pins = read_pins(args.lpf)
    tally.judge(len(pins) == PIN_COUNT, f'{args.lpf}: {len(pins)} bridge pins, {PIN_COUNT} expected')
    try:
        check_synthesis(args.synth, tally)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        tally.judge(False, f'{args.synth}: {error!r}')
    tally.judge(bool(args.run), 'at least one placed and routed run')
    for log_path, routed_path in args.run:
        check_run(log_path, routed_path, pins, tally)

    print(f'{tally.passed} passed, {tally.failed} failed')
    return 1 if tally.failed or not tally.passed else 0


if __name__ == '__main__':
    sys.exit(main())
