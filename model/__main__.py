"""Bit errors of the decoder with and without slips and with the slip node on and off."""

import argparse
import sys

import numpy as np

from . import channel, decoder, encoder, matrix
from .vectors import draw_slip_events


def information_errors(result, codewords):
    decoded = result.hard.reshape(codewords.shape[0], -1)[:, :matrix.INFO_BITS]
    wrong = decoded != codewords[:, :matrix.INFO_BITS]
    return int(wrong.sum()), int(wrong.any(axis=1).sum())


def late_slip(rng):
    """One slip of a random state from a column between 30 and 39 to the end."""
    states = np.zeros(matrix.COLUMNS, dtype=np.int64)
    states[int(rng.integers(30, matrix.COLUMNS)):] = int(rng.integers(1, 4))
    return states


def transient_slip(rng):
    """A slip of one to three columns that returns to state 0."""
    states = np.zeros(matrix.COLUMNS, dtype=np.int64)
    first = int(rng.integers(0, matrix.COLUMNS - 3))
    states[first:first + int(rng.integers(1, 4))] = int(rng.integers(1, 4))
    return states


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("--codewords", type=int, default=100)
    parser.add_argument("--es-n0", type=float, nargs="+", default=[14.0, 16.0, 18.0])
    parser.add_argument("--penalties", type=int, nargs="+", default=[8, 16, 32, 64, 128])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slips", choices=["persistent", "late", "transient"], default="persistent")
    args = parser.parse_args(argv)

    assert channel.check_state_table()
    rng = np.random.default_rng(args.seed)
    count = args.codewords
    codewords = encoder.encode(encoder.random_messages(rng, count))
    scenarios = {
        "persistent": [channel.slip_states(events) for events in draw_slip_events(rng, count)],
        "late": [late_slip(rng) for _ in range(count)],
        "transient": [transient_slip(rng) for _ in range(count)],
    }
    states = np.array(scenarios[args.slips])
    bits = count * matrix.INFO_BITS

    print(f"{count} codewords, {bits} information bits per point, penalty {decoder.DEFAULT_PENALTY}, {args.slips} slips")
    print("bit errors (failed codewords)")
    header = f"{'Es/N0 dB':>9}  {'channel':>8}  {'slips, node on':>16}  {'slips, node off':>16}  {'no slips, on':>16}  {'no slips, off':>16}"
    print(header)
    sweeps = []
    for es_n0 in args.es_n0:
        noise = np.random.default_rng([args.seed, int(es_n0 * 10)])
        slipped = channel.transmit(noise, codewords, es_n0, states=states)
        clean = channel.transmit(noise, codewords, es_n0)
        raw = int(np.count_nonzero((clean < 0).reshape(count, -1) != codewords))

        cells = []
        for llr, enable in ((slipped, True), (slipped, False), (clean, True), (clean, False)):
            errors, failed = information_errors(decoder.decode(llr, slip_enable=enable), codewords)
            cells.append(f"{errors} ({failed})")
        print(f"{es_n0:>9g}  {raw:>8}  " + "  ".join(f"{cell:>16}" for cell in cells))
        sweeps.append((es_n0, slipped, clean))

    print()
    print("slip penalty, bit errors (failed codewords) with slips and without, node on")
    print(f"{'Es/N0 dB':>9}  " + "  ".join(f"{penalty:>20}" for penalty in args.penalties))
    for es_n0, slipped, clean in sweeps:
        cells = []
        for penalty in args.penalties:
            errors, failed = information_errors(decoder.decode(slipped, penalty=penalty), codewords)
            clean_errors, clean_failed = information_errors(decoder.decode(clean, penalty=penalty), codewords)
            cells.append(f"{errors}({failed})/{clean_errors}({clean_failed})")
        print(f"{es_n0:>9g}  " + "  ".join(f"{cell:>20}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
