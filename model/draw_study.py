"""Slip recovery of the first shift sets that pass every matrix check, to choose DRAW.

    python3 -m model.draw_study --draws 12 --jobs 12

Each shift set keeps the columns' layers of seed SEED's first passing assignment, and is
decoded by the model in a process of its own with:
- noiseless codewords with one column half-turned, 16 messages per column, seed 1;
- noiseless codewords with one column quarter-turned, 8 messages per column and state, seed 1;
- noiseless codewords with columns 20 to 22 half-turned, 16 messages, seed 1;
- 1,000 codewords with transient slips at 15 and 17 dB, the draw of
  ``python3 -m model --slips transient --codewords 1000 --seed 1``.
A codeword is recovered when its message and every slip estimate are right. A wrong message
with a clean parity check is counted apart, since the DSP cannot see it.
"""

import argparse
import multiprocessing
import sys


def study(draw):
    # A fresh process: the matrix is fixed here, before any table is built from it.
    import numpy as np

    from . import encoder, matrix
    matrix.DRAW = draw
    from .slip_study import noiseless_llrs, outcomes
    from .__main__ import late_slip, transient_slip
    from .vectors import draw_slip_events

    shift = matrix.base_matrix()
    matrix.check_matrix(shift)

    def noiseless(plan, per_codeword_states):
        rng = np.random.default_rng(1)
        codewords = encoder.encode(encoder.random_messages(rng, len(plan)))
        states = np.zeros((len(plan), matrix.COLUMNS), dtype=np.int64)
        for index, item in enumerate(plan):
            per_codeword_states(states[index], item)
        message_right, states_right, clean, _ = outcomes(noiseless_llrs(codewords, states), codewords, states)
        return int(np.count_nonzero(message_right & states_right)), int(np.count_nonzero(~message_right & clean))

    def set_state(row, item):
        column, state = item
        row[column] = state

    half = noiseless([(c, 2) for c in range(matrix.COLUMNS) for _ in range(16)], set_state)
    quarter = noiseless([(c, s) for c in range(matrix.COLUMNS) for s in (1, 3) for _ in range(8)], set_state)
    triple = noiseless([(c, 2) for c in [None] * 16], lambda row, item: row.__setitem__(slice(20, 23), 2))

    rng = np.random.default_rng(1)
    count = 1000
    codewords = encoder.encode(encoder.random_messages(rng, count))
    draw_slip_events(rng, count)
    [late_slip(rng) for _ in range(count)]
    states = np.array([transient_slip(rng) for _ in range(count)])
    from . import channel
    transient = []
    for es_n0 in (15.0, 17.0):
        noise = np.random.default_rng([1, int(es_n0 * 10)])
        llr = channel.transmit(noise, codewords, es_n0, states=states)
        message_right, _, clean, _ = outcomes(llr, codewords, states)
        transient.append((int(np.count_nonzero(~message_right)), int(np.count_nonzero(~message_right & clean))))
    return draw, half, quarter, triple, transient


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.draw_study")
    parser.add_argument("--draws", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)
    context = multiprocessing.get_context("spawn")
    with context.Pool(args.jobs) as pool:
        rows = pool.map(study, range(args.draws))
    print("draw  half turns  clean-parity  quarter turns  clean-parity  cols 20-22  clean-parity  "
          "transient 15 dB lost / clean-parity  transient 17 dB lost / clean-parity")
    for draw, half, quarter, triple, transient in rows:
        print(f"{draw:>4}  {half[0]:>6}/640  {half[1]:>12}  {quarter[0]:>9}/640  {quarter[1]:>12}  "
              f"{triple[0]:>7}/16  {triple[1]:>12}  {transient[0][0]:>24} / {transient[0][1]:<12}  "
              f"{transient[1][0]:>24} / {transient[1][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
