#!/usr/bin/env python3
"""Plant faults in copies of the CDC library and check that the testbench catches each."""

import pathlib
import shutil
import subprocess
import sys

MUTANTS = [
    ("reset of one side does not reach the other", "cdc_reset_link.sv",
     "assign both_rst_n = a_rst_n & b_rst_n;", "assign both_rst_n = a_rst_n;"),
    ("side opens without waiting for the far half", "cdc_reset_link.sv",
     ".d(b_reset_n), .q(a_up)", ".d(1'b1), .q(a_up)"),
    ("binary write pointer crosses", "cdc_fifo.sv",
     "wr_gray     <= to_gray(wr_ptr_plus);", "wr_gray     <= wr_ptr_plus;"),
    ("full flag one word late", "cdc_fifo.sv",
     "wr_level_q  <= wr_ptr_plus - rd_seen;", "wr_level_q  <= wr_ptr - rd_seen;"),
    ("pointer synchronizer not held while the far half is down", "cdc_fifo.sv",
     "if (!wr_reset_n || !wr_up) begin", "if (!wr_reset_n) begin"),
    ("handshake ready ignores the acknowledge", "cdc_handshake.sv",
     "assign src_ready = src_up & (ack_sync == request);", "assign src_ready = src_up;"),
    ("handshake data move while a request is open", "cdc_handshake.sv",
     "    end else if (src_valid && src_ready) begin\n      request   <= ~request;\n      hold_data <= src_data;",
     "    end else begin\n      hold_data <= src_data;\n      if (src_valid && src_ready) request <= ~request;"),
    ("pulse accepted while the crossing is closed", "cdc_pulse.sv",
     "else if (src_pulse && src_up)", "else if (src_pulse)"),
]


def main() -> int:
    root = pathlib.Path(__file__).resolve().parents[2]
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else root / "build" / "sdram" / "cdc_mutants")
    caught = 0
    missed = 0
    for index, (name, filename, old, new) in enumerate(MUTANTS):
        work = build / f"m{index}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        for source in (root / "rtl" / "lib").glob("*.sv"):
            shutil.copy(source, work)
        target = work / filename
        text = target.read_text()
        if old not in text:
            print(f"FAIL  {name}: pattern not found in {filename}", flush=True)
            missed += 1
            continue
        target.write_text(text.replace(old, new, 1))

        # build and run the testbench on the faulty copy
        compile_cmd = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "3",
                       "--top-module", "tb_cdc", "-Mdir", str(work / "obj"), "-o", "tb_cdc"]
        compile_cmd += sorted(str(p) for p in work.glob("*.sv")) + [str(root / "tb" / "cdc" / "tb_cdc.sv")]
        built = subprocess.run(compile_cmd, capture_output=True, text=True)
        if built.returncode != 0:
            print(f"FAIL  {name}: does not build", flush=True)
            missed += 1
            continue
        run = subprocess.run([str(work / "obj" / "tb_cdc"), "+verilator+quiet"], capture_output=True, text=True,
                             timeout=600)
        lines = run.stdout.strip().splitlines()
        summary = lines[-1] if lines else ""
        if summary.endswith(" 0 failed") or not summary.endswith("failed"):
            print(f"FAIL  {name}: not caught ({summary or 'no summary'})", flush=True)
            missed += 1
        else:
            print(f"pass  {name}: caught ({summary})", flush=True)
            caught += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
