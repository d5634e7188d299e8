#!/usr/bin/env python3
# Crossing delay check on planted faults

import copy
import csv
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, 'flow', 'check_cdc.py')

SYS = '$glbnet$sys_clk'
USB = '$glbnet$usb_clk'
FAST = '$glbnet$u_clocks.pll_clkos'


def flop(q_bit, data_bit, clock_bit, pin='M', bel=None, enable=None, reset=None, mode='LSR_OVER_CE'):
    cell = {'type': 'TRELLIS_FF', 'port_directions': {'Q': 'output', pin: 'input', 'CLK': 'input'},
            'connections': {'Q': [q_bit], pin: [data_bit], 'CLK': [clock_bit]}, 'parameters': {'SRMODE': mode}}
    for port, bit in (('CE', enable), ('LSR', reset)):
        if bit is not None:
            cell['port_directions'][port] = 'input'
            cell['connections'][port] = [bit]
    if bel:
        cell['attributes'] = {'NEXTPNR_BEL': bel}
    return cell


def comb(inputs, output, mode=None, clock=None):
    cell = {'type': 'TRELLIS_COMB', 'port_directions': {'F': 'output'}, 'connections': {'F': [output]},
            'parameters': {'INITVAL': '0110100110010110'}}
    if mode:
        cell['parameters']['MODE'] = mode
    for port, bit in inputs.items():
        cell['port_directions'][port] = 'input'
        cell['connections'][port] = [bit]
    if clock is not None:
        cell['port_directions']['WCK'] = 'input'
        cell['connections']['WCK'] = [clock]
    return cell


def cell_timing():
    """A cell delay table in the form of the device timing database, with round figures."""
    def path(source, sink, picoseconds):
        return {'type': 'IOPath', 'from_pin': source, 'to_pin': sink, 'rising': [picoseconds] * 3,
                'falling': [picoseconds] * 3}
    return {
        'SLOGICB': [path('CLK', 'Q0', 500), path('A0', 'F0', 200), path('M0', 'OFX0', 300),
                    {'type': 'SetupHold', 'clock': ['posedge', 'CLK'], 'pin': 'DI0', 'setup': [0, 0, 0],
                     'hold': [300, 300, 300]}],
        'SDPRAME': [path('WCK', 'F0', 800), path('RAD0', 'F0', 200)],
        'SCCU2C': [path('A0', 'F1', 600), path('FCI', 'FCO', 100)],
        'SRAMWB': [path('A0', 'WADO3', 0)],
        'DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG': [path('CLKB', 'DOB0', 5000)],
        'IOLOGIC:MODE=IREG': [path('CLK', 'INFF', 400)],
        'MULT18X18D:REGS=NONE': [path('A', 'P', 3500)],
        'MULT18X18D:REGS=ALL': [path('CLK0', 'P', 800)],
    }


def design():
    """A routed netlist with a gray pointer bit, a level and a reset synchronizer, and its report."""
    cells = {
        'ptr_q': flop(10, 11, 2),
        'ptr_meta': flop(12, 10, 3),
        'level_q': flop(20, 21, 2),
        'level_meta': flop(22, 20, 3),
        'one': {'type': 'TRELLIS_COMB', 'port_directions': {'F': 'output', 'A': 'input'},
                'connections': {'F': [30], 'A': []}, 'parameters': {'INITVAL': '1111111111111111'}},
        'rst_meta': flop(31, 30, 3),
        'pll': {'type': 'EHXPLLL', 'port_directions': {'LOCK': 'output'}, 'connections': {'LOCK': [40]},
                'parameters': {}},
        'lock_meta': flop(41, 40, 3),
        'frame_q': flop(50, 51, 3),
        'frame_meta': flop(52, 50, 2),
        'toggle_q': flop(60, 61, 4, bel='X32/Y28/SLICEA.FF0'),
        'toggle_sample': flop(62, 60, 3, bel='X33/Y28/SLICEB.FF0'),
        'toggle_sys': flop(63, 60, 2, bel='X32/Y29/SLICEB.FF0'),
        'toggle_tx_b': flop(64, 60, 2, bel='X33/Y29/SLICED.FF1'),
        'u_hs.hold_data_TRELLIS_FF_Q': flop(70, 71, 2),
        'u_hs.req_sync_TRELLIS_FF_Q': flop(72, 73, 3),
        'u_hs.dst_data_sync_TRELLIS_FF_Q': flop(74, 70, 3, enable=72),
        'u_fifo.g_inferred.storage.0.0$DPRAM_COMB0': comb({}, 80, mode='DPRAM', clock=2),
        'u_fifo.g_inferred.rd_head_TRELLIS_FF_Q_LUT4': comb({'A': 80}, 81),
        'u_fifo.g_inferred.rd_head_TRELLIS_FF_Q': flop(82, 81, 3, pin='DI'),
        'u_bridge.g_block_ram.u_ram': {'type': 'DP16KD', 'port_directions': {'CLKA': 'input', 'CLKB': 'input'},
                                       'connections': {'CLKA': [2], 'CLKB': [3]},
                                       'parameters': {'DATA_WIDTH_A': '36', 'DATA_WIDTH_B': '36'}},
        'u_trace.stored_TRELLIS_FF_Q': flop(100, 101, 2),
        'u_trace.u_stopped_sync.level_sync_TRELLIS_FF_Q': flop(102, 103, 3),
        'u_trace.oldest_held_TRELLIS_FF_Q_LUT4': comb({'A': 100, 'B': 104}, 105),
        'u_trace.oldest_held_TRELLIS_FF_Q': flop(106, 105, 3, pin='DI', enable=102),
        'u_port.u_rx.divider_reset_TRELLIS_FF_Q': flop(110, 111, 2),
        'conv_rx_data$tr_io$IOL': {'type': 'IOLOGIC', 'port_directions': {'CLK': 'input', 'LSR': 'input'},
                                   'connections': {'CLK': [3], 'LSR': [110]}, 'parameters': {}},
    }
    cells['rst_meta']['parameters']['SRMODE'] = 'ASYNC'
    cells['rst_meta']['port_directions']['LSR'] = 'input'
    cells['rst_meta']['connections']['LSR'] = [20]
    netnames = {
        'u_fifo.wr_gray[0]': {'bits': [10]}, 'u_fifo.wr_gray_next[0]': {'bits': [11]},
        'u_fifo.wr_gray_sync_meta[0]': {'bits': [12]},
        'u_flag.level': {'bits': [20]}, 'u_flag.next': {'bits': [21]},
        'u_flag.level_sync_meta': {'bits': [22]},
        'u_reset.one': {'bits': [30]}, 'u_reset.rst_sync_meta': {'bits': [31]},
        'pll_lock': {'bits': [40]}, 'u_lock.level_sync_meta': {'bits': [41]},
        'frame_gray[0]': {'bits': [50]}, 'frame_gray_next[0]': {'bits': [51]},
        'frame_gray_sync_meta[0]': {'bits': [52]},
        'u_clocks.fast_parity': {'bits': [60]}, 'u_clocks.fast_parity_next': {'bits': [61]},
        'u_clocks.ref_parity_sync_meta': {'bits': [62]}, 'u_clocks.sys_parity_sync_meta': {'bits': [63]},
        'u_clocks.tx_b_parity_sync_meta': {'bits': [64]},
        'u_hs.hold_data[0]': {'bits': [70]}, 'u_hs.req_sync': {'bits': [72]}, 'u_hs.dst_data_sync[0]': {'bits': [74]},
        'u_fifo.g_inferred.storage[0]': {'bits': [80]}, 'u_fifo.rd_data[0]': {'bits': [82]},
        SYS: {'bits': [2]}, USB: {'bits': [3]}, FAST: {'bits': [4]},
    }
    netlist = {'modules': {'top': {'cells': cells, 'netnames': netnames}}}
    report = {
        'fmax': {SYS: {'achieved': 150.0, 'constraint': 122.88}, USB: {'achieved': 140.0, 'constraint': 100.0},
                 FAST: {'achieved': 300.0, 'constraint': 245.76}},
        'detailed_net_timings': [
            {'net': 'u_fifo.wr_gray[0]', 'driver': 'ptr_q', 'port': 'Q', 'event': f'posedge {SYS}',
             'endpoints': [{'cell': 'ptr_meta', 'port': 'M', 'event': f'posedge {USB}', 'delay': [1.0, 1.2]}]},
            {'net': 'u_flag.level', 'driver': 'level_q', 'port': 'Q', 'event': f'posedge {SYS}',
             'endpoints': [{'cell': 'level_meta', 'port': 'M', 'event': f'posedge {USB}', 'delay': [2.0, 2.5]}]},
            {'net': 'frame_gray[0]', 'driver': 'frame_q', 'port': 'Q', 'event': f'posedge {USB}',
             'endpoints': [{'cell': 'frame_meta', 'port': 'M', 'event': f'negedge {SYS}', 'delay': [1.5, 2.0]}]},
            {'net': 'u_clocks.fast_parity', 'driver': 'toggle_q', 'port': 'Q', 'event': f'posedge {FAST}',
             'endpoints': [{'cell': 'toggle_sample', 'port': 'M', 'event': f'posedge {USB}', 'delay': [0.5, 0.6]},
                           {'cell': 'toggle_sys', 'port': 'M', 'event': f'posedge {SYS}', 'delay': [0.8, 0.9]},
                           {'cell': 'toggle_tx_b', 'port': 'M', 'event': f'posedge {SYS}', 'delay': [0.8, 0.95]}]},
        ],
    }
    delays = [['cell', 'pin', 'net', 'driver_type', 'route_ns'],
              ['ptr_meta', 'M', 'u_fifo.wr_gray[0]', 'TRELLIS_FF', '1.100'],
              ['level_meta', 'M', 'u_flag.level', 'TRELLIS_FF', '2.400'],
              ['lock_meta', 'M', 'pll_lock', 'EHXPLLL', '4.000'],
              ['toggle_sample', 'M', 'u_clocks.fast_parity', 'TRELLIS_FF', '0.600'],
              ['toggle_sys', 'M', 'u_clocks.fast_parity', 'TRELLIS_FF', '0.670'],
              ['toggle_tx_b', 'M', 'u_clocks.fast_parity', 'TRELLIS_FF', '0.590'],
              ['u_hs.dst_data_sync_TRELLIS_FF_Q', 'M', 'u_hs.hold_data[0]', 'TRELLIS_FF', '1.500'],
              ['u_hs.dst_data_sync_TRELLIS_FF_Q', 'CE', 'u_hs.req_sync', 'TRELLIS_FF', '0.300'],
              ['u_fifo.g_inferred.rd_head_TRELLIS_FF_Q_LUT4', 'A', 'u_fifo.g_inferred.storage[0]', 'TRELLIS_COMB',
               '0.400'],
              ['u_fifo.g_inferred.rd_head_TRELLIS_FF_Q', 'DI', 'u_fifo.rd_head_next[0]', 'TRELLIS_COMB', '0.600'],
              ['u_trace.oldest_held_TRELLIS_FF_Q_LUT4', 'A', 'u_trace.stored[0]', 'TRELLIS_FF', '2.000'],
              ['u_trace.oldest_held_TRELLIS_FF_Q', 'DI', 'u_trace.oldest[0]', 'TRELLIS_COMB', '3.000'],
              ['conv_rx_data$tr_io$IOL', 'LSR', 'u_port.u_rx.divider_reset', 'TRELLIS_FF', '4.000']]
    return netlist, report, delays


class Suite:
    def __init__(self, directory):
        self.directory = directory
        self.passed = 0
        self.failed = 0

    def run(self, label, netlist, report, delays, expect_ok, pattern=None, timing=None, options=()):
        paths = {}
        timing = cell_timing() if timing is None else timing
        for name, content in (('netlist.json', netlist), ('report.json', report), ('cells.json', timing)):
            paths[name] = os.path.join(self.directory, f'{len(label)}_{self.passed + self.failed}_{name}')
            if content is False:
                continue
            with open(paths[name], 'w') as handle:
                handle.write(content if isinstance(content, str) else json.dumps(content))
        delay_path = os.path.join(self.directory, f'{self.passed + self.failed}_delays.csv')
        if delays is not None:
            with open(delay_path, 'w', newline='') as handle:
                csv.writer(handle).writerows(delays)
        result = subprocess.run([sys.executable, CHECK, '--netlist', paths['netlist.json'], '--report',
                                 paths['report.json'], '--delays', delay_path, '--cell-timing', paths['cells.json'],
                                 *options],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        patterns = [pattern] if isinstance(pattern, str) else pattern or []
        ok = (result.returncode == 0) == expect_ok and all(text in output for text in patterns)
        if ok:
            self.passed += 1
            print(f'pass  {label}')
        else:
            self.failed += 1
            print(f'FAIL  {label} (exit {result.returncode})')
            print('\n'.join('      ' + line for line in output.splitlines()[-8:]))


def main():
    with tempfile.TemporaryDirectory() as directory:
        suite = Suite(directory)
        netlist, report, delays = design()

        # the clean design passes and prints the figure of every held-data path
        suite.run('clean design passes', netlist, report, delays, True, '0 failed')
        suite.run('held-data figures printed', netlist, report, delays, True,
                  ['2.000 ns of  19.700 ns  handshake data',
                   '2.000 ns of  29.700 ns  FIFO storage, distributed RAM',
                   '8.138 ns of  29.700 ns  FIFO storage, block RAM',
                   '5.700 ns of  27.838 ns  trace count',
                   '4.500 ns of 129.908 ns  gearing reset',
                   '1 reset assertion', '5 held-data paths'])

        # the trace count routed past the flag's latency and the one source period that it lags the data
        bad_delays = [row if row[:2] != ['u_trace.oldest_held_TRELLIS_FF_Q', 'DI'] else row[:4] + ['26.000']
                      for row in delays]
        suite.run('trace count over its bound fails', netlist, report, bad_delays, False, 'trace count: 28.700 ns')

        # a level input slower than the destination period
        bad = copy.deepcopy(report)
        bad['detailed_net_timings'][1]['endpoints'][0]['delay'] = [9.0, 10.5]
        suite.run('level input over the destination period fails', netlist, bad, delays, False,
                  'exceeds the destination period')

        # a gray bit inside the destination period but over the shorter one
        bad = copy.deepcopy(report)
        bad['detailed_net_timings'][0]['endpoints'][0]['delay'] = [8.5, 9.0]
        suite.run('gray bit over the shorter period fails', netlist, bad, delays, False,
                  'exceeds the shorter period')

        # a falling-edge stage inside the shorter period but over half its own
        bad = copy.deepcopy(report)
        bad['detailed_net_timings'][2]['endpoints'][0]['delay'] = [4.5, 5.0]
        suite.run('falling-edge stage over half the period fails', netlist, bad, delays, False,
                  'exceeds the half period')

        # a falling-edge stage inside half the period that arrives after the falling edge once the
        # clock-to-output and the clock offset are added
        bad = copy.deepcopy(report)
        bad['detailed_net_timings'][2]['endpoints'][0]['delay'] = [2.8, 3.0]
        suite.run('falling-edge stage past the offset allowance fails', netlist, bad, delays, False,
                  'exceeds the half period less allowances')

        # a parity toggle sample routed far enough to land on the toggle's change
        bad_delays = copy.deepcopy(delays)
        bad_delays[4][4] = '2.200'
        suite.run('parity toggle sample over its route bound fails', netlist, report, bad_delays, False,
                  'exceeds the toggle sample bound')

        # a sample route just over the bound, while the report's figure with the clock-to-output stays inside
        bad_delays = copy.deepcopy(delays)
        bad_delays[6][4] = '1.020'
        suite.run('parity toggle sample 20 ps over its route bound fails', netlist, report, bad_delays, False,
                  'tx_b_parity_sync_meta: 1.020 ns')

        # a sample route so short that the next toggle change falls inside the sampling flop's hold time
        bad_delays = copy.deepcopy(delays)
        bad_delays[5][4] = '0.100'
        suite.run('parity toggle sample under its route floor fails', netlist, report, bad_delays, False,
                  'under the toggle sample floor')

        # the report's figure holds the clock-to-output and clock routing, which the route bound leaves out
        good = copy.deepcopy(report)
        good['detailed_net_timings'][3]['endpoints'][1]['delay'] = [3.8, 3.9]
        suite.run('toggle sample judged on its read-back route', netlist, good, delays, True, '0 failed')

        # a toggle sample without a read-back route
        bad_delays = [row for row in delays if row[0] != 'toggle_sys']
        suite.run('parity toggle sample without a read-back route fails', netlist, report, bad_delays, False,
                  'no read-back route delay')

        # a toggle sample placed outside the parity window
        bad_netlist = copy.deepcopy(netlist)
        bad_netlist['modules']['top']['cells']['toggle_sys']['attributes']['NEXTPNR_BEL'] = 'X34/Y29/SLICEB.FF0'
        suite.run('parity toggle sample outside the window fails', bad_netlist, report, delays, False,
                  'outside the parity window')

        # the toggle itself without a placement
        bad_netlist = copy.deepcopy(netlist)
        del bad_netlist['modules']['top']['cells']['toggle_q']['attributes']
        suite.run('unplaced parity toggle fails', bad_netlist, report, delays, False,
                  'fast_parity placed at None')

        # the toggle samples must be found, or the run was not checked
        bad_netlist = copy.deepcopy(netlist)
        names = bad_netlist['modules']['top']['netnames']
        names['u_clocks.ref_parity'] = names.pop('u_clocks.ref_parity_sync_meta')
        suite.run('netlist without the parity toggle samples fails', bad_netlist, report, delays, False,
                  'parity toggle sample')

        # handshake data routed past the synchronizer latency
        bad_delays = [row if row[:2] != ['u_hs.dst_data_sync_TRELLIS_FF_Q', 'M'] else row[:4] + ['19.500']
                      for row in delays]
        suite.run('handshake data over its bound fails', netlist, report, bad_delays, False,
                  'handshake data: 20.000 ns')

        # FIFO storage behind a LUT, over its bound only with the LUT's own route
        bad_delays = [row if row[:2] != ['u_fifo.g_inferred.rd_head_TRELLIS_FF_Q_LUT4', 'A'] else
                      row[:4] + ['28.500'] for row in delays]
        suite.run('FIFO storage over its bound through logic fails', netlist, report, bad_delays, False,
                  'FIFO storage, distributed RAM: 30.100 ns')

        # a block RAM read on a clock so fast that the write has not settled before the pointer shows it
        bad = copy.deepcopy(report)
        bad['fmax'][USB]['constraint'] = 400.0
        suite.run('block RAM storage over its bound fails', netlist, bad, delays, False,
                  'FIFO storage, block RAM: 8.138 ns')

        # handshake data captured on the falling edge, half a period earlier than the bound assumes
        bad_netlist = copy.deepcopy(netlist)
        bad_netlist['modules']['top']['cells']['u_hs.dst_data_sync_TRELLIS_FF_Q']['parameters']['CLKMUX'] = 'INV'
        suite.run('held data on a falling edge fails', bad_netlist, report, delays, False,
                  'u_hs.dst_data_sync_TRELLIS_FF_Q on the falling edge')

        # a held-data path without a read-back route of its last arc
        bad_delays = [row for row in delays if row[:2] != ['u_fifo.g_inferred.rd_head_TRELLIS_FF_Q', 'DI']]
        suite.run('held-data path without a routed figure fails', netlist, report, bad_delays, False,
                  'no read-back route for u_fifo.g_inferred.rd_head_TRELLIS_FF_Q.DI')

        # a held-data path without a read-back route inside its logic
        bad_delays = [row for row in delays if row[:2] != ['u_fifo.g_inferred.rd_head_TRELLIS_FF_Q_LUT4', 'A']]
        suite.run('held-data path without a routed figure in its logic fails', netlist, report, bad_delays, False,
                  'no read-back route for u_fifo.g_inferred.rd_head_TRELLIS_FF_Q_LUT4.A')

        # a register that samples another clock's register with no synchronizer and no known rule
        bad_netlist = copy.deepcopy(netlist)
        bad_netlist['modules']['top']['cells']['u_misc.copy_TRELLIS_FF_Q'] = flop(90, 20, 3)
        suite.run('unclassified crossing path fails', bad_netlist, report, delays, False,
                  'crossing path of no known kind: level_q.Q ($glbnet$sys_clk) -> u_misc.copy_TRELLIS_FF_Q.M')

        # handshake data sampled by a register that the synchronized request does not enable
        bad_netlist = copy.deepcopy(netlist)
        sink = bad_netlist['modules']['top']['cells']['u_hs.dst_data_sync_TRELLIS_FF_Q']
        del sink['connections']['CE'], sink['port_directions']['CE']
        suite.run('handshake data without its enabling flag fails', bad_netlist, report, delays, False,
                  'crossing path of no known kind: u_hs.hold_data_TRELLIS_FF_Q.Q')

        # a clock clear into a register that is not a reset synchronizer stage
        bad_netlist = copy.deepcopy(netlist)
        bad_netlist['modules']['top']['cells']['u_misc.cleared_TRELLIS_FF_Q'] = flop(91, 92, 3, reset=20,
                                                                                      mode='ASYNC')
        suite.run('asynchronous clear of an ordinary register fails', bad_netlist, report, delays, False,
                  'crossing path of no known kind: level_q.Q ($glbnet$sys_clk) -> u_misc.cleared_TRELLIS_FF_Q.LSR')

        # a held-data destination clock that the report does not constrain
        bad = copy.deepcopy(report)
        del bad['fmax'][USB]
        suite.run('held-data path without a clock period fails', netlist, bad, delays, False,
                  'no clock period for u_hs.hold_data_TRELLIS_FF_Q.Q')

        # no cell delays, or a table without the distributed RAM
        suite.run('missing cell timing database fails', netlist, report, delays, False,
                  'cannot read the cell timing database', timing=False)
        bad_timing = cell_timing()
        del bad_timing['SDPRAME']
        suite.run('cell timing database without distributed RAM fails', netlist, report, delays, False,
                  'no path of SDPRAME', timing=bad_timing)

        # the report section is missing
        bad = copy.deepcopy(report)
        del bad['detailed_net_timings']
        suite.run('missing detailed timing section fails', netlist, bad, delays, False,
                  'no detailed_net_timings section')

        # an entry that cannot be parsed
        bad = copy.deepcopy(report)
        bad['detailed_net_timings'][1]['event'] = 'rising sys_clk'
        suite.run('unparsed timing entry fails', netlist, bad, delays, False, 'could not be parsed')

        # a synchronizer that the report does not time
        bad = copy.deepcopy(report)
        del bad['detailed_net_timings'][1]
        suite.run('synchronizer without a routed delay fails', netlist, bad, delays, False,
                  'no routed delay')

        # logic in front of a synchronizer
        bad_netlist = copy.deepcopy(netlist)
        cells = bad_netlist['modules']['top']['cells']
        cells['mix'] = {'type': 'TRELLIS_COMB', 'port_directions': {'F': 'output', 'A': 'input', 'B': 'input'},
                        'connections': {'F': [50], 'A': [20], 'B': [10]}, 'parameters': {'INITVAL': '0110'}}
        cells['level_meta']['connections']['M'] = [50]
        suite.run('logic in front of a synchronizer fails', bad_netlist, report, delays, False, 'not by a flop')

        # the PLL lock delay read back over the destination period
        bad_delays = copy.deepcopy(delays)
        bad_delays[3][4] = '12.000'
        suite.run('unclocked input over the destination period fails', netlist, report, bad_delays, False,
                  'exceeds the destination period')

        # no read-back delay list
        suite.run('missing delay list fails', netlist, report, None, False, 'cannot read the delay list')

        # a netlist without synchronizers
        bad_netlist = copy.deepcopy(netlist)
        bad_netlist['modules']['top']['netnames'] = {
            name.replace('_sync_meta', '_copy'): net for name, net in netlist['modules']['top']['netnames'].items()}
        suite.run('netlist without synchronizers fails', bad_netlist, report, delays, False,
                  'no synchronizer flop')

        # a unit netlist without the clock unit passes only as a unit, and the full image never does
        unit_netlist = copy.deepcopy(netlist)
        unit_nets = unit_netlist['modules']['top']['netnames']
        for name in [name for name in unit_nets if 'parity' in name]:
            unit_nets[name.replace('parity', 'level')] = unit_nets.pop(name)
        suite.run('unit netlist without the toggle fails as a full image', unit_netlist, report, delays, False,
                  'parity toggle sample ref_parity_sync_meta found 0 times')
        suite.run('unit netlist without the toggle passes as a unit', unit_netlist, report, delays, True,
                  'checked in the full image only', options=['--unit'])
        suite.run('full image with the toggle fails as a unit', netlist, report, delays, False,
                  'so it is not a unit', options=['--unit'])

        # a file that is not JSON
        suite.run('unreadable report fails', netlist, '{"fmax": ', delays, False, 'cannot read the report')

        print(f'{suite.passed} passed, {suite.failed} failed')
        return 0 if suite.failed == 0 else 1


def test_planted_faults():
    assert main() == 0


if __name__ == '__main__':
    sys.exit(main())
