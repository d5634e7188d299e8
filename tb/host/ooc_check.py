#!/usr/bin/env python3
# Out-of-context figures of the host units against their clock targets

import json
import os
import sys

TARGETS = {"usb_clk": 133.0, "core_clk": 65.0, "sys_clk": 164.0}


def judge(directory):
    """Print one row per clock of a run and return the problems found."""
    problems = []
    unit = os.path.basename(directory)
    report_path = os.path.join(directory, "report.json")
    log_path = os.path.join(directory, "nextpnr.log")
    if not os.path.isfile(report_path) or not os.path.isfile(log_path):
        return [f"{unit}: report or log missing"]
    with open(log_path) as handle:
        if "Program finished normally" not in handle.read():
            problems.append(f"{unit}: nextpnr did not finish normally")
    with open(report_path) as handle:
        fmax = json.load(handle).get("fmax", {})
    if not fmax:
        problems.append(f"{unit}: report has no clocks")
    for clock, figures in sorted(fmax.items()):
        name = clock.split("$")[-1] if clock.startswith("$glbnet$") else clock
        target = TARGETS.get(name)
        if target is None:
            problems.append(f"{unit}: clock {clock} has no target")
            print(f"{unit:16} {clock:12} {'':>8} {figures['achieved']:8.2f}  UNPLANNED")
            continue
        state = "PASS" if figures["achieved"] >= target else "FAIL"
        if abs(figures["constraint"] - target) > 0.002 * target:
            state = "WRONG CONSTRAINT"
        if state != "PASS":
            problems.append(f"{unit}: {name} {figures['achieved']:.2f} MHz, constraint "
                            f"{figures['constraint']:.2f}, target {target} MHz")
        print(f"{unit:16} {name:12} {target:8.2f} {figures['achieved']:8.2f}  "
              f"{100.0 * (figures['achieved'] / target - 1.0):+6.1f}%  {state}")
    return problems


def main():
    problems = []
    for directory in sys.argv[1:]:
        problems += judge(directory)
    for problem in problems:
        print(f"problem: {problem}")
    passed = len(sys.argv[1:]) - len({problem.split(':')[0] for problem in problems})
    print(f"{passed} passed, {len(sys.argv[1:]) - passed} failed")
    return 1 if problems or not sys.argv[1:] else 0


if __name__ == "__main__":
    sys.exit(main())
