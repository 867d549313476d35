"""Saturation, halving and sign-magnitude messages, on integers or numpy arrays."""

import numpy as np

MAGNITUDE_BITS = 5
MAGNITUDE_MAX = (1 << MAGNITUDE_BITS) - 1
OFFSET = 2

# A check gives at most 15 (3.75): with the full 29, a saturated Q cannot hold what the
# other checks gave, and a converged word decays toward its complement.
CHECK_MAGNITUDE_MAX = 15

# Write-back value of a saturated Q: a posterior at its limit of 63 less a full check message
SATURATED_Q = 48


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def halve(value):
    return value >> 1


def to_sign_magnitude(value):
    """Sign is 1 for a negative value, magnitude clipped to the field."""
    return value < 0, np.minimum(np.abs(value), MAGNITUDE_MAX)


def from_sign_magnitude(sign, magnitude):
    return np.where(sign, -magnitude, magnitude)


def check_message(min1, min2, index, sign_product, slot, edge_sign):
    """R of read slot `slot` from a lane's check state and its edge sign."""
    magnitude = np.clip(np.where(index == slot, min2, min1) - OFFSET, 0, CHECK_MAGNITUDE_MAX)
    return from_sign_magnitude(np.logical_xor(sign_product, edge_sign), magnitude)
