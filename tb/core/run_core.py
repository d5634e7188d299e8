#!/usr/bin/env python3
"""Build and run the core testbench on one view, or compare the two views."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "coretop"
TESTBENCH = ROOT / "tb" / "core" / "tb_core.sv"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
OVERRUN_ERRORS = re.compile(r"overrun|still pending|still running", re.I)
RELEASE = re.compile(r"^reset released after \d+ clocks", re.M)
COLD_SEEDS = (1, 2, 3)

results = []


def report(ok, text):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)


def run(command, log=None, timeout=7200, echo=True):
    if echo:
        print("$ " + " ".join(str(part) for part in command), flush=True)
    try:
        done = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                              timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    text = done.stdout + done.stderr
    if log:
        log.write_text(text)
    return done.returncode, text


def build(view, out, coverage):
    flags = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "3", "--top-module", "tb_core",
             "--Mdir", out / "obj", "-o", "vsim", "-O2"]
    if coverage:
        flags += ["--coverage-line"]
    if view == "silicon":
        flags += ["-DSILICON_VIEW"]
    code, text = run(["verilator"] + flags + ["-f", f"rtl/core/core_{view}.f", TESTBENCH],
                     log=out / "build.log")
    report(code == 0, f"{view}: testbench built" + ("" if code == 0 else "\n" + text[-3000:]))
    return code == 0


def simulate(view, out, name, scenarios, extra=()):
    plan = out / f"plan_{name}.txt"
    code, text = run([sys.executable, ROOT / "tb" / "core" / "make_plan.py", "--cases", ROOT / "tests" / "cases",
                      "--out", plan] + list(scenarios))
    if code:
        report(False, f"{view} {name}: plan written\n{text}")
        return None
    code, text = run([out / "obj" / "vsim", f"+plan={plan}", f"+log={out / (name + '.log')}"] + list(extra),
                     log=out / f"{name}.out")
    errors_shown = 0
    for line in text.splitlines():
        if "Error" in line:
            errors_shown += 1
            if errors_shown == 21:
                print(f"  ... further simulation errors in {out / (name + '.out')}", flush=True)
            if errors_shown > 20:
                continue
        if line.startswith(("PASS", "FAIL", "#", "%", "loaded", "reset released")) or "Error" in line:
            print(f"  {line}", flush=True)
    summary = SUMMARY.findall(text)
    return code, text, summary


def judge(label, outcome, release_needed=False):
    """Pass a run that ended with a summary of no failures and printed no simulation error."""
    if not outcome:
        return
    code, text, summary = outcome
    errors = [line for line in text.splitlines() if "%Error" in line]
    released = not release_needed or RELEASE.search(text)
    report(code == 0 and released and summary and summary[-1][1] == "0" and not errors,
           f"{label}, {summary[-1][0] + ' checks passed' if summary else 'no summary'}"
           + (f", {summary[-1][1]} failed" if summary else "")
           + ((f", {len(errors)} simulation errors" if released else ", reset never released") if release_needed else "")
           + "".join("\n  " + line for line in errors[:5]))


def run_view(view, coverage):
    out = BUILD / (view + ("-coverage" if coverage else ""))
    out.mkdir(parents=True, exist_ok=True)
    if not build(view, out, coverage):
        return

    # main scenarios, where any simulation error stops the run
    extra = [f"+verilator+coverage+file+{out / 'coverage.dat'}"] if coverage else []
    judge(f"{view}: chained and edge bursts", simulate(view, out, "core", ["chain", "edge"], extra))

    if coverage:
        return

    # cancel steps with a window closing in the last symbol, bounded in enabled core clocks
    judge(f"{view}: cancel-step length", simulate(view, out, "length", ["length"]))

    # reset from random start values, where any simulation error from time zero fails the run
    for seed in COLD_SEEDS:
        outcome = simulate(view, out, f"cold{seed}", ["cold"],
                           ["+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+verilator+error+limit+1000"])
        judge(f"{view}: cold reset from random start values (seed {seed})", outcome, release_needed=True)

    # overrun scenario, where the overrun errors are expected and nothing else
    outcome = simulate(view, out, "overrun", ["overrun"], ["+verilator+error+limit+1000"])
    if outcome:
        code, text, summary = outcome
        errors = [line for line in text.splitlines() if "%Error" in line]
        expected = [line for line in errors if OVERRUN_ERRORS.search(line)]
        report(summary and summary[-1][1] == "0" and expected and len(expected) == len(errors),
               f"{view}: fusion overrun flagged, {len(expected)} expected simulation errors, "
               f"{len(errors) - len(expected)} others")


def coverage_figure():
    out = BUILD / "fpga-coverage"
    if not (out / "coverage.dat").exists():
        report(False, "coverage data written")
        return
    code, text = run(["verilator_coverage", "--annotate", out / "annotated", "--annotate-min", "1", "--annotate-all",
                      out / "coverage.dat"])
    report(code == 0, "coverage annotated")
    per_file = {}
    for path in sorted((out / "annotated").rglob("*.sv")):
        covered = total = 0
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"^\s*([%~ ])(\d+)\s", line)
            if match:
                total += 1
                covered += match.group(1) == " "
        per_file[path.name] = (covered, total)
    core = {name: value for name, value in per_file.items() if name.startswith("sic_") and not name.startswith("sic_macro")}
    covered = sum(value[0] for value in core.values())
    total = sum(value[1] for value in core.values())
    for name, (hit, count) in sorted(core.items()):
        print(f"  {name:28s} {hit:5d} of {count:5d} lines", flush=True)
    figure = 100.0 * covered / total if total else 0.0
    print(f"  core line coverage {figure:.1f}% ({covered} of {total})", flush=True)
    report(figure >= 90.0, f"core line coverage {figure:.1f}% against 90%")


def compare():
    for name in ["core", "length"] + [f"cold{seed}" for seed in COLD_SEEDS]:
        logs = [BUILD / view / f"{name}.log" for view in ("fpga", "silicon")]
        if not all(log.exists() for log in logs):
            report(False, f"both views have a {name} log")
            continue
        first, second = (log.read_text().splitlines() for log in logs)
        differences = [index for index, (a, b) in enumerate(zip(first, second)) if a != b]
        same = not differences and len(first) == len(second)
        report(same, f"FPGA and silicon {name} logs identical ({len(first)} lines)"
               + ("" if same else f", first difference at line {differences[0] + 1 if differences else len(first)}"))


SLOT_CLOCKS = 122880
LENGTH_CLOCKS = re.compile(r"^cancel \S+: (\d+) enabled core clocks$", re.M)


def sweep_settings():
    """Settings of the cancel-length sweep: registers over the length case's own, and the phase."""
    settings = [(f"command {phase} clocks after a divided edge", {}, phase) for phase in range(8)]
    settings += [(f"WINDOW_OFFSET {offset}", {"WINDOW_OFFSET": offset}, 0) for offset in range(73)]
    for mask, length in ((0x0001, 2), (0x1000, 1), (0x2000, 1), (0x3000, 2), (0x2001, 2), (0x3FFF, 1),
                         (0x3FFF, 2), (0x3FFF, 14)):
        settings.append((f"GUARD_MASK 0x{mask:04X}, WINDOW_LEN {length}", {"GUARD_MASK": mask, "WINDOW_LEN": length},
                         0))
    for start, length in ((0, 612), (0, 1), (510, 102), (611, 1)):
        settings.append((f"SUBBAND_START {start}, SUBBAND_LEN {length}", {"SUBBAND_START": start,
                                                                          "SUBBAND_LEN": length}, 0))
    for name, value in (("LAMBDA_INV", 0), ("LAMBDA_INV", 0x3FFFF), ("NOISE_INV", 0), ("NOISE_INV", 0xFFFF)):
        settings.append((f"{name} 0x{value:X}", {name: value}, 0))
    settings.append(("P_MIN 0x7FFFFFFF, P_MAX 0", {"P_MIN": 0x7FFFFFFF, "P_MAX": 0}, 0))
    return settings


def sweep_one(out, index, label, registers, phase):
    folder = out / f"setting{index:03d}"
    folder.mkdir(parents=True, exist_ok=True)
    code, text = run([sys.executable, ROOT / "tb" / "core" / "make_cases.py", "--out", folder / "cases" / "core_length",
                      "--registers", json.dumps(registers)], echo=False)
    if code == 0:
        code, text = run([sys.executable, ROOT / "tb" / "core" / "make_plan.py", "--generated", folder / "cases",
                          "--phase", str(phase), "--out", folder / "plan.txt", "length"], echo=False)
    if code:
        return label, [], False, text
    code, text = run([out / "obj" / "vsim", f"+plan={folder / 'plan.txt'}", f"+log={folder / 'length.log'}"],
                     log=folder / "length.out", echo=False)
    summary = SUMMARY.findall(text)
    clocks = [int(value) for value in LENGTH_CLOCKS.findall(text)]
    ok = code == 0 and summary and summary[-1][1] == "0" and "%Error" not in text and len(clocks) == 2
    return label, clocks, ok, text


def sweep():
    """Time the cancel steps of the length case over the settings that could move the end of the step."""
    out = BUILD / "sweep"
    out.mkdir(parents=True, exist_ok=True)
    if not build("fpga", out, coverage=False):
        return
    settings = sweep_settings()
    worst = None
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        jobs = [pool.submit(sweep_one, out, index, *setting) for index, setting in enumerate(settings)]
        for job in jobs:
            label, clocks, ok, text = job.result()
            if len(clocks) != 2:
                report(False, f"sweep {label}: steps not timed\n" + text[-2000:])
                continue
            fixed = clocks[0] - SLOT_CLOCKS
            failures = [line for line in text.splitlines() if line.startswith("FAIL") or "%Error" in line]
            report(ok and clocks[1] - clocks[0] == SLOT_CLOCKS,
                   f"sweep {label}: {clocks[0]} and {clocks[1]} enabled core clocks for one and two slots, "
                   f"fixed part {fixed}, slot part {clocks[1] - clocks[0]}"
                   + "".join("\n  " + line for line in failures[:5]))
            if worst is None or fixed > worst[0]:
                worst = (fixed, label)
    if worst:
        print(f"worst fixed part {worst[0]} enabled core clocks, first seen at {worst[1]}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("fpga", "silicon", "compare", "coverage", "sweep"))
    args = parser.parse_args()
    if args.action == "compare":
        compare()
    elif args.action == "sweep":
        sweep()
    elif args.action == "coverage":
        run_view("fpga", coverage=True)
        coverage_figure()
    else:
        run_view(args.action, coverage=False)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
