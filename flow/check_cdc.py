#!/usr/bin/env python3
# Routed delay check of the clock-domain crossings

import argparse
import ast
import collections
import csv
import json
import os
import re
import sys

SYNC_NET = re.compile(r'_sync_meta(\[\d+\])?$')
GRAY = re.compile(r'gray')
TOGGLE_SAMPLE = re.compile(r'(^|\.)((ref|sys|tx_b)_parity_sync_meta)$')
TOGGLE_SAMPLES = ('ref_parity_sync_meta', 'sys_parity_sync_meta', 'tx_b_parity_sync_meta')
TOGGLE = re.compile(r'(^|\.)fast_parity$')
BEL = re.compile(r'X(\d+)/Y(\d+)/')

# Route bounds of the clock unit, derived in the clocks specification (Routed crossings)
TOGGLE_SAMPLE_BOUND_NS = 1.0
TOGGLE_SAMPLE_FLOOR_NS = 0.36
PLACEMENT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'place_parity.py')
CLOCK_TO_OUTPUT_NS = 0.46
FALLING_EDGE_OFFSET_NS = 1.0
EVENT = re.compile(r'(posedge|negedge) (\S+)')
DATA_PINS = ('DI', 'M')
CONSTANT_DRIVERS = ('VCC', 'GND')
UNCLOCKED_DRIVERS = ('EHXPLLL', 'TRELLIS_IO')
REPORT_FIELDS = ('net', 'driver', 'port', 'event', 'endpoints')
ENDPOINT_FIELDS = ('cell', 'port', 'event', 'delay')

# Cell delays of the device, speed grade 7, from the Trellis timing database that nextpnr is built from
CELL_TIMING = os.path.join(os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database'),
                           'ECP5', 'timing', 'speed_7', 'cells.json')
FLOP_NAME = re.compile(r'_TRELLIS_FF_(Q|DI)(_\d+)?$')
CLOCK_BUFFERS = {'DCCA': ('CLKI', 'CLKO'), 'TRELLIS_ECLKBUF': ('ECLKI', 'ECLKO'), 'ECLKSYNCB': ('ECLKI', 'ECLKO')}
SLICE_FLOP_PINS = ('DI', 'M', 'CE', 'LSR')
RAM_WRITE_PINS = ('WD', 'WAD0', 'WAD1', 'WAD2', 'WAD3', 'WRE')
LUT_PINS = ('A', 'B', 'C', 'D')
BLOCK_RAM_READ_PINS = re.compile(r'^(ADB\d+|CEB|OCEB|RSTB|CSB\d)$')
MULT_CLOCKS = ('CLK0', 'CLK1', 'CLK2', 'CLK3')
IO_FLOP_INPUTS = re.compile(r'^(TXDATA\d|TSDATA\d|CE|LSR)$')
IO_FLOP_OUTPUTS = re.compile(r'^(RXDATA\d|INFF)$')

# Held data that a synchronized flag enables, as derived in the crossings specification (Held data). Each rule
# gives the source that marks the crossing, the destination that alone may sample it, the synchronized flag
# that must feed the destination's data or enable pins, and the bound in source and destination periods.
HELD_DATA = (
    ('handshake data', ('register',), r'^(?P<inst>.+)\.hold_data(\[\d+\])?$', None, r'^{inst}\.req_sync$', 0, 2),
    ('FIFO storage, distributed RAM', ('ram',), r'^(?P<inst>.+)\.g_inferred\.storage\b',
     r'^{inst}\.g_inferred\.rd_head(\[\d+\])?$', None, 0, 3),
    ('retiming entries', ('ram', 'register'), r'^(?P<inst>.+)\.g_retime\.entry\b', r'^{inst}\.word_sample(\[\d+\])?$',
     r'^{inst}\.g_retime\.write_select_sync$', 0, 2),
    ('trace count', ('register',), r'^(?P<inst>.+)\.(stored|write_address)(\[\d+\])?$',
     r'^{inst}\.(usb_count|oldest_held)(\[\d+\])?$', r'^{inst}\.(u_stopped_sync\.level_sync|stopped_seen)$', 1, 2),
    ('gearing reset', ('register',), r'^(?P<inst>.+)\.divider_reset$', r'\$IOL$', None, 16, 0),
    ('FIFO storage, block RAM', ('array',), r'^(?P<inst>.+)\.(g_inferred\.storage|g_block_ram\.u_ram)\b', None, None,
     0, 3),
    ('trace buffer', ('array',), r'^(?P<inst>.+)\.g_bank\[\d+\]\.storage\b', None, None, 1, 2),
)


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


def load_json(path, checker, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        checker.check(False, f'cannot read the {what} {path}: {error}')
        return None


def clock_of(event):
    """Return the clock net of a timing event, None for an unclocked start, or raise on anything else."""
    return edge_of(event)[1]


def edge_of(event):
    """Return the edge and the clock net of a timing event, (None, None) for an unclocked start."""
    if event == '<async>':
        return None, None
    match = EVENT.fullmatch(event or '')
    if not match:
        raise ValueError(f'unparsed event {event!r}')
    return match.group(1), match.group(2)


def read_report(report, checker):
    """Collect the clock periods and every timed sink, keyed by sink cell and pin."""
    fmax = report.get('fmax') if isinstance(report, dict) else None
    timings = report.get('detailed_net_timings') if isinstance(report, dict) else None
    checker.check(isinstance(fmax, dict) and fmax, 'report has no fmax section')
    checker.check(isinstance(timings, list) and timings,
                  'report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)')
    periods = {}
    sinks = collections.defaultdict(list)
    if not isinstance(fmax, dict) or not isinstance(timings, list):
        return periods, sinks
    for clock, figures in fmax.items():
        constraint = figures.get('constraint') if isinstance(figures, dict) else None
        if checker.check(isinstance(constraint, (int, float)) and constraint > 0,
                         f'clock {clock} has no usable constraint'):
            periods[clock] = 1000.0 / constraint
    unparsed = 0
    for record in timings:
        try:
            if not all(field in record for field in REPORT_FIELDS):
                raise ValueError('missing field')
            launch = clock_of(record['event'])
            for endpoint in record['endpoints']:
                if not all(field in endpoint for field in ENDPOINT_FIELDS):
                    raise ValueError('missing endpoint field')
                delay = endpoint['delay']
                if not (isinstance(delay, list) and len(delay) == 2 and
                        all(isinstance(value, (int, float)) for value in delay)):
                    raise ValueError(f'unparsed delay {delay!r}')
                edge, capture = edge_of(endpoint['event'])
                sinks[(endpoint['cell'], endpoint['port'])].append(
                    (record['net'], record['driver'], launch, capture, edge, max(delay)))
        except (ValueError, TypeError, AttributeError) as error:
            unparsed += 1
            if unparsed <= 5:
                print(f'  unparsed timing entry {str(record)[:160]}: {error}')
    checker.check(unparsed == 0, f'{unparsed} timing entries could not be parsed')
    return periods, sinks


def find_synchronizers(netlist, checker):
    """Find every first-stage synchronizer flop and the driver of its data pin."""
    modules = netlist.get('modules', {}) if isinstance(netlist, dict) else {}
    if not checker.check(len(modules) == 1, f'netlist should hold one module, holds {len(modules)}'):
        return []
    module = next(iter(modules.values()))
    cells = module.get('cells', {})
    names = collections.defaultdict(list)
    for name, net in module.get('netnames', {}).items():
        for bit in net.get('bits', []):
            names[bit].append(name)
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell.get('connections', {}).items():
            if cell.get('port_directions', {}).get(pin) == 'output':
                for bit in bits:
                    drivers[bit] = (name, pin, cell)

    synchronizers = []
    for name, cell in cells.items():
        if cell.get('type') != 'TRELLIS_FF':
            continue
        output = cell.get('connections', {}).get('Q', [])
        sync_names = [net for bit in output for net in names[bit] if SYNC_NET.search(net)]
        if not sync_names:
            continue
        inputs = []
        for pin in DATA_PINS:
            for bit in cell['connections'].get(pin, []):
                if isinstance(bit, str):
                    inputs.append((pin, 'constant', None))
                    continue
                driver = drivers.get(bit)
                if driver is None:
                    inputs.append((pin, 'undriven', None))
                    continue
                driver_cell = driver[2]
                kind = driver_cell.get('type')
                if kind == 'TRELLIS_COMB' and is_constant_lut(driver_cell):
                    kind = 'constant'
                elif kind in CONSTANT_DRIVERS:
                    kind = 'constant'
                inputs.append((pin, kind, driver[0]))
        clock_bits = cell['connections'].get('CLK', [])
        clock = sorted(names[clock_bits[0]])[0] if clock_bits and names[clock_bits[0]] else None
        synchronizers.append((name, sorted(sync_names)[0], clock, inputs))
    return synchronizers


def parity_window(checker):
    """The block of tiles that the placement script gives the toggle and its samples."""
    try:
        with open(PLACEMENT_SCRIPT) as handle:
            tree = ast.parse(handle.read())
        for node in tree.body:
            if isinstance(node, ast.Assign) and any(getattr(target, 'id', '') == 'WINDOW' for target in node.targets):
                window = ast.literal_eval(node.value)[1:]
                if len(window) == 4 and all(isinstance(value, int) for value in window):
                    return window
    except (OSError, SyntaxError, ValueError) as error:
        checker.check(False, f'cannot read the parity window from {PLACEMENT_SCRIPT}: {error}')
        return None
    checker.check(False, f'{PLACEMENT_SCRIPT} gives no parity window')
    return None


def parity_window_flops(netlist):
    """Name and tile of the pll_clkos toggle and of its three samples, from the placed netlist."""
    module = next(iter(netlist.get('modules', {}).values()), {}) if isinstance(netlist, dict) else {}
    names = collections.defaultdict(list)
    for name, net in module.get('netnames', {}).items():
        for bit in net.get('bits', []):
            names[bit].append(name)
    flops = []
    for name, cell in module.get('cells', {}).items():
        if cell.get('type') != 'TRELLIS_FF':
            continue
        output = [net for bit in cell.get('connections', {}).get('Q', []) for net in names[bit]]
        label = next((net for net in output if TOGGLE.search(net) or TOGGLE_SAMPLE.search(net)), None)
        if label is None:
            continue
        match = BEL.match(str(cell.get('attributes', {}).get('NEXTPNR_BEL', '')))
        flops.append((label, (int(match.group(1)), int(match.group(2))) if match else None))
    return flops


def is_constant_lut(cell):
    """A LUT whose table is all ones or all zeros and that has no input connected."""
    table = str(cell.get('parameters', {}).get('INITVAL', '')).strip()
    used = [pin for pin, bits in cell.get('connections', {}).items()
            if cell.get('port_directions', {}).get(pin) == 'input' and bits and pin in ('A', 'B', 'C', 'D')]
    return not used and table != '' and len(set(table)) == 1


def read_delays(path, checker):
    """Routed delays of the synchronizer inputs, read back from the routed design."""
    delays = {}
    try:
        with open(path, newline='') as handle:
            for row in csv.DictReader(handle):
                try:
                    delays[(row['cell'], row['pin'])] = float(row['route_ns'])
                except (KeyError, TypeError, ValueError):
                    checker.check(False, f'{path}: unparsed row {row}')
    except OSError as error:
        checker.check(False, f'cannot read the delay list {path}: {error}')
    checker.check(delays, f'{path} lists no delay')
    return delays


class CellDelays:
    """Worst-corner cell delays of the slice, RAM and I/O cells, read from the device timing database."""

    def __init__(self, path, checker):
        self.ok = False
        data = load_json(path, checker, 'cell timing database')
        if not isinstance(data, dict):
            return
        self.data = data
        self.checker = checker
        self.clock_to_output = {
            'register': self.path('SLOGICB', lambda source, sink: source == 'CLK'),
            'ram': self.path('SDPRAME', lambda source, sink: source == 'WCK'),
            'block ram': self.path('DP16KD:', lambda source, sink: source.startswith('CLK')),
            'io register': self.path('IOLOGIC:', lambda source, sink: source == 'CLK'),
            'multiplier': self.path('MULT18X18D:', lambda source, sink: source.startswith('CLK')),
        }
        self.logic = {
            ('LOGIC', 'F'): self.path('SLOGICB', lambda source, sink: source != 'CLK' and sink == 'F'),
            ('LOGIC', 'OFX'): self.path('SLOGICB', lambda source, sink: source != 'CLK' and sink == 'OFX'),
            ('CCU2', 'F'): self.path('SCCU2C', lambda source, sink: source != 'CLK' and sink == 'F'),
            ('CCU2', 'FCO'): self.path('SCCU2C', lambda source, sink: sink == 'FCO'),
            ('DPRAM', 'F'): self.path('SDPRAME', lambda source, sink: source == 'RAD' and sink == 'F'),
            ('RAMW', None): self.path('SRAMWB', lambda source, sink: True),
            ('MULT', None): self.path('MULT18X18D:REGS=NONE', lambda source, sink: True),
        }
        setups = [max(entry.get('setup', [0]) + entry.get('hold', [0]))
                  for entry in data.get('SLOGICB', []) if entry.get('type') == 'SetupHold']
        self.setup = max(setups) / 1000.0 if setups else None
        checker.check(self.setup is not None, f'{path} gives no setup time of a slice register')
        self.ok = self.setup is not None and all(value is not None for value in
                                                 (*self.clock_to_output.values(), *self.logic.values()))

    def path(self, cell_type, accept):
        """Slowest pin-to-pin path of a cell type whose pin classes (pin names less digits) pass accept."""
        delays = []
        for name, entries in self.data.items():
            if name != cell_type and not (cell_type.endswith(':') and name.startswith(cell_type)):
                continue
            for entry in entries:
                if entry.get('type') != 'IOPath':
                    continue
                if accept(entry['from_pin'].rstrip('0123456789'), entry['to_pin'].rstrip('0123456789')):
                    delays.append(max(entry['rising'] + entry['falling']))
        self.checker.check(delays, f'cell timing database has no path of {cell_type.rstrip(":")}')
        return max(delays) / 1000.0 if delays else None


class Design:
    """Cells, pins and clocks of the routed netlist, for a walk from every register input back to its sources."""

    def __init__(self, netlist):
        module = next(iter(netlist.get('modules', {}).values()), {}) if isinstance(netlist, dict) else {}
        self.cells = module.get('cells', {})
        self.names = collections.defaultdict(list)
        for name, net in module.get('netnames', {}).items():
            for bit in net.get('bits', []):
                self.names[bit].append(name)
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell.get('connections', {}).items():
                if cell.get('port_directions', {}).get(pin) == 'output':
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        self.clock_sets = {}
        self.arrivals = {}

    def bit(self, cell, pin):
        bits = self.cells[cell].get('connections', {}).get(pin, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def net_name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (name.startswith('$'), len(name)))
        return names[0] if names else str(bit)

    def canonical_clock(self, bit):
        """The clock net behind any global or edge clock buffers, so that a clock and its buffered copy match."""
        seen = set()
        while bit in self.drivers and bit not in seen:
            seen.add(bit)
            cell, pin = self.drivers[bit]
            kind = self.cells[cell].get('type')
            if kind not in CLOCK_BUFFERS or pin != CLOCK_BUFFERS[kind][1]:
                break
            source = self.bit(cell, CLOCK_BUFFERS[kind][0])
            if source is None:
                break
            bit = source
        return bit

    def labels(self, cell, pin=None):
        """Names by which a rule can recognize a cell: its register name and the names of its output net."""
        labels = [cell, FLOP_NAME.sub('', cell)]
        if pin is not None:
            bit = self.bit(cell, pin)
            labels += self.names.get(bit, [])
        return labels

    def clock_port(self, cell_name, pin):
        """The clock port that times a pin, or None for a combinational or unclocked pin."""
        cell = self.cells[cell_name]
        kind = cell.get('type')
        connected = lambda port: self.bit(cell_name, port) is not None
        output = cell.get('port_directions', {}).get(pin) == 'output'
        if kind == 'TRELLIS_FF':
            return 'CLK' if pin == 'Q' or pin in SLICE_FLOP_PINS else None
        if kind == 'TRELLIS_COMB':
            if cell.get('parameters', {}).get('MODE') == 'DPRAM' and (pin in RAM_WRITE_PINS or pin == 'F'):
                return 'WCK'
            return None
        if kind == 'DP16KD':
            if pin.startswith('CLK'):
                return None
            if self.pseudo_dual_port(cell):
                return 'CLKB' if output or BLOCK_RAM_READ_PINS.match(pin) else 'CLKA'
            side = pin.rstrip('0123456789')[-1:]
            return {'A': 'CLKA', 'B': 'CLKB'}.get(side)
        if kind == 'MULT18X18D':
            clocks = [port for port in MULT_CLOCKS if connected(port)]
            return clocks[0] if clocks and not pin.startswith('CLK') else None
        if kind in ('IOLOGIC', 'SIOLOGIC'):
            clock = 'CLK' if connected('CLK') else 'ECLK' if connected('ECLK') else None
            if clock and (IO_FLOP_INPUTS.match(pin) or IO_FLOP_OUTPUTS.match(pin)):
                return clock
            return None
        return None

    @staticmethod
    def pseudo_dual_port(cell):
        width = str(cell.get('parameters', {}).get('DATA_WIDTH_A', '0'))
        try:
            return int(width, 2 if set(width) <= {'0', '1'} and len(width) > 8 else 10) == 36
        except ValueError:
            return False

    def clock_of(self, cell, pin):
        port = self.clock_port(cell, pin)
        if port is None:
            return None
        bit = self.bit(cell, port)
        return None if bit is None else self.canonical_clock(bit)

    def clock_name(self, clock):
        return self.net_name(clock) if clock is not None else None

    def comb_inputs(self, cell_name, pin, delays):
        """Inputs of a combinational arc into an output pin, each with the cell delay, or None."""
        cell = self.cells[cell_name]
        kind = cell.get('type')
        logic = delays.logic if delays is not None else collections.defaultdict(float)
        inputs = [port for port, direction in cell.get('port_directions', {}).items()
                  if direction == 'input' and self.bit(cell_name, port) is not None]
        if kind == 'TRELLIS_COMB':
            mode = cell.get('parameters', {}).get('MODE') or 'LOGIC'
            if mode == 'DPRAM':
                return [(port, logic[('DPRAM', 'F')]) for port in inputs if port in LUT_PINS] if pin == 'F' else []
            if mode == 'RAMW_BLOCK':
                return [(port, logic[('RAMW', None)]) for port in inputs]
            if mode == 'CCU2':
                delay = logic[('CCU2', 'FCO' if pin == 'FCO' else 'F')]
                return [(port, delay) for port in inputs if port in LUT_PINS or port == 'FCI']
            if pin == 'F':
                return [(port, logic[('LOGIC', 'F')]) for port in inputs if port in LUT_PINS]
            return [(port, logic[('LOGIC', 'OFX')]) for port in inputs
                    if port in LUT_PINS or port in ('M', 'FXA', 'FXB', 'F1')]
        if kind == 'TRELLIS_RAMW':
            return [(port, logic[('RAMW', None)]) for port in inputs]
        if kind == 'MULT18X18D' and self.clock_port(cell_name, pin) is None:
            return [(port, logic[('MULT', None)]) for port in inputs if not port.startswith('CLK')]
        return None

    def source_kind(self, cell_name):
        kind = self.cells[cell_name].get('type')
        return {'TRELLIS_FF': 'register', 'TRELLIS_COMB': 'ram', 'DP16KD': 'block ram', 'IOLOGIC': 'io register',
                'SIOLOGIC': 'io register', 'MULT18X18D': 'multiplier'}.get(kind)

    def clocks_behind(self, bit, delays):
        """Every clock that launches a source in the fan-in of a net."""
        if bit in self.clock_sets:
            return self.clock_sets[bit]
        self.clock_sets[bit] = frozenset()
        clocks = set()
        if bit in self.drivers:
            cell, pin = self.drivers[bit]
            clock = self.clock_of(cell, pin)
            if clock is not None:
                clocks.add(clock)
            for port, _ in self.comb_inputs(cell, pin, delays) or []:
                clocks |= self.clocks_behind(self.bit(cell, port), delays)
        self.clock_sets[bit] = frozenset(clocks)
        return self.clock_sets[bit]

    def arrival(self, bit, capture, delays, routes):
        """Worst arrival at a net's driver pin from every source whose clock is not the capture clock.

        Each value is the delay and the set of arcs without a read-back route, keyed by source cell and pin."""
        key = (bit, capture)
        if key in self.arrivals:
            return self.arrivals[key]
        self.arrivals[key] = {}
        result = {}
        if bit in self.drivers:
            cell, pin = self.drivers[bit]
            clock = self.clock_of(cell, pin)
            if clock is not None and clock != capture:
                result[(cell, pin)] = (delays.clock_to_output[self.source_kind(cell)], frozenset())
            for port, delay in self.comb_inputs(cell, pin, delays) or []:
                before = self.bit(cell, port)
                if not (self.clocks_behind(before, delays) - {capture}):
                    continue
                route = routes.get((cell, port))
                missing = frozenset() if route is not None else frozenset([(cell, port)])
                for source, (value, gaps) in self.arrival(before, capture, delays, routes).items():
                    total = value + (route or 0.0) + delay
                    previous = result.get(source)
                    if previous is None or total > previous[0]:
                        result[source] = (total, gaps | missing | (previous[1] if previous else frozenset()))
                    else:
                        result[source] = (previous[0], previous[1] | gaps | missing)
        self.arrivals[key] = result
        return result

    def reset_stage(self, cell_name):
        """A flop of a reset synchronizer: cleared asynchronously, fed by a constant or by such a first stage."""
        def constant_input(name):
            cell = self.cells[name]
            pins = [pin for pin in DATA_PINS if cell.get('connections', {}).get(pin)]
            for pin in pins:
                bit = cell['connections'][pin][0]
                if isinstance(bit, str):
                    continue
                driver = self.drivers.get(bit)
                driver_cell = self.cells[driver[0]] if driver else {}
                if driver_cell.get('type') not in CONSTANT_DRIVERS and \
                        not (driver_cell.get('type') == 'TRELLIS_COMB' and is_constant_lut(driver_cell)):
                    return False
            return cell.get('type') == 'TRELLIS_FF' and bool(pins)

        def asynchronous(name):
            cell = self.cells.get(name, {})
            return cell.get('type') == 'TRELLIS_FF' and cell.get('parameters', {}).get('SRMODE') == 'ASYNC'

        if not asynchronous(cell_name):
            return False
        if constant_input(cell_name):
            return True
        for pin in DATA_PINS:
            driver = self.drivers.get(self.bit(cell_name, pin))
            if driver and driver[1] == 'Q' and asynchronous(driver[0]) and constant_input(driver[0]) and \
                    self.clock_of(driver[0], 'Q') == self.clock_of(cell_name, 'Q'):
                return True
        return False

    def enabling_labels(self, cell_name):
        """Names of the registers on the sink's own clock in the fan-in of its data and enable pins."""
        capture = self.clock_of(cell_name, 'Q') if self.cells[cell_name].get('type') == 'TRELLIS_FF' else None
        labels = []
        pending = [self.bit(cell_name, pin) for pin in ('DI', 'M', 'CE')]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit is None or bit in seen or bit not in self.drivers:
                continue
            seen.add(bit)
            cell, pin = self.drivers[bit]
            if self.clock_of(cell, pin) == capture and self.cells[cell].get('type') == 'TRELLIS_FF':
                labels += self.labels(cell, pin)
                continue
            pending += [self.bit(cell, port) for port, _ in self.comb_inputs(cell, pin, None) or []]
        return labels

    def crossing_paths(self, delays, routes):
        """Every path from a source on one clock to a register input on another, with its routed figure."""
        paths = []
        for cell_name, cell in sorted(self.cells.items()):
            for pin, direction in sorted(cell.get('port_directions', {}).items()):
                if direction != 'input':
                    continue
                capture = self.clock_of(cell_name, pin)
                bit = self.bit(cell_name, pin)
                if capture is None or bit is None or not (self.clocks_behind(bit, delays) - {capture}):
                    continue
                route = routes.get((cell_name, pin))
                missing = frozenset() if route is not None else frozenset([(cell_name, pin)])
                for (source, source_pin), (value, gaps) in sorted(self.arrival(bit, capture, delays, routes).items()):
                    paths.append({'source': source, 'source_pin': source_pin,
                                  'launch': self.clock_of(source, source_pin), 'sink': cell_name, 'pin': pin,
                                  'capture': capture, 'kind': self.source_kind(source),
                                  'figure': value + (route or 0.0), 'missing': gaps | missing})

            # A block RAM written on one clock and read on another crosses inside the array
            if cell.get('type') == 'DP16KD' and self.bit(cell_name, 'CLKA') is not None and \
                    self.bit(cell_name, 'CLKB') is not None:
                write = self.canonical_clock(self.bit(cell_name, 'CLKA'))
                read = self.canonical_clock(self.bit(cell_name, 'CLKB'))
                if write != read:
                    paths.append({'source': cell_name, 'source_pin': 'CLKA', 'launch': write, 'sink': cell_name,
                                  'pin': 'CLKB', 'capture': read, 'kind': 'array', 'figure': None,
                                  'missing': frozenset()})
        return paths


def classify(design, path):
    """Name the kind of a crossing path and its bound in source and destination periods, or None."""
    sink_cell = design.cells[path['sink']]
    sink_labels = design.labels(path['sink'], 'Q' if sink_cell.get('type') == 'TRELLIS_FF' else None)
    if path['pin'] in DATA_PINS and any(SYNC_NET.search(label) for label in sink_labels):
        return 'synchronizer', None
    if path['pin'] == 'LSR' and design.reset_stage(path['sink']):
        return 'reset assertion', None
    source_labels = design.labels(path['source'], path['source_pin'] if path['kind'] == 'register' else None)
    for name, kinds, source_rule, sink_rule, flag_rule, source_periods, sink_periods in HELD_DATA:
        if path['kind'] not in kinds:
            continue
        for label in source_labels:
            match = re.search(source_rule, label)
            if not match:
                continue
            instance = re.escape(match.group('inst'))
            if sink_rule and not any(re.search(sink_rule.format(inst=instance), sink) for sink in sink_labels):
                continue
            if flag_rule and not any(re.search(flag_rule.format(inst=instance), flag)
                                     for flag in design.enabling_labels(path['sink'])):
                continue
            return name, (source_periods, sink_periods)
    return None


def held_data_paths(netlist, cell_delays, periods, routes, checker):
    """Find every crossing path in the netlist, fail on one of no known kind, and bound the held data."""
    if not cell_delays.ok:
        checker.check(False, 'no cell delays, so the held-data paths cannot be judged')
        return []
    design = Design(netlist)
    clock_periods = {}
    for name, period in periods.items():
        bits = next((net.get('bits', []) for net_name, net in
                     next(iter(netlist.get('modules', {}).values()), {}).get('netnames', {}).items()
                     if net_name == name), [])
        if bits:
            clock_periods[design.canonical_clock(bits[0])] = (name, period)
    print(f'  clock-to-output {cell_delays.clock_to_output["register"]:.3f} ns from a register, '
          f'{cell_delays.clock_to_output["ram"]:.3f} ns from distributed RAM, setup {cell_delays.setup:.3f} ns')
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    paths = design.crossing_paths(cell_delays, routes)
    print(f'  {len(paths)} paths between two clocks')

    rows = []
    kinds = collections.Counter()
    for path in paths:
        launch = clock_periods.get(path['launch'])
        capture = clock_periods.get(path['capture'])
        launch_name = launch[0] if launch else design.clock_name(path['launch'])
        capture_name = capture[0] if capture else design.clock_name(path['capture'])
        where = (f'{path["source"]}.{path["source_pin"]} ({launch_name}) -> '
                 f'{path["sink"]}.{path["pin"]} ({capture_name})')
        kind = classify(design, path)
        if not checker.check(kind is not None, f'crossing path of no known kind: {where}'):
            continue
        name, periods_counted = kind
        kinds[name] += 1
        if periods_counted is None:
            continue
        if not checker.check(launch is not None and capture is not None, f'{name}: no clock period for {where}'):
            continue
        if not checker.check(not path['missing'], f'{name}: no read-back route for ' +
                             ', '.join(f'{cell}.{pin}' for cell, pin in sorted(path['missing'])) + f' on {where}'):
            continue
        inverted = [cell for cell in (path['source'], path['sink'])
                    if design.cells[cell].get('parameters', {}).get('CLKMUX') == 'INV' or
                    design.cells[cell].get('parameters', {}).get('WCKMUX') == 'INV']
        if not checker.check(not inverted, f'{name}: {", ".join(inverted)} on the falling edge, which the held-data '
                             f'bounds do not cover, on {where}'):
            continue
        source_periods, sink_periods = periods_counted
        bound = source_periods * launch[1] + sink_periods * capture[1] - cell_delays.setup
        # The array's own write time is not in the timing database. It is taken as one write period, because the
        # array accepts a write on every edge of its clock.
        figure = launch[1] if path['kind'] == 'array' else path['figure']
        source = path['source']
        sink = f'{path["sink"]}.{path["pin"]}'
        rows.append((sink, source, launch_name, capture_name, figure, bound, bound - figure, name))
        checker.check(figure <= bound, f'{name}: {figure:.3f} ns from {source} to {sink} exceeds its bound '
                      f'{bound:.3f} ns')

    print('  ' + ', '.join(f'{count} {name}' for name, count in sorted(kinds.items())))
    print(f'{len(rows)} held-data paths:')
    for sink, source, launch, capture, figure, bound, margin, name in sorted(rows, key=lambda row: (row[7], row[6])):
        print(f'  {figure:7.3f} ns of {bound:7.3f} ns  {name}  {launch} -> {capture}  {source} -> {sink}')
    for name in sorted({row[7] for row in rows}):
        tightest = min((row for row in rows if row[7] == name), key=lambda row: row[6])
        print(f'  tightest {name}: {tightest[4]:.3f} ns of {tightest[5]:.3f} ns, {tightest[1]} -> {tightest[0]}')
    return rows


def main():
    parser = argparse.ArgumentParser(description='Check that every path between two clocks is a known kind of '
                                     'crossing with a bounded routed delay.')
    parser.add_argument('--netlist', required=True, help='routed netlist written by nextpnr --write')
    parser.add_argument('--report', required=True, help='nextpnr report with --detailed-timing-report')
    parser.add_argument('--delays', required=True, help='routed sink delays written by flow/sync_delays.py')
    parser.add_argument('--list', help='write every crossing with its delay and bound to this CSV file')
    parser.add_argument('--cell-timing', default=CELL_TIMING, help='cell delays of the device (Trellis cells.json)')
    parser.add_argument('--unit', action='store_true',
                        help='the netlist is one unit without the clock unit, so the divider-match toggle and '
                             'its samples are not required')
    args = parser.parse_args()
    checker = Checker()

    # read both files
    print(f'reading {args.report}')
    report = load_json(args.report, checker, 'report')
    periods, sinks = read_report(report, checker)
    print(f'  {len(periods)} clocks, {sum(len(entries) for entries in sinks.values())} timed sinks')
    print(f'reading {args.netlist}')
    netlist = load_json(args.netlist, checker, 'netlist')
    synchronizers = find_synchronizers(netlist, checker) if netlist is not None else []
    checker.check(len(synchronizers) > 0, 'no synchronizer flop (*_sync_meta) in the netlist')
    print(f'  {len(synchronizers)} synchronizer flops')
    found = [TOGGLE_SAMPLE.search(net).group(2) for _, net, _, _ in synchronizers if TOGGLE_SAMPLE.search(net)]
    window = parity_window_flops(netlist) if netlist is not None else []
    toggles = sum(1 for label, _ in window if TOGGLE.search(label))

    # A unit run has no clock unit. Its netlist must then hold no part of the toggle, and the toggle's
    # checks are left to the full image.
    if args.unit:
        print('  unit netlist: the divider-match toggle and its samples are checked in the full image only')
        checker.check(not found and toggles == 0,
                      f'unit netlist holds {len(found)} toggle samples and {toggles} toggles, so it is not a unit')
    else:
        for name in TOGGLE_SAMPLES:
            checker.check(found.count(name) == 1, f'parity toggle sample {name} found {found.count(name)} times, '
                          f'not once')
        checker.check(toggles == 1, 'parity toggle fast_parity not found once in the netlist')

    # the toggle and its samples must sit in the parity window, so that their routes stay short
    block = parity_window(checker)
    if block is not None:
        x0, y0, x1, y1 = block
        for label, tile in window:
            checker.check(tile is not None and x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1,
                          f'{label} placed at {tile}, outside the parity window X{x0}-{x1} Y{y0}-{y1}')
    print(f'reading {args.delays}')
    delays = read_delays(args.delays, checker)

    # judge every path into every synchronizer
    rows = []
    constant = 0
    for cell, net, clock, inputs in sorted(synchronizers):
        for pin, kind, driver in inputs:
            if kind == 'constant':
                constant += 1
                continue
            if not checker.check(kind in ('TRELLIS_FF', *UNCLOCKED_DRIVERS),
                                 f'{net}: data pin {pin} is driven by {kind} {driver}, not by a flop, so the '
                                 f'crossing can glitch and its routed delay is not the whole path'):
                continue
            entries = sinks.get((cell, pin), [])
            if not entries and kind in UNCLOCKED_DRIVERS and (cell, pin) in delays:
                # No clock launches a pin or the PLL lock, so the routed delay comes from the read-back list
                entries = [(driver, driver, None, clock, None, delays[(cell, pin)])]
            if not checker.check(entries, f'{net}: no routed delay for pin {pin} in the report'):
                continue
            for source_net, source, launch, capture, edge, delay in entries:
                if capture is None or capture not in periods:
                    checker.check(False, f'{net}: capture clock {capture} has no period')
                    continue
                bound = periods[capture]
                rule = 'destination period'
                if GRAY.search(net):
                    if launch is None or launch not in periods:
                        checker.check(False, f'{net}: gray pointer bit launched by {launch}, which has no period')
                        continue
                    bound = min(bound, periods[launch])
                    rule = 'shorter period'
                # A falling-edge first stage samples half a period from a source that moves with the rising
                # edge. The source's clock-to-output and the offset of the two clocks come off that half.
                if edge == 'negedge':
                    bound = min(bound, periods[capture] / 2.0 - CLOCK_TO_OUTPUT_NS - FALLING_EDGE_OFFSET_NS)
                    rule = 'half period less allowances'
                # The divider match samples the pll_clkos toggle a quarter edge-clock period from its
                # change, so its route gets a fixed bound. The report's figure also holds the clock-to-output
                # and any clock routing that nextpnr models, which the bound allows for separately, so the
                # route itself comes from the read-back list.
                if TOGGLE_SAMPLE.search(net):
                    if not checker.check((cell, pin) in delays, f'{net}: no read-back route delay for pin {pin}'):
                        continue
                    delay = delays[(cell, pin)]
                    bound = TOGGLE_SAMPLE_BOUND_NS
                    rule = 'toggle sample bound'
                margin = bound - delay
                rows.append((net, source, launch or 'unclocked', capture, delay, bound, margin, rule))
                checker.check(delay <= bound, f'{net}: {delay:.3f} ns from {source} exceeds the {rule} '
                              f'{bound:.3f} ns')
                # The other edge of the window holds only with the sampling flop's hold time covered
                if TOGGLE_SAMPLE.search(net):
                    checker.check(delay >= TOGGLE_SAMPLE_FLOOR_NS, f'{net}: {delay:.3f} ns from {source} is under '
                                  f'the toggle sample floor {TOGGLE_SAMPLE_FLOOR_NS:.3f} ns')
    print(f'  {constant} reset synchronizer stages with a constant input')

    # find every path between two clocks in the netlist and judge the held data behind each flag
    print(f'reading {args.cell_timing}')
    cell_delays = CellDelays(args.cell_timing, checker)
    held = held_data_paths(netlist, cell_delays, periods, delays, checker) if netlist is not None else []

    # show the tightest crossings
    rows.sort(key=lambda row: row[6])
    print(f'{len(rows)} synchronizer paths, tightest first:')
    for net, source, launch, capture, delay, bound, margin, rule in rows[:12]:
        print(f'  {delay:6.3f} ns of {bound:6.3f} ns  {launch} -> {capture}  {net}')
    if args.list:
        with open(args.list, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['sink', 'source', 'launch', 'capture', 'delay_ns', 'bound_ns', 'margin_ns', 'rule'])
            for row in sorted(rows) + sorted(held):
                writer.writerow([*row[:4], f'{row[4]:.3f}', f'{row[5]:.3f}', f'{row[6]:.3f}', row[7]])
        print(f'wrote {args.list}')
    print(f'{checker.passed} passed, {checker.failed} failed')
    return 0 if checker.failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
