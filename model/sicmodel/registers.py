"""Core register map, reset values and the shadow copy."""

# name: (byte address, reset value, field width)
REGISTERS = {
    "CORE_ID": (0x000, 0x5C1C0001, 32),
    "CORE_CTRL": (0x004, 0, 1),
    "CORE_STATUS": (0x008, 0, 7),
    "GUARD_MASK": (0x010, 0x0001, 14),
    "WINDOW_LEN": (0x014, 2, 5),
    "LAMBDA_INV": (0x018, 0x2052C, 18),
    "NOISE_INV": (0x01C, 0x1000, 16),
    "P_INIT": (0x020, 0x01000000, 31),
    "P_MIN": (0x024, 0x00000010, 31),
    "P_MAX": (0x028, 0x10000000, 31),
    "WINDOW_OFFSET": (0x02C, 8, 7),
    "SUBBAND_START": (0x030, 255, 10),
    "SUBBAND_LEN": (0x034, 102, 10),
    "PROBE_SEL": (0x038, 0, 4),
    "SLOTS_DONE": (0x040, 0, 32),
    "WINDOWS_DONE": (0x044, 0, 32),
    "COEF_STATE": (0x048, 0, 5),
    "FUSION_CYCLES": (0x04C, 0, 32),
}

SHADOWED = (
    "GUARD_MASK", "WINDOW_LEN", "LAMBDA_INV", "NOISE_INV", "P_MIN", "P_MAX",
    "WINDOW_OFFSET", "SUBBAND_START", "SUBBAND_LEN",
)

MAX_SLOTS = 80


def reset_values():
    """Dict of every read-write register at its reset value."""
    return {name: REGISTERS[name][1] for name in SHADOWED + ("P_INIT", "PROBE_SEL")}


def written(regs):
    """Register values as the register bank holds them: reset values for
    missing names, and each value cut to its field width."""
    values = reset_values()
    for name, value in (regs or {}).items():
        if name not in REGISTERS:
            raise KeyError(f"unknown core register {name}")
        values[name] = int(value) & ((1 << REGISTERS[name][2]) - 1)
    return values


def shadow_copy(regs, slots):
    """The copy taken when a modulate step starts, with the limits applied.

    slots is the burst length from the start command (7 bits).
    """
    values = written(regs)
    shadow = {name: values[name] for name in SHADOWED}
    shadow["WINDOW_LEN"] = min(max(shadow["WINDOW_LEN"], 1), 16)
    shadow["WINDOW_OFFSET"] = min(shadow["WINDOW_OFFSET"], 72)
    shadow["SUBBAND_START"] = min(shadow["SUBBAND_START"], 611)
    shadow["SUBBAND_LEN"] = min(max(shadow["SUBBAND_LEN"], 1), 612 - shadow["SUBBAND_START"])
    shadow["SLOTS"] = min(max(int(slots) & 0x7F, 1), MAX_SLOTS)
    return shadow
