"""Systematic encoder: information bits in columns 0 to 31, parity from H_p p = H_i m."""

import functools

import numpy as np

from . import matrix


@functools.lru_cache(maxsize=None)
def syndrome_to_parity():
    """512 x 512 map from H_i m to the parity bits, with the free parity bits held at 0."""
    pivot_rows, _ = matrix.parity_elimination(matrix.base_matrix())
    transform = np.zeros((matrix.CHECKS, matrix.CHECKS), dtype=np.uint8)
    for bit, rows in pivot_rows:
        for row in range(matrix.CHECKS):
            if rows >> row & 1:
                transform[bit, row] = 1
    transform.setflags(write=False)
    return transform


def syndrome(bits):
    """H c over GF(2) for codewords of 2,560 bits, one a row."""
    h = matrix.parity_check_matrix().astype(np.int32)
    return (np.atleast_2d(bits).astype(np.int32) @ h.T) % 2


def encode(message):
    """Codewords (rows of 2,560 bits) for messages (rows of 2,048 bits)."""
    message = np.atleast_2d(np.asarray(message, dtype=np.int32))
    h = matrix.parity_check_matrix().astype(np.int32)
    information_syndrome = (message @ h[:, :matrix.INFO_BITS].T) % 2
    parity = (information_syndrome @ syndrome_to_parity().T.astype(np.int32)) % 2
    codeword = np.concatenate([message, parity], axis=1).astype(np.uint8)
    assert not syndrome(codeword).any(), "encoder produced a word outside the code"
    return codeword


def random_messages(rng, count):
    return rng.integers(0, 2, size=(count, matrix.INFO_BITS), dtype=np.uint8)
