#!/usr/bin/env python3
"""Cancellation depth runs of the model on the channel model."""

import argparse
import json
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sicmodel import channel, core, depth, frame  # noqa: E402

GUARD_FLOOR_DB = 50.0
BOUND_MARGIN_DB = 1.5

REGISTERS = {
    "GUARD_MASK": 0x0081, "WINDOW_LEN": 2, "LAMBDA_INV": 0x2052C, "NOISE_INV": 0xFFFF,
    "P_INIT": 0x10000000, "P_MIN": 0x10, "P_MAX": 0x10000000, "WINDOW_OFFSET": 8,
    "SUBBAND_START": 0, "SUBBAND_LEN": 612,
}


def run_chain(config, registers, bursts, slots, residual_delay, seed, drift=False):
    """Chained bursts on one model; returns the depth figures of every burst."""
    model = core.CoreModel(registers)
    leak = channel.Channel(config)
    rng = np.random.default_rng(seed)
    rows = []
    for burst in range(bursts):
        if drift and burst > 0:
            leak.drift()
        tones = channel.host_tones(rng, slots)
        tx = model.modulate(tones, registers, slots)
        shadow = model.shadow
        received = leak.receive(tx, residual_delay, shadow["WINDOW_OFFSET"], shadow["GUARD_MASK"])
        result = model.cancel(received["capture"], tones)

        # measure from the first slot with a set in use
        applied = model.taps["slot_applied"]
        first = applied.index(True) if True in applied else slots
        y = model.taps["y"]
        u = depth.clean_tones(received["clean"], slots, shadow["WINDOW_OFFSET"])
        data = depth.measured_cells(slots, shadow["GUARD_MASK"], first)
        guard = depth.measured_cells(slots, shadow["GUARD_MASK"], first, guard=True)
        start, length = config.uplink_start, config.uplink_length
        inner = np.arange(frame.TONES) < 608
        groups = []
        for low in range(first, slots, 10):
            cells = data.copy()
            cells[:low] = False
            cells[low + 10:] = False
            groups.append({"slots": [low, min(low + 10, slots) - 1],
                           "leakage_db": depth.leakage_depth(y, result, cells, start, length)})
        rows.append({
            "burst": burst, "first_slot": first, "slot_groups": groups,
            "leakage_db": depth.leakage_depth(y, result, data, start, length),
            "leakage_below_608_db": depth.leakage_depth(y, result, data, start, length, inner),
            "subband_db": depth.subband_depth(y, result, u, data, start, length),
            "guard_db": depth.leakage_depth(y, result, guard, start, length),
        })
    return rows, leak


def interpolation_bound(leak, residual_delay, tones=frame.TONES):
    """Depth left by linear interpolation of the exact response across four tones.

    Tones at and above the tones argument are left out of the figure.
    """
    response = leak.response(residual_delay)
    pilots = response[..., frame.PILOT_POSITIONS]
    interpolated = np.zeros_like(response)
    for t in range(frame.TONES):
        j, d = divmod(t, 4)
        if j < frame.PILOT_TONES - 1:
            interpolated[..., t] = ((4 - d) * pilots[..., j] + d * pilots[..., j + 1]) / 4
        else:
            interpolated[..., t] = pilots[..., frame.PILOT_TONES - 1]
    error = np.sum(np.abs(response - interpolated)[..., :tones] ** 2)
    return 10 * np.log10(np.sum(np.abs(response[..., :tones]) ** 2) / error)


def show(label, rows):
    for row in rows:
        print(f"  {label} burst {row['burst']}: leakage {row['leakage_db']:.1f} dB "
              f"({row['leakage_below_608_db']:.1f} dB below tone 608), "
              f"subband {row['subband_db']:.1f} dB, guard {row['guard_db']:.1f} dB", flush=True)
        if row["burst"] == 0:
            groups = ", ".join(f"{g['slots'][0]}-{g['slots'][1]}: {g['leakage_db']:.1f}" for g in row["slot_groups"])
            print(f"    leakage by slots {groups}", flush=True)


def check(figures):
    """Consistency checks of the figures; returns (passed, failed)."""
    results = []
    converged = figures["fixed"]["rows"][1:]
    every_row = converged + [row for run in figures["drift"] for row in run["rows"]] + figures["sweep"]
    finite = all(np.isfinite(row[key]) for row in every_row
                 for key in ("leakage_db", "subband_db", "guard_db"))
    results.append(("every figure finite", finite))

    # Pilot cells carry no interpolation error, so they must cancel down to the rounding floor.
    guard = min(row["guard_db"] for row in converged + figures["sweep"])
    results.append((f"guard depth at least {GUARD_FLOOR_DB} dB (lowest {guard:.1f} dB)", guard >= GUARD_FLOOR_DB))

    # Where interpolation limits the depth, the model must follow the bound.
    limited = [row for row in figures["sweep"] if row["interpolation_bound_below_608_db"] < 50.0]
    worst = max((abs(row["leakage_below_608_db"] - row["interpolation_bound_below_608_db"]) for row in limited),
                default=float("inf"))
    results.append((f"sweep within {BOUND_MARGIN_DB} dB of the interpolation bound (worst {worst:.2f} dB)",
                    worst <= BOUND_MARGIN_DB))

    for label, ok in results:
        print(f"  {'pass' if ok else 'FAIL'}: {label}")
    passed = sum(ok for _, ok in results)
    return passed, len(results) - passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/model/depth", help="output directory")
    parser.add_argument("--slots", type=int, default=80)
    parser.add_argument("--bursts", type=int, default=6)
    parser.add_argument("--delays", default="0:41:2", help="start:stop:step of the residual delay sweep")
    parser.add_argument("--noise-dbfs", type=float, default=-80.0, help="receive noise level")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    figures = {"registers": REGISTERS, "slots": args.slots}
    started = time.time()

    print(f"fixed loop delay, {args.bursts} chained bursts of {args.slots} slots")
    config = channel.ChannelConfig(seed=31, noise_dbfs=args.noise_dbfs)
    rows, leak = run_chain(config, REGISTERS, args.bursts, args.slots, 8, seed=41)
    show("fixed", rows)
    figures["fixed"] = {"residual_delay": 8, "channel": vars(config), "rows": rows,
                        "interpolation_bound_db": interpolation_bound(leak, 8),
                        "interpolation_bound_below_608_db": interpolation_bound(leak, 8, 608)}
    print(f"  interpolation bound {figures['fixed']['interpolation_bound_db']:.1f} dB "
          f"({figures['fixed']['interpolation_bound_below_608_db']:.1f} dB below tone 608)")

    print("fixed loop delay, LAMBDA_INV 0x238E4, two chained bursts")
    rows, _ = run_chain(config, dict(REGISTERS, LAMBDA_INV=0x238E4), 2, args.slots, 8, seed=41)
    show("fixed", rows)
    figures["fixed_fast"] = {"lambda_inv": 0x238E4, "rows": rows}

    figures["drift"] = []
    for drift_db, lambda_inv in ((-30.0, 0x2052C), (-20.0, 0x2052C), (-20.0, 0x238E4)):
        print(f"drift {drift_db} dB per burst, LAMBDA_INV 0x{lambda_inv:X}")
        config = channel.ChannelConfig(seed=32, drift_db=drift_db, noise_dbfs=args.noise_dbfs)
        registers = dict(REGISTERS, LAMBDA_INV=lambda_inv)
        rows, _ = run_chain(config, registers, args.bursts, args.slots, 8, seed=42, drift=True)
        show("drift", rows)
        figures["drift"].append({"drift_db": drift_db, "lambda_inv": lambda_inv, "rows": rows})

    start, stop, step = (int(value) for value in args.delays.split(":"))
    print(f"residual delay sweep {start}..{stop - 1} step {step}, two bursts, second burst measured")
    figures["sweep"] = []
    for residual_delay in range(start, stop, step):
        config = channel.ChannelConfig(seed=33, noise_dbfs=args.noise_dbfs)
        rows, leak = run_chain(config, REGISTERS, 2, args.slots, residual_delay, seed=43)
        bound = interpolation_bound(leak, residual_delay)
        inner_bound = interpolation_bound(leak, residual_delay, 608)
        row = dict(rows[-1], residual_delay=residual_delay, interpolation_bound_db=bound,
                   interpolation_bound_below_608_db=inner_bound)
        figures["sweep"].append(row)
        print(f"  tau {residual_delay:2d}: leakage {row['leakage_db']:.1f} dB "
              f"({row['leakage_below_608_db']:.1f} below 608), subband {row['subband_db']:.1f} dB, "
              f"guard {row['guard_db']:.1f} dB, bound {bound:.1f} dB ({inner_bound:.1f} below 608)", flush=True)

    (out / "depth.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"written {out / 'depth.json'} in {time.time() - started:.0f} s")
    passed, failed = check(figures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
