#!/usr/bin/env python3
"""Write a variant of the core_length case with other register values, for the cancel-length sweep."""

import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--registers", default="{}",
                        help="JSON of register values that replace those of the case's first burst")
    args = parser.parse_args()

    registers = json.loads(args.registers)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    print(f"writing {out} with {dict(gen_cases.LENGTH_REGISTERS, **registers)}")
    gen_cases.core_length(out, registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
