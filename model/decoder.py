"""Bit-exact layered offset min-sum decoder with the per-column slip node."""

from dataclasses import dataclass

import numpy as np

from . import matrix
from .fixed import MAGNITUDE_MAX, SATURATED_Q, check_message, halve, sat, to_sign_magnitude

POSTERIOR_BITS = 7
BELIEF_FLOOR = -2048
BELIEF_SHIFT = 2
HALF_TURN_ITERATION = 3
BARRED_HALF_TURN_TERM = -2048
DEFAULT_PENALTY = 32
STATES = 4
LANES = np.arange(matrix.SIZE)


@dataclass
class Result:
    hard: np.ndarray
    estimates: np.ndarray
    unsatisfied: np.ndarray
    posterior: np.ndarray
    beliefs: np.ndarray


# Slip node

def initial_beliefs(count):
    beliefs = np.full((count, matrix.COLUMNS, STATES), BELIEF_FLOOR, dtype=np.int64)
    beliefs[:, :, 0] = 0
    return beliefs


def rotated_llrs(llr_column):
    """Lam_s(t, q) in posterior units, shape (count, state, symbol, quadrant bit)."""
    a = 2 * llr_column[:, 0::4]
    b = 2 * llr_column[:, 1::4]
    table = [(a, b), (b, -a), (-a, -b), (-b, a)]
    return np.stack([np.stack(pair, axis=-1) for pair in table], axis=1)


def marginalize(belief, lam):
    """M(B, t, q) for a belief (count, state) and Lam (count, state, symbol, bit)."""
    half = halve(lam)
    weight = belief[:, :, None, None]
    return (weight + half).max(axis=1) - (weight - half).max(axis=1)


def distance(s1, s2):
    turns = (s1 - s2) % STATES
    return min(turns, STATES - turns)


def neighbour_terms(previous, column, penalty):
    """nb(s) from the previous-iteration beliefs of the neighbouring columns that exist."""
    count = previous.shape[0]
    terms = np.zeros((count, STATES), dtype=np.int64)
    for neighbour in (column - 1, column + 1):
        if 0 <= neighbour < matrix.COLUMNS:
            for state in range(STATES):
                candidates = [previous[:, neighbour, other] - penalty * distance(state, other)
                              for other in range(STATES)]
                terms[:, state] += np.max(candidates, axis=0)
    return terms


def slip_node(posterior_word, llr_column, previous, column, penalty, barred):
    """Posterior word to write back and the column's new belief."""
    lam = rotated_llrs(llr_column)
    quadrant = np.stack([posterior_word[:, 0::4], posterior_word[:, 1::4]], axis=-1)

    effective_old = marginalize(previous[:, column], lam)
    evidence = sat(quadrant - effective_old, POSTERIOR_BITS)

    # A half-turned column gives the columns that share its checks the same evidence as its
    # own, so no column takes a half turn before the word has settled.
    terms = neighbour_terms(previous, column, penalty)
    terms[:, 2] = np.where(barred, BARRED_HALF_TURN_TERM, terms[:, 2])

    agreement = halve(np.abs(evidence[:, None] + lam)).sum(axis=(2, 3))
    raw = (agreement + terms) >> BELIEF_SHIFT
    belief = np.maximum(raw - raw.max(axis=1, keepdims=True), BELIEF_FLOOR)

    effective_new = marginalize(belief, lam)
    written = posterior_word.copy()
    updated = sat(evidence + effective_new, POSTERIOR_BITS)
    written[:, 0::4] = updated[..., 0]
    written[:, 1::4] = updated[..., 1]
    return written, belief


def slip_estimates(beliefs):
    """Lowest state whose belief is 0."""
    return np.argmax(beliefs == 0, axis=2)


# Layer update

class CheckState:
    """Per layer: min1, min2, index, sign product (count, lane) and edge signs (count, slot, lane)."""

    def __init__(self, count):
        shape = (matrix.LAYERS, count, matrix.SIZE)
        self.min1 = np.zeros(shape, dtype=np.int64)
        self.min2 = np.zeros(shape, dtype=np.int64)
        self.index = np.zeros(shape, dtype=np.int64)
        self.sign = np.zeros(shape, dtype=bool)
        self.edge = np.zeros((matrix.LAYERS, count, matrix.LAYER_WEIGHT, matrix.SIZE), dtype=bool)


def layer_update(posterior, state, layer, first_iteration):
    """Reads the layer's columns in read order and returns the new words P_new in element order."""
    shift = matrix.base_matrix()
    columns = matrix.read_order(layer)
    count = posterior.shape[0]

    magnitudes = []
    signs = []
    min1 = np.full((count, matrix.SIZE), MAGNITUDE_MAX, dtype=np.int64)
    min2 = np.full((count, matrix.SIZE), MAGNITUDE_MAX, dtype=np.int64)
    index = np.zeros((count, matrix.SIZE), dtype=np.int64)
    product = np.zeros((count, matrix.SIZE), dtype=bool)

    for slot, column in enumerate(columns):
        elements = (LANES + shift[layer][column]) % matrix.SIZE
        value = posterior[:, column, elements]

        if first_iteration:
            old = 0
        else:
            old = check_message(state.min1[layer], state.min2[layer], state.index[layer],
                                state.sign[layer], slot, state.edge[layer][:, slot])
        sign, magnitude = to_sign_magnitude(value - old)

        below_first = magnitude < min1
        below_second = ~below_first & (magnitude < min2)
        min2 = np.where(below_first, min1, np.where(below_second, magnitude, min2))
        min1 = np.where(below_first, magnitude, min1)
        index = np.where(below_first, slot, index)
        product = product ^ sign

        magnitudes.append(magnitude)
        signs.append(sign)

    state.min1[layer] = min1
    state.min2[layer] = min2
    state.index[layer] = index
    state.sign[layer] = product

    words = {}
    for slot, column in enumerate(columns):
        state.edge[layer][:, slot] = signs[slot]
        # A saturated Q is written back as 48, where P - R_old stands once the posterior
        # has reached its limit.
        held = np.where(magnitudes[slot] == MAGNITUDE_MAX, SATURATED_Q, magnitudes[slot])
        q = np.where(signs[slot], -held, held)
        r = check_message(min1, min2, index, product, slot, signs[slot])
        word = np.zeros((count, matrix.SIZE), dtype=np.int64)
        word[:, (LANES + shift[layer][column]) % matrix.SIZE] = sat(q + r, POSTERIOR_BITS)
        words[column] = word
    return words


# Decoder

def slip_layer(column):
    return 6 if column % 2 else 7


def slip_word(iteration, column):
    """Position of a column's slip update in the codeword's sequence of slip words: layer 6's
    write order, then layer 7's, in every iteration."""
    layer = slip_layer(column)
    first = 0 if layer == 6 else len(matrix.write_order(6))
    return iteration * matrix.COLUMNS + first + matrix.write_order(layer).index(column)


def decode(llr, penalty=DEFAULT_PENALTY, slip_enable=True, iterations=matrix.ITERATIONS,
           barred_words=HALF_TURN_ITERATION * matrix.COLUMNS):
    """Decodes channel LLRs of shape (count, 40, 64) or (40, 64). Half turns are barred in the
    first barred_words slip words, iterations 0 to 2, for all codewords or each its own (the
    test vectors vary it)."""
    llr = np.asarray(llr, dtype=np.int64)
    if llr.ndim == 2:
        llr = llr[None]
    count = llr.shape[0]
    penalty = np.broadcast_to(np.asarray(penalty, dtype=np.int64), (count,))
    slip_enable = np.broadcast_to(np.asarray(slip_enable, dtype=bool), (count,))
    barred_words = np.broadcast_to(np.asarray(barred_words, dtype=np.int64), (count,))

    posterior = 2 * llr
    state = CheckState(count)
    previous = initial_beliefs(count)

    for iteration in range(iterations):
        current = previous.copy()
        for layer in range(matrix.LAYERS):
            words = layer_update(posterior, state, layer, iteration == 0)
            for column, word in words.items():
                if slip_layer(column) == layer:
                    barred = slip_word(iteration, column) < barred_words
                    written, belief = slip_node(word, llr[:, column], previous, column, penalty,
                                                barred)
                    word = np.where(slip_enable[:, None], written, word)
                    current[:, column] = np.where(slip_enable[:, None], belief, current[:, column])
                posterior[:, column] = word
        previous = current

    hard = (posterior < 0).astype(np.uint8)
    estimates = np.where(slip_enable[:, None], slip_estimates(previous), 0)
    unsatisfied = syndrome_weight(hard)
    return Result(hard, estimates, unsatisfied, posterior, previous)


def syndrome_weight(hard):
    """Unsatisfied checks of hard decisions shaped (count, 40, 64)."""
    h = matrix.parity_check_matrix().astype(np.int64)
    bits = hard.reshape(hard.shape[0], -1).astype(np.int64)
    return ((bits @ h.T) % 2).sum(axis=1)
