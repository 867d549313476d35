"""Writes the port-level test vectors of tests/cases from the stream model."""

import argparse
import os
import sys

import numpy as np

from . import channel, decoder, encoder, matrix, stream

COMMAND = "python3 -m model.vectors"
CASES = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
IN_SENTINEL = "f" * 65
OUT_SENTINEL = "f" * 17
ES_N0_DB = 16.0
SLIP_ES_N0_DB = 18.0
UNDECODABLE_ES_N0_DB = 13.0
HALF_TURN_ES_N0_DB = 15.5
BARRED_WORDS = decoder.HALF_TURN_ITERATION * matrix.COLUMNS
BAR_CANDIDATES = 200
CANDIDATES = 64
MAX_BEATS = 250
ONE_SLIP_STREAM = 8
ONE_SLIP_STATES = (1, 2, 3)
HALF_TURNS_STREAM = 9
HALF_TURN = 2
TRIPLE_COLUMNS = (20, 21, 22)
PAIR_COLUMNS = (20, 22)
TRIPLES = 3
TRIPLE_CANDIDATES = 8


# Codeword selection

def draw_slip_events(rng, count):
    """One or two persistent slips, with boundaries inside the codeword."""
    events = []
    for _ in range(count):
        boundaries = sorted(rng.choice(np.arange(8, matrix.COLUMNS), size=rng.integers(1, 3), replace=False))
        state = 0
        codeword_events = []
        for column in boundaries:
            state = (state + int(rng.integers(1, 4))) % 4
            codeword_events.append((int(column), state))
        events.append(codeword_events)
    return events


def pick_codewords(rng, count, es_n0_db, slips=False, penalty=32, slip_enable=True, state=None,
                   decodable=True):
    """Draws noisy codewords until `count` of them decode to the sent word with their slip
    states found. With `state` given, each chosen codeword contains that slip state. With
    `decodable` false, only codewords that leave unsatisfied checks are kept instead."""
    chosen = []
    for _ in range(50):
        codewords = encoder.encode(encoder.random_messages(rng, CANDIDATES))
        if slips:
            states = np.array([channel.slip_states(item) for item in draw_slip_events(rng, CANDIDATES)])
        else:
            states = np.zeros((CANDIDATES, matrix.COLUMNS), dtype=np.int64)
        llr = channel.transmit(rng, codewords, es_n0_db, states=states)
        result = decoder.decode(llr, penalty=penalty, slip_enable=slip_enable)
        expected = states if slip_enable else np.zeros_like(states)
        for index in range(CANDIDATES):
            if state is not None and state not in states[index]:
                continue
            if np.count_nonzero((llr[index] < 0).reshape(-1) != codewords[index]) == 0:
                continue
            if not decodable:
                if result.unsatisfied[index] == 0:
                    continue
            elif not np.array_equal(result.hard[index].reshape(-1), codewords[index]):
                continue
            elif not np.array_equal(result.estimates[index], expected[index]):
                continue
            chosen.append(llr[index])
            if len(chosen) == count:
                return chosen
    raise RuntimeError("no suitable codewords found")


def extreme_codewords(rng):
    codewords = encoder.encode(encoder.random_messages(rng, 2))
    strongest = np.where(codewords[0] == 1, channel.LLR_MIN, channel.LLR_MAX).reshape(matrix.COLUMNS, -1)
    silent = np.zeros((matrix.COLUMNS, matrix.SIZE), dtype=np.int64)
    magnitude = rng.integers(5, 8, size=matrix.BITS)
    large = np.where(codewords[1] == 1, -magnitude, magnitude)
    flipped = rng.choice(matrix.BITS, size=12, replace=False)
    large[flipped] = -large[flipped]
    return [strongest, silent, large.reshape(matrix.COLUMNS, -1)]


# Sets

def clean_set(rng):
    beats = []
    for llr in pick_codewords(rng, 3, ES_N0_DB):
        beats += stream.codeword_beats(llr)
    beats.append(stream.status_request_beat())
    return beats


def slip_set(rng):
    beats = []
    for state in (1, 2, 3):
        llr = pick_codewords(rng, 1, SLIP_ES_N0_DB, slips=True, state=state)[0]
        beats += stream.codeword_beats(llr)
    return beats


def slip_toggle_set(rng):
    first, last = pick_codewords(rng, 2, SLIP_ES_N0_DB, slips=True)
    middle = pick_codewords(rng, 1, ES_N0_DB, slip_enable=False)[0]
    beats = stream.codeword_beats(first)
    beats.append(stream.configuration_beat(stream.DEFAULT_PENALTY, 0))
    beats += stream.codeword_beats(middle)
    beats.append(stream.configuration_beat(stream.DEFAULT_PENALTY, 1))
    beats += stream.codeword_beats(last)
    beats.append(stream.status_request_beat())
    return beats


def config_status_set(rng):
    first = pick_codewords(rng, 1, ES_N0_DB)[0]
    second = pick_codewords(rng, 1, SLIP_ES_N0_DB, slips=True, penalty=48)[0]
    third = pick_codewords(rng, 1, ES_N0_DB, slip_enable=False)[0]
    abandoned = pick_codewords(rng, 1, ES_N0_DB)[0]

    beats = [(stream.CODEWORD, stream.pack_column(first[column])) for column in (5, 6, 7)]
    beats += stream.codeword_beats(first)
    beats.append(stream.status_request_beat())
    beats.append(stream.configuration_beat(48, 1))

    second_beats = stream.codeword_beats(second)
    beats += second_beats[:20]
    beats.append(stream.configuration_beat(20, 0))
    beats += second_beats[20:30]
    beats.append(stream.status_request_beat())
    beats += second_beats[30:]

    beats += stream.codeword_beats(abandoned)[:12]
    beats += stream.codeword_beats(third)
    beats.append(stream.status_request_beat())
    return beats


def extreme_set(rng):
    beats = []
    for llr in extreme_codewords(rng):
        beats += stream.codeword_beats(llr)
    beats.append(stream.status_request_beat())
    return beats


def workload_set(rng):
    slipped = pick_codewords(rng, 2, SLIP_ES_N0_DB, slips=True)
    clean = pick_codewords(rng, 4, ES_N0_DB)
    beats = []
    for llr in [clean[0], slipped[0], clean[1], clean[2], slipped[1], clean[3]]:
        beats += stream.codeword_beats(llr)
    beats.append(stream.status_request_beat())
    return beats


def shows_bar_length(llr):
    """True when the codeword's output beats change for every bar length from 96 to 160 slip
    words other than 120."""
    bars = [BARRED_WORDS] + [bar for bar in range(96, 161) if bar != BARRED_WORDS]
    result = decoder.decode(np.repeat(llr[None], len(bars), axis=0), barred_words=np.array(bars))
    reference = stream.output_beats(result, 0)
    return all(stream.output_beats(result, index) != reference for index in range(1, len(bars)))


def undecodable_set(rng):
    """Codewords that fail to decode, whose hard decisions and check counts follow small
    changes in the arithmetic that a decoded codeword hides. Penalty 0 leaves the slip states
    of a column close together, and 255 gives the neighbour terms their largest values."""
    beats = []
    for penalty, es_n0_db in ((0, UNDECODABLE_ES_N0_DB), (8, UNDECODABLE_ES_N0_DB + 2.0), (255, UNDECODABLE_ES_N0_DB)):
        llr = pick_codewords(rng, 1, es_n0_db, slips=True, penalty=penalty, state=3, decodable=False)[0]
        beats.append(stream.configuration_beat(penalty, 1))
        beats += stream.codeword_beats(llr)
    clean = pick_codewords(rng, 1, UNDECODABLE_ES_N0_DB - 1.0, slip_enable=False, decodable=False)[0]
    beats.append(stream.configuration_beat(stream.DEFAULT_PENALTY, 0))
    beats += stream.codeword_beats(clean)
    beats.append(stream.status_request_beat())

    # Half turn at the end of the bar
    # Sent twice because a miscounted bar can depend on the cycle in which decoding starts,
    # and the two copies start at different times.
    for _ in range(BAR_CANDIDATES):
        half_turn = pick_codewords(rng, 1, HALF_TURN_ES_N0_DB, slips=True, state=2, decodable=False)[0]
        if shows_bar_length(half_turn):
            break
    else:
        raise RuntimeError("no half-turned codeword whose output shows the bar's length")
    beats.append(stream.configuration_beat(stream.DEFAULT_PENALTY, 1))
    beats += 2 * stream.codeword_beats(half_turn)
    beats.append(stream.status_request_beat())
    return beats


def reset_after_set(rng):
    interrupted, first, second = pick_codewords(rng, 3, ES_N0_DB)
    beats = stream.codeword_beats(interrupted)[15:]
    beats += stream.codeword_beats(first)
    beats += stream.codeword_beats(second)
    beats.append(stream.status_request_beat())
    return beats


def one_slip_set(rng):
    """Noiseless codewords with one slipped column, every column under every state. The
    expected output comes from the messages and the states, not from the decoder."""
    plan = [(column, state) for column in range(matrix.COLUMNS) for state in ONE_SLIP_STATES]
    messages = encoder.random_messages(rng, len(plan))
    states = np.zeros((len(plan), matrix.COLUMNS), dtype=np.int64)
    for index, (column, state) in enumerate(plan):
        states[index, column] = state
    return noiseless_beats(messages, states)


def half_turns_set(rng):
    """Noiseless codewords with half-turned columns. Columns 20 to 22 turned together come
    first, then column 20 alone under a message A and column 22 alone under a message B that
    differs from A in the quadrant bits of both columns. Were the half turns of columns 20 and
    22 to share a syndrome, the last two codewords would have the same LLRs."""
    first = encoder.random_messages(rng, 1)[0]
    second = first.copy()
    for column in PAIR_COLUMNS:
        second[quadrant_elements(column)] ^= 1

    # Triple half turns
    # A message is kept only when the model's decode leaves no check unsatisfied. Some
    # triples end with unsatisfied checks, which the status beats report, while the set is
    # there to catch a wrong message behind a clean parity check.
    candidates = encoder.random_messages(rng, TRIPLE_CANDIDATES)
    states = np.zeros((TRIPLE_CANDIDATES, matrix.COLUMNS), dtype=np.int64)
    states[:, list(TRIPLE_COLUMNS)] = HALF_TURN
    result = decoder.decode(noiseless_llrs(encoder.encode(candidates), states))
    kept = np.flatnonzero(result.unsatisfied == 0)[:TRIPLES]
    if len(kept) < TRIPLES:
        raise RuntimeError("too few triple half turns end with every check satisfied")

    messages = np.concatenate([candidates[kept], [first, second]])
    states = np.zeros((len(messages), matrix.COLUMNS), dtype=np.int64)
    states[:TRIPLES, list(TRIPLE_COLUMNS)] = HALF_TURN
    for index, column in enumerate(PAIR_COLUMNS):
        states[TRIPLES + index, column] = HALF_TURN
    return noiseless_beats(messages, states)


def quadrant_elements(column):
    """Message or code bit indices of elements 4t and 4t+1 of a column."""
    symbols = matrix.SIZE * column + 4 * np.arange(matrix.SIZE // 4)
    return np.concatenate([symbols, symbols + 1])


def noiseless_llrs(codewords, states):
    """The channel without noise, quantized to +-7."""
    n0 = channel.SYMBOL_ENERGY / 10 ** (SLIP_ES_N0_DB / 10)
    symbols = channel.apply_slips(channel.modulate(codewords), states)
    llr = channel.quantize(channel.max_log_llr(symbols, n0), channel.DEFAULT_SCALE)
    return llr.reshape(-1, matrix.COLUMNS, matrix.SIZE)


def noiseless_beats(messages, states):
    """Input beats of the slipped noiseless codewords, and as their expected output the sent
    messages with every check satisfied and the applied slip states."""
    codewords = encoder.encode(messages)
    llr = noiseless_llrs(codewords, states)
    check_slipped_llrs(llr, codewords, states)

    beats = []
    outputs = []
    for index in range(len(messages)):
        beats += stream.codeword_beats(llr[index])
        outputs += sent_output_beats(messages[index], states[index])
    return beats, outputs


def check_slipped_llrs(llr, codewords, states):
    """Bits of unslipped columns read +-7 by the bit, and the quadrant pairs of every slipped
    column undo to the sent bits through the state table."""
    sent = np.where(codewords == 1, -channel.LLR_MAX, channel.LLR_MAX).reshape(llr.shape)
    for index in range(len(llr)):
        slipped = states[index] != 0
        assert np.array_equal(llr[index, ~slipped], sent[index, ~slipped]), index
        for column in np.flatnonzero(slipped):
            state = int(states[index, column])
            label = (index, int(column), state)
            received = llr[index, column].reshape(-1, 4)
            transmitted = sent[index, column].reshape(-1, 4)
            bit0, bit1 = channel.state_table(received[:, 0], received[:, 1], state)
            assert np.array_equal(bit0, transmitted[:, 0]), label
            assert np.array_equal(bit1, transmitted[:, 1]), label
            assert np.array_equal(received[:, 2:], transmitted[:, 2:]), label
            assert not np.array_equal(received[:, :2], transmitted[:, :2]), label


def sent_output_beats(message, states):
    """34 output beats of a codeword decoded to its message with every slip state found."""
    beats = []
    for column in range(matrix.INFO_COLUMNS):
        bits = message[matrix.SIZE * column:matrix.SIZE * (column + 1)]
        beats.append((stream.DATA_BEAT, 0, sum(int(bit) << element for element, bit in enumerate(bits))))
    low = sum(int(states[column]) << (2 * column) for column in range(matrix.INFO_COLUMNS))
    high = sum(int(states[column]) << (2 * column - 64) for column in range(matrix.INFO_COLUMNS, matrix.COLUMNS))
    parity_satisfied = 1
    beats.append((stream.STATUS_BEAT, 0, low))
    beats.append((stream.STATUS_BEAT, 1, high | parity_satisfied << 16))
    return beats


SETS = [
    ("clean", clean_set, "three noisy codewords without slips, then a status request"),
    ("slip", slip_set, "three codewords with persistent slips of states 1 to 3, slip enabled"),
    ("slip_toggle", slip_toggle_set,
     "a slipped codeword, slip disabled for a clean one, slip enabled again for a slipped one, "
     "then a status request"),
    ("config_status", config_status_set,
     "stray codeword beats, configuration beats and status requests between and inside codewords, "
     "an abandoned codeword, three complete codewords"),
    ("extreme", extreme_set,
     "LLRs all at -8 or +7, all zero, and large with twelve wrong signs, then a status request"),
    ("workload", workload_set, "six codewords back to back, two of them slipped, then a status request"),
    ("reset_after", reset_after_set,
     "the last 25 beats of an interrupted codeword, two codewords and a status request"),
    ("undecodable", undecodable_set,
     "three slipped codewords that fail to decode, at penalties 0, 8 and 255, one that fails with "
     "slip disabled, a status request, a slipped one with a half turn at penalty 32 sent twice, "
     "then a status request"),
]

# Sets whose expected output does not come from the decoder, with their random streams
NOISELESS_SETS = [
    ("one_slip", one_slip_set, ONE_SLIP_STREAM,
     "120 noiseless codewords, each with one slipped column, every column under states 1 to 3"),
    ("half_turns", half_turns_set, HALF_TURNS_STREAM,
     "five noiseless codewords with half turns, three of them in columns 20 to 22 together, then "
     "one in column 20 and one in column 22 under messages that differ in both columns' quadrant bits"),
]


# Files

def input_line(beat_type, data):
    return f"{beat_type:x}{data:064x}"


def output_line(beat_type, last, data):
    return f"{last * 4 + beat_type:x}{data:016x}"


def write_set(directory, name, beats):
    assert len(beats) <= MAX_BEATS, (name, len(beats))
    engine = stream.Engine()
    outputs = engine.run(beats)
    write_files(directory, name, beats, outputs)
    return engine, outputs


def write_files(directory, name, beats, outputs):
    with open(os.path.join(directory, f"{name}.in.hex"), "w") as handle:
        for beat in beats:
            handle.write(input_line(*beat) + "\n")
        handle.write(IN_SENTINEL + "\n")
    with open(os.path.join(directory, f"{name}.out.hex"), "w") as handle:
        for beat in outputs:
            handle.write(output_line(*beat) + "\n")
        handle.write(OUT_SENTINEL + "\n")


def describe(engine):
    notes = []
    for llr, penalty, slip_enable, result in engine.results:
        estimates = "".join(str(int(value)) for value in result.estimates[0])
        notes.append(f"penalty {penalty}, slip {'on' if slip_enable else 'off'}, "
                     f"unsatisfied {int(result.unsatisfied[0])}, estimates {estimates}")
    return notes


def main(argv=None):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--directory", default=CASES)
    parser.add_argument("--seed", type=int, default=2025)
    parser.add_argument("--set", choices=[item[0] for item in SETS + NOISELESS_SETS],
                        help="write only this set's two files, leaving the other sets and README.rst as they are")
    args = parser.parse_args(argv)

    os.makedirs(args.directory, exist_ok=True)
    summary = []
    for number, (name, build, text) in enumerate(SETS):
        if args.set not in (None, name):
            continue
        rng = np.random.default_rng([args.seed, number])
        beats = build(rng)
        engine, outputs = write_set(args.directory, name, beats)
        summary.append((name, text, len(beats), len(outputs)))
        print(f"{name}: {len(beats)} input beats, {len(outputs)} output beats")
        for note in describe(engine):
            print(f"  {note}")

    for name, build, number, text in NOISELESS_SETS:
        if args.set not in (None, name):
            continue
        beats, outputs = build(np.random.default_rng([args.seed, number]))
        write_files(args.directory, name, beats, outputs)
        summary.append((name, text, len(beats), len(outputs)))
        print(f"{name}: {len(beats)} input beats, {len(outputs)} output beats")

    if args.set is None:
        write_readme(args.directory, summary)
    return 0


def write_readme(directory, summary):
    rows = [("set", "input beats", "output beats", "content")]
    rows += [(name, str(inputs), str(outputs), text) for name, text, inputs, outputs in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(rows[0][column].ljust(widths[column]) for column in range(4)).rstrip(), rule]
    for row in rows[1:]:
        table.append("  ".join(row[column].ljust(widths[column]) for column in range(4)).rstrip())
    table.append(rule)

    text = f"""Test vectors
============

These files are generated from the reference model by ``{COMMAND}``, run from the
repository root, and are not edited by hand. Regenerate them after any change of the model
or the matrix.

Each set has an input file ``NAME.in.hex`` and an expected output file ``NAME.out.hex``, both
readable by ``$readmemh``. An input line holds one beat in 65 hex digits. Its first digit is
``in_type`` and the other 64 are ``in_data[255:0]``, most significant first. An output line
holds one expected beat in 17 hex digits. Its first digit is ``out_last * 4 + out_type`` and
the other 16 are ``out_data[63:0]``. Each file ends with a line of all ``f`` digits, and there
are no other lines.

The expected replies to status requests carry 0 in bits 15:8 and 31:16, because the layer
latency and the decode cycles depend on timing. The testbench checks those two fields against
their bounds instead of comparing them. The noisy codewords were drawn at an Es/N0 of
{ES_N0_DB:g} dB, or {SLIP_ES_N0_DB:g} dB with slips, and kept only when they decode to the
sent word with every slip state found. The undecodable set is the exception: its codewords were
drawn at {UNDECODABLE_ES_N0_DB - 1.0:g} to {HALF_TURN_ES_N0_DB:g} dB and kept only when some
checks stay unsatisfied after the last iteration. Its last codeword, which is sent twice,
contains a half-turned column. Its output changes if half turns are barred for any number of
slip words from 96 to 160 other than 120 (iterations 0 to 2), so a bar that is off by one word
shows.

The one_slip set does not go through the decoder. Its LLRs are those of the channel without
noise (+7 for a 0 bit, -7 for a 1 bit) with one column rotated, and its expected output is
the sent message with every parity check satisfied and the applied slip states.
``{COMMAND} --set one_slip`` writes its two files alone, as ``--set NAME``
does for any other set.

The half_turns set is built in the same way from half turns (state 2). Its first three
codewords have columns 20, 21 and 22 turned together, and their messages were kept only when
the model's decode ends with every check satisfied. A few such codewords end with unsatisfied
checks, which the status beats report, while the set is there to catch a wrong message behind
a clean parity check. The last two codewords have column 20 alone turned under one message and
column 22 alone under a second one, which differs from the first in the 32 quadrant bits of
both columns. Were the half turns of the two columns to share a syndrome, these two codewords
would carry the same LLRs, and at most one of them could come out right.

{chr(10).join(table)}
"""
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
