#!/usr/bin/env python3
"""Fusion unit checks: lint, reciprocal, and the unit testbench on both views."""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "fusion"
CORE = ROOT / "rtl" / "core"
TB = ROOT / "tb" / "fusion"
CASES = ("fusion_random", "fusion_singular", "fusion_limits", "fusion_no_pilots", "fusion_banks",
         "fusion_edge")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

totals = [0, 0]


def report(name, ok, detail=""):
    totals[0 if ok else 1] += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def run(command, timeout=1800):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    return done.returncode, done.stdout + done.stderr


def sources(view):
    files = [CORE / "sic_fusion_pkg.sv"]
    if view == "silicon":
        files.append(CORE / "wrappers" / "silicon" / "sic_macro_2p.sv")
    files += [CORE / "wrappers" / view / "sic_sram_1r1w.sv", CORE / "wrappers" / view / "sic_recip.sv",
              CORE / "sic_fusion_mul.sv", CORE / "sic_fusion_update.sv", CORE / "sic_fusion.sv"]
    return [str(path) for path in files]


def compile_bench(top, view, files):
    out = BUILD / f"{top}_{view}"
    code, text = run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSED",
                      "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-j", "3", "--top-module", top,
                      "-Mdir", str(out), "-o", top] + files)
    if code:
        print(text[-3000:])
        return None
    return out / top


def simulate(name, command, log):
    """Run one simulation, echo its verdicts and fold its summary into the totals."""
    code, text = run(command)
    log.write_text(text)
    for line in text.splitlines():
        if line.startswith(("PASS", "FAIL", "  ")):
            print(f"  {name}: {line.strip()}", flush=True)
    found = SUMMARY.findall(text)
    if code or not found:
        report(name, False, f"exit {code}, {'no' if not found else 'a'} summary line, see {log}")
        return
    passed, failed = (int(value) for value in found[-1])
    report(name, failed == 0 and passed > 0, f"{passed} passed, {failed} failed")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)

    # Lint both views with every warning on
    for view in ("fpga", "silicon"):
        code, text = run(["verilator", "--lint-only", "-Wall", "--top-module", "sic_fusion"] + sources(view))
        clean = code == 0 and "%Warning" not in text
        report(f"lint {view} view", clean, "" if clean else text.strip()[-2000:])

    # Every mantissa through both reciprocal views
    for view in ("fpga", "silicon"):
        binary = compile_bench("tb_recip", view, [str(CORE / "sic_fusion_pkg.sv"),
                                                  str(CORE / "wrappers" / view / "sic_recip.sv"),
                                                  str(TB / "tb_recip.sv")])
        if binary is None:
            report(f"reciprocal {view} view", False, "build failed")
            continue
        simulate(f"reciprocal {view}", [str(binary)], BUILD / f"recip_{view}.log")

    # Cases from the model
    code, text = run([sys.executable, str(TB / "gen_fusion_cases.py"), str(BUILD / "cases")])
    print(text.strip(), flush=True)
    report("case generation", code == 0)
    if code:
        return

    # FPGA view with stalls, silicon view without
    for view, stall in (("fpga", 20), ("silicon", 0)):
        binary = compile_bench("tb_fusion", view, sources(view) + [str(TB / "tb_fusion.sv")])
        if binary is None:
            report(f"testbench {view} view", False, "build failed")
            continue
        for case in CASES:
            simulate(f"{case} {view}", [str(binary), f"+case={BUILD / 'cases' / (case + '.txt')}",
                                        f"+stall={stall}"], BUILD / f"{case}_{view}.log")

    # Four-state runs of two cases in Icarus
    binary = BUILD / "tb_fusion_icarus"
    code, text = run(["iverilog", "-g2012", "-s", "tb_fusion", "-o", str(binary)]
                     + sources("fpga") + [str(TB / "tb_fusion.sv")])
    if code:
        print(text[-3000:])
        report("testbench in Icarus", False, "build failed")
        return
    for case in ("fusion_banks", "fusion_limits"):
        simulate(f"{case} icarus", ["vvp", "-n", str(binary), f"+case={BUILD / 'cases' / (case + '.txt')}",
                                    "+stall=20"], BUILD / f"{case}_icarus.log")


if __name__ == "__main__":
    main()
    print(f"{totals[0]} passed, {totals[1]} failed")
    sys.exit(1 if totals[1] or not totals[0] else 0)
