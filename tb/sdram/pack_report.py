#!/usr/bin/env python3
"""Judge the packing runs of the SDRAM bridge harness: every pin in its IOLOGIC, every clock met."""

import re
import sys

FINISHED = 'Info: Program finished normally.'
PIN_LOGIC = re.compile(r'SIOLOGIC:\s+(\d+)/')
FMAX = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
SDRAM_PINS = 56


def main() -> int:
    passed = 0
    failed = 0
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                log = handle.read()
        except OSError as error:
            print(f'FAIL  {path}: {error}')
            failed += 1
            continue
        problems = []
        if FINISHED not in log:
            problems.append('nextpnr did not finish normally')
        if 'Failed to pack' in log or 'ERROR' in log:
            problems.append('errors in the log')
        pins = PIN_LOGIC.findall(log)
        if not pins or int(pins[-1]) < SDRAM_PINS:
            problems.append(f'{pins[-1] if pins else "no"} pins in IOLOGIC, {SDRAM_PINS} expected')
        if 'Hold/min time violation' in log:
            problems.append('hold violations')
        # the last report of each clock is the routed one
        clocks = {}
        for name, achieved, result, target in FMAX.findall(log):
            clocks[name] = (float(achieved), result, float(target))
        if not clocks:
            problems.append('no timing report')
        for name, (achieved, result, target) in sorted(clocks.items()):
            print(f'  {path}: {name} {achieved:.2f} MHz against {target:.2f} MHz, {result}')
            if result != 'PASS':
                problems.append(f'{name} misses its target')
        if problems:
            print(f'FAIL  {path}: ' + ', '.join(problems))
            failed += 1
        else:
            print(f'pass  {path}: {pins[-1]} pins in IOLOGIC, every clock met')
            passed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
