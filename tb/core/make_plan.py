#!/usr/bin/env python3
"""Write the core testbench plan from the model's case files."""

import argparse
import json
import pathlib
import sys

REGISTERS = {
    "GUARD_MASK": 0x010, "WINDOW_LEN": 0x014, "LAMBDA_INV": 0x018, "NOISE_INV": 0x01C,
    "P_INIT": 0x020, "P_MIN": 0x024, "P_MAX": 0x028, "WINDOW_OFFSET": 0x02C,
    "SUBBAND_START": 0x030, "SUBBAND_LEN": 0x034, "PROBE_SEL": 0x038,
}


class Plan:
    def __init__(self, cases, phase):
        self.cases = cases
        self.phase = phase
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def load(self, case, index):
        burst = self.cases[case]["bursts"][index]
        path = self.cases[case]["path"] / burst["directory"]
        slots = burst["slots"]
        self.add(f"load {path} {slots} {burst['result_tones']}")
        return burst

    def registers(self, burst):
        for name, value in burst["registers"].items():
            self.add(f"write {REGISTERS[name]:03x} {value:08x}")


def read_case(root, name):
    path = root / name
    manifest = json.loads((path / "case.json").read_text())
    manifest["path"] = path
    return manifest


def chain_scenario(plan):
    """The chained bursts with stalls, register writes during steps, an abort,
    a clear during a fusion pass and a core reset in mid-traffic."""
    case = "core_chain2x4"
    plan.add("# chained four-slot bursts")
    plan.add("reset")
    plan.add("stalls 1")

    # first burst, registers changed during both steps
    burst = plan.load(case, 0)
    plan.registers(burst)
    plan.add("clear")
    plan.add(f"modulate {burst['slots']} junk")
    plan.add("cancel junk")
    plan.add("state")
    plan.add(f"counts {burst['slots_done']} {burst['windows_done']}")

    # second burst, aborted early in its cancel step, then run again in full
    burst = plan.load(case, 1)
    plan.registers(burst)
    plan.add(f"modulate {burst['slots']} abort 30000")
    plan.add(f"modulate {burst['slots']}")
    plan.add("cancel abort 40")
    plan.add(f"counts {plan.cases[case]['bursts'][0]['slots_done']} {plan.cases[case]['bursts'][0]['windows_done']}")
    plan.add(f"modulate {burst['slots']}")
    plan.add("cancel clear_in_pass")
    plan.add("state")
    plan.add(f"counts {burst['slots_done']} {burst['windows_done']}")
    plan.add("cleared")
    plan.add("probe")

    # the clear made the state of a fresh first burst
    first = plan.load(case, 0)
    plan.registers(first)
    plan.add(f"modulate {first['slots']}")
    plan.add("cancel")
    plan.add("state")
    plan.add(f"counts {burst['slots_done'] + first['slots_done']} {burst['windows_done'] + first['windows_done']}")

    # core reset in the middle of a modulate step
    plan.add(f"modulate {first['slots']} reset 20000")


def case_bursts(plan, case, cancel_lines):
    """Every burst of a case in order: registers, clear, modulate, the cancel lines, state and counts."""
    for index, burst in enumerate(plan.cases[case]["bursts"]):
        plan.load(case, index)
        plan.registers(burst)
        if burst["clear"]:
            plan.add("clear")
        plan.add(f"modulate {burst['slots']}")
        for line in cancel_lines:
            plan.add(line)
        plan.add("state")
        plan.add(f"counts {burst['slots_done']} {burst['windows_done']}")


def edge_scenario(plan):
    """The edge-value bursts from reset, with stalls."""
    case = "core_edge"
    plan.add("# edge values")
    plan.add("reset")
    plan.add("stalls 1")
    case_bursts(plan, case, ["cancel"])


def overrun_scenario(plan):
    """A fusion pass held back until the next window closes."""
    case = "core_edge"
    plan.add("# fusion overrun")
    plan.add("reset")
    plan.add("stalls 0")
    burst = plan.load(case, 0)
    plan.registers(burst)
    plan.add(f"modulate {burst['slots']}")
    plan.add("cancel overrun")


def length_bursts(plan):
    """The one-slot and two-slot cancel steps of the length case, each bounded,
    and the clocks that the second slot adds. A cancel command taken on a
    divided edge gives the longest step."""
    case_bursts(plan, "core_length", [f"phase {plan.phase}", "cancel length"])
    plan.add("slotclocks 1 2")


def length_scenario(plan):
    """Cancel steps with a window closing in the last symbol, after a reset
    in mid-traffic as in the other scenarios."""
    plan.add("# cancel-step length")
    plan.add("reset")
    plan.add("stalls 0")
    length_bursts(plan)


def cold_scenario(plan):
    """A reset from the power-up state with root_ce high, a long idle time and
    then the first steps, which are those of the length case."""
    plan.add("# cold reset")
    plan.add("stalls 0")
    plan.add("coldreset 16 5000")
    length_bursts(plan)


SCENARIOS = {"chain": chain_scenario, "edge": edge_scenario, "overrun": overrun_scenario,
             "length": length_scenario, "cold": cold_scenario}
CASES = {"chain": ["core_chain2x4"], "edge": ["core_edge"], "overrun": ["core_edge"],
         "length": ["core_length"], "cold": ["core_length"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="case folder")
    parser.add_argument("--generated", help="folder of case variants from tb/core/make_cases.py, searched first")
    parser.add_argument("--phase", type=int, default=0, choices=range(8),
                        help="clocks from a divided edge to the cancel command of the length case")
    parser.add_argument("--out", required=True, help="plan file to write")
    parser.add_argument("scenarios", nargs="+", choices=sorted(SCENARIOS))
    args = parser.parse_args()

    roots = [pathlib.Path(args.cases).resolve()]
    if args.generated:
        roots.insert(0, pathlib.Path(args.generated).resolve())
    cases = {}
    for name in sorted({case for scenario in args.scenarios for case in CASES[scenario]}):
        found = [root for root in roots if (root / name / "case.json").exists()]
        if not found:
            print(f"missing case {name} under {' or '.join(str(root) for root in roots)}")
            return 1
        cases[name] = read_case(found[0], name)

    plan = Plan(cases, args.phase)
    for name in args.scenarios:
        SCENARIOS[name](plan)
    plan.add("end")
    pathlib.Path(args.out).write_text("\n".join(plan.lines) + "\n")
    print(f"wrote {len(plan.lines)} plan lines to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
