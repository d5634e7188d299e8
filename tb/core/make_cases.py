#!/usr/bin/env python3
"""Write the core testbench's cancel-length case through the model's case generator."""

import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from sicmodel import channel  # noqa: E402

# Close a window in symbol 13 of every slot, which gives the longest cancel step. The window offset,
# subband, 1/lambda, 1/r and the P limits do not move the end of the step, so they keep their reset values.
LENGTH_REGISTERS = {"GUARD_MASK": 0x2001, "WINDOW_LEN": 1}


def core_length(directory, registers, seed):
    """A one-slot and a two-slot burst from the reset clear, so that the cancel
    steps give the fixed part and the cost of a slot."""
    leak = channel.Channel(channel.ChannelConfig(seed=seed))
    bursts = [
        {"slots": 1, "registers": registers,
         "channel": {"object": leak, "residual_delay": 8, "drift": False}},
        {"slots": 2, "registers": {},
         "channel": {"object": leak, "residual_delay": 8, "drift": True}},
    ]
    return gen_cases.run_bursts(directory, core_length.__doc__, bursts, seed=seed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--registers", default="{}",
                        help="JSON of register values that replace the default ones, for a sweep")
    parser.add_argument("--seed", type=int, default=1005)
    args = parser.parse_args()

    registers = dict(LENGTH_REGISTERS)
    registers.update(json.loads(args.registers))
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    print(f"writing {out} with {registers}")
    core_length(out, registers, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
