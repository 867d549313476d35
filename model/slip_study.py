"""Slip recovery of the model: noiseless codewords with one slipped column or with given
columns slipped, and noisy codewords with transient slips, counted as recovered, lost, and
wrong with a clean parity check.

    python3 -m model.slip_study noiseless --per-state 16 --seed 1
    python3 -m model.slip_study columns --columns 20 21 22 --state 2 --codewords 64 --seed 2
    python3 -m model.slip_study transient --codewords 2000 --es-n0 15 --seed 1

With --matrix FILE the model decodes with a stored shift table instead, unchecked.

The transient draw is that of ``python3 -m model --slips transient`` with the same seed and
count, so its lost codewords are the failed codewords that that command prints.
"""

import argparse
import collections
import sys

import numpy as np

from . import channel, decoder, encoder, matrix
from .__main__ import late_slip, transient_slip
from .vectors import SLIP_ES_N0_DB, draw_slip_events

STATES = (1, 2, 3)


def noiseless_llrs(codewords, states):
    """The channel without noise, quantized to +-7, as the one_slip vector set has it."""
    n0 = channel.SYMBOL_ENERGY / 10 ** (SLIP_ES_N0_DB / 10)
    symbols = channel.apply_slips(channel.modulate(codewords), states)
    llr = channel.quantize(channel.max_log_llr(symbols, n0), channel.DEFAULT_SCALE)
    return llr.reshape(-1, matrix.COLUMNS, matrix.SIZE)


def outcomes(llr, codewords, states):
    """Per codeword: message right, estimates right, parity clean, and the hard decisions."""
    result = decoder.decode(llr)
    hard = result.hard.reshape(codewords.shape[0], -1)
    message_right = np.all(hard[:, :matrix.INFO_BITS] == codewords[:, :matrix.INFO_BITS], axis=1)
    states_right = np.all(result.estimates == states, axis=1)
    clean = result.unsatisfied == 0
    return message_right, states_right, clean, hard


def noiseless(args):
    rng = np.random.default_rng(args.seed)
    plan = [(column, state) for column in range(matrix.COLUMNS) for state in STATES
            for _ in range(args.per_state)]
    codewords = encoder.encode(encoder.random_messages(rng, len(plan)))
    states = np.zeros((len(plan), matrix.COLUMNS), dtype=np.int64)
    for index, (column, state) in enumerate(plan):
        states[index, column] = state
    message_right, states_right, clean, _ = outcomes(noiseless_llrs(codewords, states), codewords, states)

    print(f"noiseless codewords with one slipped column, {args.per_state} messages per column and "
          f"state, seed {args.seed}")
    print(f"{'state':>5}  {'codewords':>9}  {'recovered':>9}  {'wrong message':>13}  {'of them clean parity':>20}")
    lost = collections.Counter()
    for state in STATES:
        rows = [index for index, (_, s) in enumerate(plan) if s == state]
        recovered = sum(bool(message_right[i] and states_right[i]) for i in rows)
        wrong = sum(not message_right[i] for i in rows)
        wrong_clean = sum(bool(not message_right[i] and clean[i]) for i in rows)
        print(f"{state:>5}  {len(rows):>9}  {recovered:>9}  {wrong:>13}  {wrong_clean:>20}")
        for i in rows:
            if not (message_right[i] and states_right[i]):
                lost[plan[i]] += 1
    total = len(plan) - sum(lost.values())
    print(f"recovered {total} of {len(plan)}")
    print("not recovered, by column and state: " +
          (", ".join(f"{c}/{s} x{n}" for (c, s), n in sorted(lost.items())) or "none"))
    return 0


def columns(args):
    rng = np.random.default_rng(args.seed)
    codewords = encoder.encode(encoder.random_messages(rng, args.codewords))
    states = np.zeros((args.codewords, matrix.COLUMNS), dtype=np.int64)
    states[:, args.columns] = args.state
    message_right, states_right, clean, _ = outcomes(noiseless_llrs(codewords, states), codewords, states)
    recovered = int(np.count_nonzero(message_right & states_right))
    wrong_clean = int(np.count_nonzero(~message_right & clean))
    print(f"noiseless codewords with columns {args.columns} at state {args.state}, seed {args.seed}: "
          f"{recovered} of {args.codewords} recovered, {wrong_clean} wrong with a clean parity check")
    return 0


def transient(args):
    rng = np.random.default_rng(args.seed)
    count = args.codewords
    codewords = encoder.encode(encoder.random_messages(rng, count))
    # The same draws, in the same order, as python3 -m model
    draw_slip_events(rng, count)
    [late_slip(rng) for _ in range(count)]
    states = np.array([transient_slip(rng) for _ in range(count)])

    print(f"{count} codewords with transient slips of one to three columns, penalty "
          f"{decoder.DEFAULT_PENALTY}, seed {args.seed}")
    print(f"{'Es/N0 dB':>8}  {'lost':>5}  {'share':>6}  {'wrong message, clean parity':>27}  "
          f"{'of them wrong only in columns':>29}")
    for es_n0 in args.es_n0:
        noise = np.random.default_rng([args.seed, int(es_n0 * 10)])
        llr = channel.transmit(noise, codewords, es_n0, states=states)
        message_right, _, clean, hard = outcomes(llr, codewords, states)
        lost = int(np.count_nonzero(~message_right))
        wrong_clean = np.flatnonzero(~message_right & clean)
        columns = collections.Counter()
        for index in wrong_clean:
            wrong = hard[index, :matrix.INFO_BITS] != codewords[index, :matrix.INFO_BITS]
            columns[tuple(int(c) for c in np.flatnonzero(wrong.reshape(-1, matrix.SIZE).any(axis=1)))] += 1
        spread = ", ".join(f"{list(key)} x{n}" for key, n in columns.most_common()) or "none"
        print(f"{es_n0:>8g}  {lost:>5}  {100 * lost / count:>5.1f}%  {len(wrong_clean):>27}  {spread}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.slip_study")
    parser.add_argument("kind", choices=["noiseless", "columns", "transient"])
    parser.add_argument("--columns", type=int, nargs="+", default=[20, 21, 22], help="slipped columns")
    parser.add_argument("--state", type=int, default=2, help="their slip state")
    parser.add_argument("--per-state", type=int, default=16, help="messages per column and state")
    parser.add_argument("--codewords", type=int, default=2000)
    parser.add_argument("--es-n0", type=float, nargs="+", default=[15.0, 17.0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--matrix", metavar="FILE", help="a stored shift table instead of the search's")
    args = parser.parse_args(argv)
    if args.matrix:
        table = tuple(tuple(row) for row in matrix.read_shift_table(args.matrix))
        matrix.base_matrix = lambda: table
        print(f"shift table {args.matrix}")
    assert channel.check_state_table()
    return {"noiseless": noiseless, "columns": columns, "transient": transient}[args.kind](args)


if __name__ == "__main__":
    sys.exit(main())
