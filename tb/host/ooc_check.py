#!/usr/bin/env python3
# Out-of-context figures of the host units against their clock targets

import json
import os
import re
import sys

TARGETS = {"usb_clk": 133.0, "core_clk": 65.0, "sys_clk": 164.0}
COMMITTED = "seed-committed"
HOLD = re.compile(r"Hold/min time violation")


def judge(directory):
    """Print one row per clock of a run and return whether the run met every target, with its problems."""
    problems = []
    unit = os.path.basename(os.path.dirname(os.path.normpath(directory)))
    seed = os.path.basename(os.path.normpath(directory))
    report_path = os.path.join(directory, "report.json")
    log_path = os.path.join(directory, "nextpnr.log")
    if not os.path.isfile(report_path) or not os.path.isfile(log_path):
        return False, [f"{unit} {seed}: report or log missing"]
    with open(log_path) as handle:
        log = handle.read()
    if "Program finished normally" not in log:
        problems.append(f"{unit} {seed}: nextpnr did not finish normally")
    with open(report_path) as handle:
        fmax = json.load(handle).get("fmax", {})
    if not fmax:
        problems.append(f"{unit} {seed}: report has no clocks")
    met = not problems

    # Count a hold violation against the run, like a missed clock
    holds = len(HOLD.findall(log))
    if holds:
        met = False
        print(f"{unit:16} {seed:15} {holds} hold violation lines  FAIL")
    for clock, figures in sorted(fmax.items()):
        name = clock.split("$")[-1] if clock.startswith("$glbnet$") else clock
        target = TARGETS.get(name)
        if target is None:
            met = False
            problems.append(f"{unit} {seed}: clock {clock} has no target")
            print(f"{unit:16} {seed:15} {clock:12} {'':>8} {figures['achieved']:8.2f}  UNPLANNED")
            continue
        state = "PASS" if figures["achieved"] >= target else "FAIL"
        if abs(figures["constraint"] - target) > 0.002 * target:
            state = "WRONG CONSTRAINT"
            problems.append(f"{unit} {seed}: {name} constrained at {figures['constraint']:.2f} MHz")
        if state != "PASS":
            met = False
        print(f"{unit:16} {seed:15} {name:12} {target:8.2f} {figures['achieved']:8.2f}  "
              f"{100.0 * (figures['achieved'] / target - 1.0):+6.1f}%  {state}")
    return met, problems


def main():
    runs = {}
    problems = []
    for directory in sys.argv[1:]:
        met, found = judge(directory)
        problems += found
        unit = os.path.basename(os.path.dirname(os.path.normpath(directory)))
        runs.setdefault(unit, {})[os.path.basename(os.path.normpath(directory))] = met

    # Pass a unit when the committed seed and at least one other seed meet every clock
    passed = 0
    for unit, seeds in runs.items():
        others = [met for seed, met in seeds.items() if seed != COMMITTED]
        if COMMITTED not in seeds:
            problems.append(f"{unit}: committed seed was not run")
        elif not seeds[COMMITTED]:
            problems.append(f"{unit}: committed seed misses a target")
        elif not any(others):
            problems.append(f"{unit}: no other seed meets every target")
        else:
            passed += 1
        print(f"{unit}: {sum(seeds.values())} of {len(seeds)} seeds meet every target")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"{passed} passed, {len(runs) - passed} failed")
    return 1 if problems or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
