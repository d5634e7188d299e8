#!/usr/bin/env python3
# USB and host port equivalence against a baseline commit

import argparse
import re
import subprocess
import sys
from pathlib import Path

LIB = ["rtl/shell/shell_host_pkg.sv", "rtl/lib/lib_reset_sync.sv", "rtl/lib/lib_sync_bit.sv",
       "rtl/lib/cdc_reset_link.sv", "rtl/lib/cdc_handshake.sv"]
CELLS = ["tb/models/ecp5/" + name for name in ("BB.v", "OFS1P3IX.v", "OFS1P3JX.v", "IFS1P3IX.v", "IFS1P3JX.v")]

# The packet engine writes its opcode flags only together with the header, from the same word, and
# resets both to values that agree. Each flag can therefore be replaced by its decode of the header,
# which the first two runs prove for both versions, and the two decoded copies are then compared.
FLAGS = {
    "count_zero":   "header[15:0] == '0",
    "op_reg_write": "header[31:24] == OP_REG_WRITE",
    "op_reg_read":  "header[31:24] == OP_REG_READ",
    "op_mem_write": "header[31:24] == OP_MEM_WRITE",
    "op_register":  "header[31:24] == OP_REG_WRITE || header[31:24] == OP_REG_READ",
    "op_memory":    "header[31:24] == OP_MEM_WRITE || header[31:24] == OP_MEM_READ",
    "op_trace":     "header[31:24] == OP_TRACE_READ",
    "known_opcode": "header[31:24] >= OP_REG_WRITE && header[31:24] <= OP_TRACE_READ",
}

EQUIV_SCRIPT = """read_slang --top {gold} {gold_files}
rename {gold} keep_gold
read_slang --top {gate} {gate_files}
rename keep_gold {gold}
setattr -mod -unset top {gold} {gate}
proc
memory -nomap
memory_map
flatten
tribuf -formal
opt_clean
async2sync
dffunmap
equiv_make {gold} {gate} equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
"""


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def rename(source, old, new):
    text, count = re.subn(rf"^module {old}\b", f"module {new}", source, count=1, flags=re.M)
    if count != 1:
        fail(f"module {old} not found")
    return text


def decode_flags(source):
    for flag in FLAGS:
        source, count = re.subn(rf"\n\s*{flag}\s*<=[^;]*;", "\n", source)
        if count != 2:
            fail(f"expected a reset and a header write of {flag}, found {count} writes")
    decodes = "".join(f"  assign {flag} = {expression};\n" for flag, expression in FLAGS.items())
    anchor = "  assign is_write"
    if anchor not in source:
        fail("is_write assignment not found")
    return source.replace(anchor, decodes + anchor, 1)


def plant(source, old, new):
    if old not in source:
        fail(f"planted fault site not found: {old}")
    return source.replace(old, new, 1)


def equivalent(work, name, gold, gold_file, gate, gate_file, cells=()):
    script = work / f"{name}.ys"
    log = work / f"{name}.log"
    script.write_text(EQUIV_SCRIPT.format(gold=gold, gate=gate,
                                          gold_files=" ".join(LIB + [str(gold_file)] + list(cells)),
                                          gate_files=" ".join(LIB + [str(gate_file)] + list(cells))))
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                         timeout=1800)
    text = log.read_text() if log.exists() else ""
    if "Equivalence successfully proven!" in text and run.returncode == 0:
        return True, "proven"
    unproven = re.search(r"Found (\d+) unproven \$equiv cells in 'equiv_status -assert'", text)
    if unproven:
        return False, f"{unproven.group(1)} points unproven"
    fail(f"{name}: yosys ended without a verdict (exit {run.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--work", default="build/host/equiv")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # fetch the baseline sources
    print(f"equiv: baseline {options.base}")
    files = {}
    for unit in ("shell_usb_fifo", "shell_host"):
        shown = subprocess.run(["git", "show", f"{options.base}:rtl/shell/{unit}.sv"], capture_output=True, text=True)
        if shown.returncode != 0:
            fail(f"git show of {unit} at {options.base}: {shown.stderr.strip()}")
        files[f"base_{unit}"] = rename(shown.stdout, unit, f"base_{unit}")
        files[f"this_{unit}"] = rename(Path(f"rtl/shell/{unit}.sv").read_text(), unit, f"this_{unit}")

    # write the decoded host copies and the planted faults
    files["base_host_decoded"] = rename(decode_flags(files["base_shell_host"]), "base_shell_host", "base_host_decoded")
    files["this_host_decoded"] = rename(decode_flags(files["this_shell_host"]), "this_shell_host", "this_host_decoded")
    files["plant_usb_fifo"] = rename(plant(files["this_shell_usb_fifo"],
                                           "pending_if_held = tx_unsent != (TX_BITS + 1)'(1);",
                                           "pending_if_held = tx_unsent != (TX_BITS + 1)'(2);"),
                                     "this_shell_usb_fifo", "plant_usb_fifo")
    files["plant_host_decoded"] = rename(plant(files["this_host_decoded"], "op_memory ? argument2[23:0]",
                                               "op_memory ? {8'd0, argument2[15:0]}"),
                                         "this_host_decoded", "plant_host_decoded")
    paths = {}
    for name, text in files.items():
        paths[name] = work / f"{name}.sv"
        paths[name].write_text(text)

    # run every comparison, the planted ones last
    runs = [
        ("usb_fifo", "base_shell_usb_fifo", "this_shell_usb_fifo", CELLS, True),
        ("host_this_flags", "this_shell_host", "this_host_decoded", (), True),
        ("host_base_flags", "base_shell_host", "base_host_decoded", (), True),
        ("host_decoded", "base_host_decoded", "this_host_decoded", (), True),
        ("plant_usb_fifo", "base_shell_usb_fifo", "plant_usb_fifo", CELLS, False),
        ("plant_host", "base_host_decoded", "plant_host_decoded", (), False),
    ]
    passed = failed = 0
    for name, gold, gate, cells, expect in runs:
        print(f"equiv: {name}: {gold} against {gate}", flush=True)
        proven, verdict = equivalent(work, name, gold, paths[gold], gate, paths[gate], cells)
        if proven == expect:
            passed += 1
            print(f"PASS  {name}: {verdict}")
        else:
            failed += 1
            print(f"FAIL  {name}: {verdict}, expected {'proven' if expect else 'unproven'}")
    print(f"equiv: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
