#!/usr/bin/env python3
"""Add up the SDRAM testbench runs and fail unless every run finished with no failure."""

import re
import sys

SUMMARY = re.compile(r'^(\d+) passed, (\d+) failed$')


def main() -> int:
    passed = 0
    failed = 0
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                lines = handle.read().strip().splitlines()
        except OSError as error:
            print(f'FAIL  {path}: {error}')
            failed += 1
            continue
        match = SUMMARY.match(lines[-1]) if lines else None
        if not match:
            print(f'FAIL  {path}: no summary line, the run did not finish')
            failed += 1
            continue
        run_passed, run_failed = int(match.group(1)), int(match.group(2))
        if run_passed == 0:
            print(f'FAIL  {path}: no check passed')
            failed += 1
        for line in lines:
            if line.startswith('FAIL'):
                print(f'{path}: {line}')
        passed += run_passed
        failed += run_failed
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
