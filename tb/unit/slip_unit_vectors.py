"""Slip unit test cases from the reference model, for tb/unit/ldpc_slip_unit_tb.sv."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import decoder, matrix  # noqa: E402

# One record of 1,360 bits (340 hex digits) a line. A batch is 40 belief lines, the previous
# beliefs of columns 0 to 39 as the belief memory holds them, then 40 case lines with the
# columns in a shuffled order. Every case of a batch stands for the same iteration, and the
# bench leads 40 columns for each iteration before it, so the unit's own count of slip words
# since the codeword start agrees. The file ends with a line of all f.
#   belief line: [1359:1356] 0, [53:48] column, [47:0] belief word, state s at 12s + 11 : 12s
#   case line:   [1359:1356] 1, [1217:1214] iteration, [1213:1206] penalty, [1205:1200] column,
#                [1199:1152] new belief, [1151:896] LLR word,
#                [895:448] posterior written back, [447:0] posterior word
RECORD_BITS = 1360
BELIEF_KIND = 0
CASE_KIND = 1

# The first two batches sit on either side of the last iteration that bars a half turn
BOUNDARY_ITERATIONS = (decoder.HALF_TURN_ITERATION - 1, decoder.HALF_TURN_ITERATION)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * index)
    return word


def random_beliefs(rng):
    """Previous beliefs of the 40 columns, normalized, many of them within 16 of the best state."""
    kind = rng.integers(0, 3, size=(matrix.COLUMNS, 1))
    near = rng.integers(-20, 1, size=(matrix.COLUMNS, decoder.STATES))
    floor = np.where(rng.integers(0, 2, size=(matrix.COLUMNS, decoder.STATES)) == 0,
                     decoder.BELIEF_FLOOR, rng.integers(-24, 1, size=(matrix.COLUMNS, decoder.STATES)))
    wide = rng.integers(decoder.BELIEF_FLOOR, 1, size=(matrix.COLUMNS, decoder.STATES))
    values = np.where(kind == 0, near, np.where(kind == 1, floor, wide))
    values = values - values.max(axis=1, keepdims=True)
    return np.maximum(values, decoder.BELIEF_FLOOR)[None]


def random_words(rng, quiet):
    """Posterior and LLR words; quiet words keep the raw metrics close to each other."""
    if quiet:
        posterior = rng.integers(-4, 5, size=64)
        llr = rng.integers(-2, 3, size=64)
    else:
        posterior = rng.integers(-64, 64, size=64)
        extreme = rng.integers(0, 10, size=64) == 0
        posterior = np.where(extreme, np.where(rng.integers(0, 2, size=64) == 0, -64, 63), posterior)
        llr = rng.integers(-8, 8, size=64)
    return posterior, llr


def batch_iteration(rng, batch):
    """Even batches bar the half turn, each barred iteration in turn, and odd batches allow it."""
    if batch < len(BOUNDARY_ITERATIONS):
        return BOUNDARY_ITERATIONS[batch]
    if batch % 2 == 0:
        return (batch // 2 - 1) % decoder.HALF_TURN_ITERATION
    return int(rng.integers(decoder.HALF_TURN_ITERATION, matrix.ITERATIONS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--batches", type=int, default=12)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases" / "slip_unit.hex"))
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    lines = []
    for batch in range(arguments.batches):
        previous = random_beliefs(rng)
        penalty = int(rng.choice([0, 1, 32, 255, int(rng.integers(0, 256))]))
        iteration = batch_iteration(rng, batch)
        for column in range(matrix.COLUMNS):
            record = (BELIEF_KIND << 1356) | (column << 48) | pack(previous[0, column], 12)
            lines.append(record)
        for column in rng.permutation(matrix.COLUMNS):
            posterior, llr = random_words(rng, quiet=rng.integers(0, 2) == 0)
            written, belief = decoder.slip_node(posterior[None], llr[None], previous, int(column), penalty,
                                                np.array([iteration < decoder.HALF_TURN_ITERATION]))
            record = (CASE_KIND << 1356) | (iteration << 1214) | (penalty << 1206) | (int(column) << 1200)
            record |= pack(belief[0], 12) << 1152
            record |= pack(llr, 4) << 896
            record |= pack(written[0], 7) << 448
            record |= pack(posterior, 7)
            lines.append(record)
    lines.append((1 << RECORD_BITS) - 1)

    digits = RECORD_BITS // 4
    with open(arguments.output, "w") as handle:
        for record in lines:
            handle.write(f"{record:0{digits}x}\n")
    print(f"{arguments.output}: {arguments.batches} batches, {len(lines)} lines")


if __name__ == "__main__":
    main()
