"""16QAM channel with persistent quarter-turn phase slips, AWGN and 4-bit max-log LLRs."""

import numpy as np

from . import matrix

SYMBOLS_PER_COLUMN = matrix.SIZE // 4
LLR_MIN = -8
LLR_MAX = 7
DEFAULT_SCALE = 0.25

# Quadrant index k for the quadrant bits (bit 0, bit 1): k = 0 for (0, 0), 1 for (1, 0),
# 2 for (1, 1), 3 for (0, 1), so that j^k puts the point in the quadrant the signs give.
QUADRANT = np.array([[0, 3], [1, 2]])


def base_point(bit2, bit3):
    """First-quadrant point: bit 2 selects the real part 1 or 3, bit 3 the imaginary part."""
    return (1 + 2 * bit2) + 1j * (1 + 2 * bit3)


def constellation():
    """Point of each 4-bit label, bit b of the label being bit b of the symbol."""
    points = np.zeros(16, dtype=complex)
    for label in range(16):
        bits = [(label >> b) & 1 for b in range(4)]
        points[label] = 1j ** QUADRANT[bits[0], bits[1]] * base_point(bits[2], bits[3])
    return points


POINTS = constellation()
SYMBOL_ENERGY = float(np.mean(np.abs(POINTS) ** 2))


def modulate(codeword):
    """Symbols of codewords, shape (count, 640); element 4t + b of a column is bit b of symbol t."""
    bits = np.asarray(codeword, dtype=np.int64).reshape(-1, matrix.BITS // 4, 4)
    labels = bits @ (1 << np.arange(4))
    return POINTS[labels]


def slip_states(events):
    """Per-column slip state of one codeword from (first column, state) events; a state persists."""
    states = np.zeros(matrix.COLUMNS, dtype=np.int64)
    for column, state in sorted(events):
        states[column:] = state
    return states


def apply_slips(symbols, states):
    states = np.atleast_2d(states)
    rotation = 1j ** np.repeat(states, SYMBOLS_PER_COLUMN, axis=1)
    return symbols * rotation


def add_noise(rng, symbols, es_n0_db):
    n0 = SYMBOL_ENERGY / 10 ** (es_n0_db / 10)
    noise = rng.normal(size=symbols.shape) + 1j * rng.normal(size=symbols.shape)
    return symbols + noise * np.sqrt(n0 / 2), n0


def max_log_llr(received, n0):
    """Natural-unit LLRs per bit, positive favouring 0, from the unrotated constellation."""
    distance = np.abs(received[..., None] - POINTS) ** 2
    llr = np.zeros(received.shape + (4,))
    labels = np.arange(16)
    for b in range(4):
        ones = (labels >> b) & 1 == 1
        llr[..., b] = (distance[..., ones].min(axis=-1) - distance[..., ~ones].min(axis=-1)) / n0
    return llr.reshape(received.shape[0], -1)


def quantize(llr, scale):
    """4-bit LLRs in units of 0.5. Clipping is symmetric at +-7 so that a quarter turn maps
    every quantized quadrant LLR onto another one exactly."""
    return np.clip(np.round(llr * 2 * scale), -LLR_MAX, LLR_MAX).astype(np.int64)


def transmit(rng, codeword, es_n0_db, states=None, scale=DEFAULT_SCALE):
    """Channel LLRs, shape (count, 40, 64), for codewords under the given slip states."""
    symbols = modulate(codeword)
    if states is not None:
        symbols = apply_slips(symbols, states)
    received, n0 = add_noise(rng, symbols, es_n0_db)
    llr = quantize(max_log_llr(received, n0), scale)
    return llr.reshape(-1, matrix.COLUMNS, matrix.SIZE)


def state_table(a, b, state):
    """Quadrant LLRs of the transmitted bits under a slip state, from the received pair."""
    return [(a, b), (b, -a), (-a, -b), (-b, a)][state]


def check_state_table(seed=1, es_n0_db=12.0):
    """Each state's table entry undoes the channel's slip of that state, and bits 2 and 3
    do not depend on the slip."""
    rng = np.random.default_rng(seed)
    codeword = rng.integers(0, 2, size=(4, matrix.BITS))
    symbols = modulate(codeword)
    received, n0 = add_noise(rng, symbols, es_n0_db)
    reference = quantize(max_log_llr(received, n0), DEFAULT_SCALE).reshape(4, -1, 4)
    for state in range(4):
        rotated = received * 1j ** state
        llr = quantize(max_log_llr(rotated, n0), DEFAULT_SCALE).reshape(4, -1, 4)
        bit0, bit1 = state_table(llr[..., 0], llr[..., 1], state)
        assert np.array_equal(bit0, reference[..., 0]), state
        assert np.array_equal(bit1, reference[..., 1]), state
        assert np.array_equal(llr[..., 2:], reference[..., 2:]), state
    return True
