"""Beat-level model of the engine's ports: the order of output beats, without timing."""

from dataclasses import dataclass, field

import numpy as np

from . import decoder, matrix

CODEWORD = 0
CONFIGURATION = 1
STATUS = 2
FIRST = 3

DATA_BEAT = 0
STATUS_BEAT = 1
REPLY_BEAT = 2

LANES = 64
DEFAULT_PENALTY = 32
DEFAULT_SLIP_ENABLE = 1
DISCARD_LIMIT = 0xFFFF
LLR_MASK = 0xF


# Beat payloads

def pack_column(llr_column):
    word = 0
    for element, value in enumerate(llr_column):
        word |= (int(value) & LLR_MASK) << (4 * element)
    return word


def unpack_column(word):
    values = [(word >> (4 * element)) & LLR_MASK for element in range(matrix.SIZE)]
    return [value - 16 if value & 8 else value for value in values]


def codeword_beats(llr):
    """Input beats of one codeword from its LLRs shaped (40, 64)."""
    return [(FIRST if column == 0 else CODEWORD, pack_column(llr[column]))
            for column in range(matrix.COLUMNS)]


def configuration_beat(penalty, slip_enable):
    return (CONFIGURATION, (penalty & 0xFF) | (int(slip_enable) & 1) << 8)


def status_request_beat():
    return (STATUS, 0)


def output_beats(result, index=0):
    """34 output beats of one decoded codeword."""
    beats = []
    for column in range(matrix.INFO_COLUMNS):
        bits = result.hard[index, column]
        word = int(sum(int(bit) << element for element, bit in enumerate(bits)))
        beats.append((DATA_BEAT, 0, word))

    estimates = [int(value) for value in result.estimates[index]]
    low = 0
    for column in range(matrix.INFO_COLUMNS):
        low |= estimates[column] << (2 * column)
    high = 0
    for column in range(matrix.INFO_COLUMNS, matrix.COLUMNS):
        high |= estimates[column] << (2 * column - 64)
    unsatisfied = int(result.unsatisfied[index])
    high |= int(unsatisfied == 0) << 16
    high |= unsatisfied << 17
    beats.append((STATUS_BEAT, 0, low))
    beats.append((STATUS_BEAT, 1, high))
    return beats


# Engine

@dataclass
class OpenCodeword:
    penalty: int
    slip_enable: int
    columns: list = field(default_factory=list)


class Engine:
    """Processes input beats in order. Timing fields of replies (15:8 and 31:16) read 0."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.penalty = DEFAULT_PENALTY
        self.slip_enable = DEFAULT_SLIP_ENABLE
        self.discarded = 0
        self.open = None
        self.outputs = []
        self.results = []

    def discard(self, count):
        self.discarded = min(self.discarded + count, DISCARD_LIMIT)

    def accept(self, beat_type, data):
        if beat_type == FIRST:
            if self.open is not None:
                self.discard(len(self.open.columns))
            self.open = OpenCodeword(self.penalty, self.slip_enable, [unpack_column(data)])
        elif beat_type == CODEWORD:
            if self.open is None:
                self.discard(1)
                return
            self.open.columns.append(unpack_column(data))
            if len(self.open.columns) == matrix.COLUMNS:
                self.finish(self.open)
                self.open = None
        elif beat_type == CONFIGURATION:
            self.penalty = data & 0xFF
            self.slip_enable = (data >> 8) & 1
        elif beat_type == STATUS:
            self.outputs.append((REPLY_BEAT, 1, self.reply()))
        else:
            raise ValueError(f"beat type {beat_type}")

    def finish(self, codeword):
        llr = np.array(codeword.columns, dtype=np.int64)
        result = decoder.decode(llr, penalty=codeword.penalty, slip_enable=bool(codeword.slip_enable))
        self.results.append((llr, codeword.penalty, codeword.slip_enable, result))
        self.outputs.extend(output_beats(result))

    def reply(self):
        return (LANES
                | self.discarded << 32
                | self.penalty << 48
                | self.slip_enable << 56)

    def run(self, beats):
        for beat_type, data in beats:
            self.accept(beat_type, data)
        return self.outputs
