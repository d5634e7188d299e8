#!/usr/bin/env python3
"""Wrapper checks: lint, both views cycle for cycle, collisions, RAM mapping."""

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "fft" / "wrappers"
WRAPPERS = ROOT / "rtl" / "core" / "wrappers"
TESTBENCH = ROOT / "tb" / "wrappers" / "tb_wrappers.sv"
MAP_TOP = ROOT / "tb" / "wrappers" / "map_top.sv"
VIEWS = ("fpga", "silicon")

results = []


def report(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def run(command, cwd=None, timeout=900):
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    return done.returncode, done.stdout + done.stderr


def view_sources(view_dir):
    """Clock and SRAM wrappers of a view, with the silicon macro models."""
    patterns = ("sic_clk_*.sv", "sic_sram_*.sv", "sic_macro_*.sv")
    return sorted(str(path) for pattern in patterns for path in pathlib.Path(view_dir).glob(pattern))


def build_sim(view_dir, out_dir, defines=()):
    """Compile the testbench in Verilator and Icarus; return the two run commands."""
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = [str(TESTBENCH)] + view_sources(view_dir)
    flags = [f"-D{name}" for name in defines]
    code, text = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "3", "--Mdir",
                      str(out_dir / "verilator"), "--top-module", "tb_wrappers", "-o", "vsim"]
                     + flags + sources)
    if code:
        return None, text
    code, text = run(["iverilog", "-g2012", "-s", "tb_wrappers", "-o", str(out_dir / "isim")]
                     + flags + sources)
    if code:
        return None, text
    return {
        "verilator": [str(out_dir / "verilator" / "vsim")],
        "icarus": ["vvp", "-n", str(out_dir / "isim")],
    }, ""


def simulate(commands, simulator, trace):
    code, text = run(commands[simulator] + [f"+trace={trace}"], cwd=trace.parent)
    passed = code == 0 and re.search(r"^PASS$", text, re.M) is not None
    return passed, text


# Lint every view
for view in VIEWS:
    failures = []
    for source in view_sources(WRAPPERS / view):
        code, text = run(["verilator", "--lint-only", "-Wall", "-I" + str(WRAPPERS / view), source])
        if code:
            failures.append(pathlib.Path(source).name)
    report(f"lint {view} view", not failures, " ".join(failures))

# Simulate both views in both simulators
traces = {}
for view in VIEWS:
    commands, text = build_sim(WRAPPERS / view, BUILD / view)
    if commands is None:
        report(f"build {view} view", False, text.strip().splitlines()[-1] if text.strip() else "")
        continue
    for simulator in ("verilator", "icarus"):
        trace = BUILD / view / f"trace_{simulator}.txt"
        ok, text = simulate(commands, simulator, trace)
        report(f"{simulator} run, {view} view, against the reference memories", ok)
        traces[(view, simulator)] = trace if ok else None

for simulator in ("verilator", "icarus"):
    first, second = traces.get(("fpga", simulator)), traces.get(("silicon", simulator))
    same = bool(first and second and first.read_bytes() == second.read_bytes()
                and len(first.read_bytes()) > 0)
    report(f"{simulator}: both views cycle for cycle identical", same)

# Show that the comparison catches a flip-flop-made divided clock
mutant = BUILD / "mutant_flop_clock"
shutil.rmtree(mutant, ignore_errors=True)
shutil.copytree(WRAPPERS / "silicon", mutant / "rtl")
divider = mutant / "rtl" / "sic_clk_div.sv"
text = divider.read_text()
text = text.replace("  always_latch\n    if (!clk)\n      enable_latched = strobe & ce_in;",
                    "  always_ff @(posedge clk)\n    enable_latched <= (phase == PHASE_BITS'(DIV - 2)) & ce_in;")
text = text.replace("assign clk_out = clk & enable_latched;", "assign clk_out = enable_latched;")
divider.write_text(text)
commands, text = build_sim(mutant / "rtl", mutant / "sim")
if commands is None:
    report("flop-made clock is caught", False, "mutant did not build")
else:
    trace = mutant / "sim" / "trace_verilator.txt"
    simulate(commands, "verilator", trace)
    reference = traces.get(("fpga", "verilator"))
    caught = bool(reference and trace.exists() and trace.read_bytes() != reference.read_bytes())
    report("flop-made divided clock is caught by the trace comparison", caught)

# Show that a same-address read and write is flagged
for view in VIEWS:
    commands, text = build_sim(WRAPPERS / view, BUILD / f"collide_{view}", defines=("COLLIDE",))
    if commands is None:
        report(f"collision flagged, {view} view", False, "did not build")
        continue
    for simulator in ("verilator", "icarus"):
        trace = BUILD / f"collide_{view}" / f"trace_{simulator}.txt"
        code, text = run(commands[simulator] + [f"+trace={trace}"], cwd=trace.parent)
        flagged = "read and write of address" in text
        report(f"collision flagged, {simulator}, {view} view", flagged)


# Check the block RAM mapping and enables
def cone_inputs(module, bits):
    """Top-level input ports reached backwards from net bits through LUTs and carries."""
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("LUT4", "CCU2C", "PFUMX", "L6MUX21"):
            inputs = [bit for port, direction in cell["port_directions"].items() if direction == "input"
                      for bit in cell["connections"][port]]
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        drivers[bit] = inputs
    port_of = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of[bit] = name
    found, stack, seen = set(), list(bits), set()
    while stack:
        bit = stack.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if bit in port_of:
            found.add(port_of[bit])
        stack.extend(drivers.get(bit, []))
    return found


def check_mapping(view_dir, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "map.json"
    sources = " ".join(view_sources(view_dir) + [str(MAP_TOP)])
    script = (f"read_slang {sources} --top map_top; synth_ecp5 -nowidelut -top map_top; "
              f"tee -o {work / 'stat.txt'} stat; write_json {netlist}")
    code, text = run(["yosys", "-q", "-p", script], cwd=work)
    (work / "yosys.log").write_text(text)
    if code or not netlist.exists():
        return [f"yosys failed (see {work / 'yosys.log'})"]
    module = json.loads(netlist.read_text())["modules"]["map_top"]
    cells = module["cells"]
    problems = []
    count = {}
    for cell in cells.values():
        count[cell["type"]] = count.get(cell["type"], 0) + 1
    expected = {"DP16KD": 6, "TRELLIS_DPR16X4": 18}
    for kind, number in expected.items():
        if count.get(kind, 0) != number:
            problems.append(f"{count.get(kind, 0)} {kind}, expected {number}")
    if count.get("TRELLIS_FF", 0) > 36:
        problems.append(f"{count.get('TRELLIS_FF', 0)} flip-flops, expected at most 36")
    used = set()
    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                used.update(cell["connections"][port])
    for port in module["ports"].values():
        if port["direction"] == "output":
            used.update(port["bits"])
    enable_of = {"u_big": ("ce_big", "ce_big"), "u_sp": ("ce_sp", "ce_sp"),
                 "u_dual": ("ce_dual_write", "ce_dual_read")}
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        instance = next((key for key in enable_of if key in name), None)
        if instance is None:
            problems.append(f"block RAM {name} belongs to no wrapper")
            continue
        write_enable, read_enable = enable_of[instance]
        connection = cell["connections"]
        for side in "AB":
            clock = connection[f"CLK{side}"]
            if clock in (["0"], ["1"]):
                continue
            enables = cone_inputs(module, connection[f"CE{side}"])
            writes = connection[f"WE{side}"] not in (["0"],)
            if writes:
                enables |= cone_inputs(module, connection[f"WE{side}"])
                if write_enable not in enables:
                    problems.append(f"{name} port {side}: {write_enable} does not reach CE{side}/WE{side}")
            outputs = [bit for pin, bits in connection.items() if pin.startswith(f"DO{side}") for bit in bits]
            if any(bit in used for bit in outputs):
                read_cone = cone_inputs(module, connection[f"CE{side}"])
                if read_enable not in read_cone:
                    problems.append(f"{name} port {side}: {read_enable} does not reach CE{side}")
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_DPR16X4" and "ce_small" not in cone_inputs(module, cell["connections"]["WRE"]):
            problems.append(f"{name}: ce_small does not reach WRE")
        if cell["type"] == "TRELLIS_FF" and "ce_small" not in cone_inputs(module, cell["connections"]["CE"]):
            problems.append(f"{name}: ce_small does not reach the read register")
    return problems


problems = check_mapping(WRAPPERS / "fpga", BUILD / "map")
for problem in problems:
    print("  " + problem)
report("FPGA view maps to DP16KD and distributed RAM with ce on every enable", not problems)

# Show that the mapping check catches a read port without ce
mutant = BUILD / "mutant_read_enable"
shutil.rmtree(mutant, ignore_errors=True)
shutil.copytree(WRAPPERS / "fpga", mutant / "rtl")
memory = mutant / "rtl" / "sic_sram_1r1w_2c.sv"
memory.write_text(memory.read_text().replace("if (rce && re)", "if (re)"))
problems = check_mapping(mutant / "rtl", mutant / "map")
report("mapping check catches a read port without its enable", bool(problems),
       problems[0] if problems else "not caught")

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
