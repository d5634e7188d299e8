#!/usr/bin/env python3
"""Add up the result lines of testbench logs and fail unless every log passed.

A planted log must fail, and on the named check.
"""

import argparse
import re
import sys

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_result(name):
    """Return the passed and failed counts of one log, or None with a reason."""
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read ({error})", []
    results = [match for match in (RESULT.match(line) for line in lines) if match]
    if len(results) != 1:
        return None, "no single result line", lines
    return (int(results[0].group(1)), int(results[0].group(2))), "", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--planted", nargs=2, metavar=("LOG", "CHECK"),
                        help="a log that must fail, and text of the check that must fail in it")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name in args.logs:
        counts, reason, _ = read_result(name)
        if counts is None:
            print(f"{name}: {reason}")
            failed += 1
            continue
        print(f"{name}: {counts[0]} passed, {counts[1]} failed")
        passed += counts[0]
        failed += counts[1]
        if counts[0] == 0:
            print(f"{name}: nothing passed")
            failed += 1

    if args.planted:
        name, check = args.planted
        counts, reason, lines = read_result(name)
        caught = counts is not None and counts[1] > 0 and any("FAIL" in line and check in line for line in lines)
        print(f"{name}: planted fault {'caught' if caught else 'NOT caught'} by '{check}'")
        if caught:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
