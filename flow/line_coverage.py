#!/usr/bin/env python3
# Line coverage of the RTL from a Verilator coverage file

import argparse
import pathlib
import re
import subprocess
import sys

LINE = re.compile(r'^\s*([%~ ])(\d+)\s')


def main():
    parser = argparse.ArgumentParser(description='RTL line coverage from verilator_coverage annotations')
    parser.add_argument('coverage', type=pathlib.Path, help='coverage.dat written by the simulation')
    parser.add_argument('--out', type=pathlib.Path, required=True, help='folder for the annotated sources')
    parser.add_argument('--rtl', type=pathlib.Path, default=pathlib.Path('rtl'), help='RTL root')
    parser.add_argument('--target', type=float, default=90.0, help='required percentage')
    args = parser.parse_args()

    # annotate, where a missing or unreadable file fails the check
    if not args.coverage.is_file():
        print(f'FAIL no coverage file {args.coverage}')
        print('0 passed, 1 failed')
        return 1
    result = subprocess.run(['verilator_coverage', '--annotate', str(args.out), '--annotate-min', '1',
                             '--annotate-all', str(args.coverage)], capture_output=True, text=True)
    if result.returncode:
        print(f'FAIL verilator_coverage exited with {result.returncode}\n{result.stderr[-2000:]}')
        print('0 passed, 1 failed')
        return 1

    # count the lines of every RTL file that the run compiled
    sources = {path.name for path in args.rtl.rglob('*.sv')}
    figures = {}
    for path in sorted(args.out.rglob('*')):
        if not path.is_file() or path.name not in sources:
            continue
        hit = total = 0
        for line in path.read_text(errors='replace').splitlines():
            match = LINE.match(line)
            if match:
                total += 1
                hit += match.group(1) == ' '
        figures[path.name] = (hit, total)
    if not figures:
        print(f'FAIL no RTL file of {args.rtl} in the annotation')
        print('0 passed, 1 failed')
        return 1

    # print the files from the least covered up
    for name, (hit, total) in sorted(figures.items(), key=lambda item: item[1][0] / max(item[1][1], 1)):
        print(f'  {name:32s} {hit:5d} of {total:5d} lines  {100.0 * hit / max(total, 1):5.1f}%')
    hit = sum(value[0] for value in figures.values())
    total = sum(value[1] for value in figures.values())
    figure = 100.0 * hit / total
    passed = figure >= args.target
    print(f'{"PASS" if passed else "FAIL"} RTL line coverage {figure:.1f}% ({hit} of {total} lines in '
          f'{len(figures)} files) against {args.target:.0f}%')
    print(f'{int(passed)} passed, {int(not passed)} failed')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
