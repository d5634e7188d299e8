"""Gold-sequence pilots of both transmitters."""

import functools

import numpy as np

SEEDS = (0x1A2B3C4, 0x4D5E6F7)
WARM_UP = 1600
PILOT_AMPLITUDE = 8192
PILOT_TONES = 153
BITS_PER_SYMBOL = 306
SYMBOLS_PER_SLOT = 14
MAX_SLOTS = 80


def _lfsr(initial, taps, length):
    """Run x(n + 31) = xor of x(n + tap) from 31 initial bits for length bits."""
    bits = np.zeros(length + 31, dtype=np.uint8)
    bits[:31] = initial

    # step 28 bits at a time, the largest block whose taps are all known
    position = 0
    while position < length:
        block = min(28, length - position)
        value = np.zeros(block, dtype=np.uint8)
        for tap in taps:
            value ^= bits[position + tap:position + tap + block]
        bits[position + 31:position + 31 + block] = value
        position += block
    return bits[:length + 31]


def _x1(length):
    initial = np.zeros(31, dtype=np.uint8)
    initial[0] = 1
    return _lfsr(initial, (0, 3), length)


def _x2(seed, length):
    initial = np.array([(seed >> i) & 1 for i in range(31)], dtype=np.uint8)
    return _lfsr(initial, (0, 1, 2, 3), length)


@functools.lru_cache(maxsize=4)
def gold_sequence(transmitter, length=BITS_PER_SYMBOL * SYMBOLS_PER_SLOT * MAX_SLOTS):
    """c_a(n) for n = 0..length - 1 as a uint8 array."""
    total = length + WARM_UP
    x1 = _x1(total)
    x2 = _x2(SEEDS[transmitter], total)
    sequence = x1[WARM_UP:WARM_UP + length] ^ x2[WARM_UP:WARM_UP + length]
    sequence.flags.writeable = False
    return sequence


def warm_up_states():
    """States of x1 and of both x2 registers after the 1,600 warm-up steps.

    Each state is a 31-bit int whose bit i is x(1600 + i), the layout of the
    seed, so a generator loaded with it continues at c_a(0).  Returns
    (x1_state, (x2_state_0, x2_state_1)).
    """
    def pack(bits):
        return sum(int(bit) << i for i, bit in enumerate(bits[WARM_UP:WARM_UP + 31]))

    x1 = _x1(WARM_UP)
    x2 = tuple(pack(_x2(seed, WARM_UP)) for seed in SEEDS)
    return pack(x1), x2


def unit_pilots(slot, symbol):
    """Unit pilots u_a of slot and symbol as a complex array (2, 153) of +-1 +-1j."""
    return unit_pilots_block(np.array([slot]), np.array([symbol]))[0]


def unit_pilots_block(slots, symbols):
    """Unit pilots for arrays of slot and symbol indices, shape (..., 2, 153) complex."""
    slots = np.asarray(slots)
    symbols = np.asarray(symbols)
    base = BITS_PER_SYMBOL * (SYMBOLS_PER_SLOT * slots + symbols)
    index_i = base[..., None] + 2 * np.arange(PILOT_TONES)
    length = int(np.max(index_i)) + 2 if index_i.size else 0
    result = []
    for transmitter in range(2):
        sequence = gold_sequence(transmitter, max(length, BITS_PER_SYMBOL * SYMBOLS_PER_SLOT * MAX_SLOTS))
        real = 1 - 2 * sequence[index_i].astype(np.int64)
        imag = 1 - 2 * sequence[index_i + 1].astype(np.int64)
        result.append(real + 1j * imag)
    return np.stack(result, axis=-2)


def pilot_values(slot, symbol):
    """Transmitted pilots p_a = 8,192 u_a, shape (2, 153) complex."""
    return PILOT_AMPLITUDE * unit_pilots(slot, symbol)
