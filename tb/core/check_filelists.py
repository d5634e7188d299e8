#!/usr/bin/env python3
"""Check that the two core file lists differ only in the wrapper view."""

import pathlib
import re
import sys

WRAPPER = re.compile(r"^rtl/core/wrappers/(fpga|silicon)/(\w+)\.sv$")


def read_list(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def split(lines, view):
    common, wrappers, errors = [], {}, []
    for line in lines:
        match = WRAPPER.match(line)
        if match:
            if match.group(1) != view:
                errors.append(f"{line}: wrapper of the other view")
            wrappers[match.group(2)] = line
        else:
            common.append(line)
    return common, wrappers, errors


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    fpga_path = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else root / "rtl/core/core_fpga.f"
    silicon_path = pathlib.Path(sys.argv[3]) if len(sys.argv) > 3 else root / "rtl/core/core_silicon.f"
    passed = failed = 0

    def report(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        passed += ok
        failed += not ok

    fpga = read_list(fpga_path)
    silicon = read_list(silicon_path)
    fpga_common, fpga_wrappers, fpga_errors = split(fpga, "fpga")
    silicon_common, silicon_wrappers, silicon_errors = split(silicon, "silicon")

    report(not fpga_errors and not silicon_errors, "each list names only its own view's wrappers "
           + "; ".join(fpga_errors + silicon_errors))
    report(fpga_common == silicon_common, "both lists hold the same core files in the same order")
    missing = sorted(set(fpga_wrappers) ^ set(silicon_wrappers))
    # the silicon view adds its macro models, which the FPGA view does not need
    missing = [name for name in missing if not name.startswith("sic_macro_")]
    report(not missing, "both views hold the same wrapper modules " + " ".join(missing))
    absent = [line for line in fpga + silicon if not (root / line).is_file()]
    report(not absent, "every listed file exists " + " ".join(sorted(set(absent))))
    packages = [index for index, line in enumerate(fpga_common) if line.endswith("_pkg.sv")]
    report(packages == list(range(len(packages))), "packages come first")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
