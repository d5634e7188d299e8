#!/usr/bin/env python3
"""Read the out-of-context nextpnr report of the core and check its clock."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: ooc_report.py REPORT_JSON TARGET_MHZ")
        print("0 passed, 1 failed")
        return 1
    target = float(sys.argv[2])
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"FAIL report read: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    clocks = report.get("fmax", {})
    if not clocks:
        print("FAIL report has no fmax section")
        failed += 1
    for name, figures in sorted(clocks.items()):
        achieved = float(figures.get("achieved", 0.0))
        ok = achieved >= target
        print(f"{'PASS' if ok else 'FAIL'} clock {name}: {achieved:.2f} MHz against {target:.2f} MHz", flush=True)
        passed += ok
        failed += not ok

    utilisation = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if cell in utilisation:
            used = utilisation[cell].get("used")
            available = utilisation[cell].get("available")
            print(f"  {cell:14s} {used:6d} of {available:6d}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
