"""Parity-check matrix of the code, its schedule orders and the generated RTL tables."""

import argparse
import functools
import itertools
import os
import random
import sys

import numpy as np

LAYERS = 8
COLUMNS = 40
SIZE = 64
INFO_COLUMNS = 32
LAYER_WEIGHT = 20
COLUMN_WEIGHT = 4
ITERATIONS = 12
CHECKS = LAYERS * SIZE
BITS = COLUMNS * SIZE
INFO_BITS = INFO_COLUMNS * SIZE
EXPECTED_RANK = 510

SEED = 2560
# The shift set among those that pass every check, chosen by model.draw_study
DRAW = 9

ODD_PATTERNS = [(1, 3), (1, 4), (2, 4), (2, 5), (3, 5)]
EVEN_PATTERNS = [(1, 3, 5)] * 2 + [(1, 2, 4), (2, 3, 4), (2, 4, 5)]

ROM_COMMAND = "python3 -m model.matrix --write-rtl"


# Support

def column_layers(assignment):
    layers = {}
    for column in range(COLUMNS):
        if column % 2:
            layers[column] = (0,) + assignment[column] + (6,)
        else:
            layers[column] = assignment[column] + (7,)
    return layers


def draw_assignment(rng):
    odd = [pattern for pattern in ODD_PATTERNS for _ in range(4)]
    even = [pattern for pattern in EVEN_PATTERNS for _ in range(4)]
    rng.shuffle(odd)
    rng.shuffle(even)
    assignment = {}
    for index, column in enumerate(range(1, COLUMNS, 2)):
        assignment[column] = odd[index]
    for index, column in enumerate(range(0, COLUMNS, 2)):
        assignment[column] = even[index]
    return assignment


# Shifts without 4-cycles

def draw_shifts(rng, layers_of):
    shift = [[-1] * COLUMNS for _ in range(LAYERS)]
    used = {}
    for column in range(COLUMNS):
        layers = layers_of[column]
        for _ in range(1000):
            values = {layer: rng.randrange(SIZE) for layer in layers}
            pairs = [(l1, l2) for l1 in layers for l2 in layers if l1 < l2]
            differences = {pair: (values[pair[0]] - values[pair[1]]) % SIZE for pair in pairs}
            if all(differences[pair] not in used.get(pair, set()) for pair in pairs):
                break
        else:
            return None
        for pair in pairs:
            used.setdefault(pair, set()).add(differences[pair])
        for layer in layers:
            shift[layer][column] = values[layer]
    return shift


# GF(2) rows as integers

def check_rows(shift, columns=range(COLUMNS)):
    """Row r of layer l as an integer, bit 64 i + k for element k of the i-th listed column."""
    rows = []
    for layer in range(LAYERS):
        for lane in range(SIZE):
            row = 0
            for index, column in enumerate(columns):
                if shift[layer][column] >= 0:
                    row |= 1 << (SIZE * index + (lane + shift[layer][column]) % SIZE)
            rows.append(row)
    return rows


def gf2_rank(rows):
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                break
            row ^= pivots[top]
    return len(pivots)


def parity_elimination(shift):
    """Gaussian elimination of H_p in column order: pivot columns, free columns and the map
    from a syndrome to the parity bits with the free bits set to 0."""
    rows = check_rows(shift, range(INFO_COLUMNS, COLUMNS))
    width = (COLUMNS - INFO_COLUMNS) * SIZE
    augmented = [(rows[index], 1 << index) for index in range(CHECKS)]
    pivot_rows = []
    free = []
    next_row = 0
    for bit in range(width):
        mask = 1 << bit
        found = None
        for index in range(next_row, CHECKS):
            if augmented[index][0] & mask:
                found = index
                break
        if found is None:
            free.append(bit)
            continue
        augmented[next_row], augmented[found] = augmented[found], augmented[next_row]
        pivot_value, pivot_transform = augmented[next_row]
        for index in range(CHECKS):
            if index != next_row and augmented[index][0] & mask:
                value, transform = augmented[index]
                augmented[index] = (value ^ pivot_value, transform ^ pivot_transform)
        pivot_rows.append(bit)
        next_row += 1
    return [(bit, augmented[index][1]) for index, bit in enumerate(pivot_rows)], free


# Half turns

HALF_TURN_DISTANCE = 64
HALF_TURN_PATTERN = sum(0b11 << (4 * symbol) for symbol in range(SIZE // 4))


def pattern_syndrome(shift, column, pattern):
    """Syndrome of inverting the elements of one column that are set in pattern, bit 64 l + r
    for lane r of layer l."""
    syndrome = 0
    for index, row in enumerate(check_rows(shift, [column])):
        syndrome |= (bin(row & pattern).count("1") & 1) << index
    return syndrome


def half_turn_syndrome(shift, column):
    """Syndrome of a half turn of one column: elements 4t and 4t+1 of every symbol inverted."""
    return pattern_syndrome(shift, column, HALF_TURN_PATTERN)


def half_turn_near_pairs(shift):
    """Pairs of columns whose half-turn syndromes differ in fewer than HALF_TURN_DISTANCE
    checks, with the distance. At distance 0 a half turn of either column reads as a half turn
    of the other under another message, so no decoder can tell them apart. At 32 the two
    columns have the same layers and differ by one quarter of a shift in one of them."""
    syndromes = [half_turn_syndrome(shift, column) for column in range(COLUMNS)]
    pairs = []
    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            distance = bin(syndromes[first] ^ syndromes[second]).count("1")
            if distance < HALF_TURN_DISTANCE:
                pairs.append((first, second, distance))
    return pairs


def quadrant_bit_syndromes(shift):
    """Syndrome of inverting quadrant bit b (element 4t + b) of every symbol of a column, by
    (column, b)."""
    syndromes = {}
    for column in range(COLUMNS):
        for bit in (0, 1):
            pattern = sum(1 << (4 * symbol + bit) for symbol in range(SIZE // 4))
            syndromes[(column, bit)] = pattern_syndrome(shift, column, pattern)
    return syndromes


def quadrant_bit_twins(shift):
    """Pairs of columns and bits, (column, b1, column, b2), whose quadrant-bit patterns have
    the same syndrome. The two patterns together are a codeword of weight 32, and a slip of
    either column can end as the word that it turns the sent one into."""
    syndromes = quadrant_bit_syndromes(shift)
    return [first + second for first, second in itertools.combinations(sorted(syndromes), 2)
            if syndromes[first] == syndromes[second]]


def half_turn_triples(shift):
    """A half turn of a column whose syndrome is that of quadrant bit b1 of a second column
    and bit b2 of a third, as (column, second, b1, third, b2). The three together are then a
    codeword of weight 64, and a half turn can end as the word that it turns the sent one into."""
    syndromes = quadrant_bit_syndromes(shift)
    sums = {}
    for first, second in itertools.combinations(sorted(syndromes), 2):
        if first[0] != second[0]:
            sums.setdefault(syndromes[first] ^ syndromes[second], []).append(first + second)
    triples = []
    for column in range(COLUMNS):
        for second, b1, third, b2 in sums.get(half_turn_syndrome(shift, column), []):
            if column not in (second, third):
                triples.append((column, second, b1, third, b2))
    return triples


# Search

def full_rank(shift):
    return (gf2_rank(check_rows(shift)) == EXPECTED_RANK
            and gf2_rank(check_rows(shift, range(INFO_COLUMNS, COLUMNS))) == EXPECTED_RANK)


def slip_checks_pass(shift):
    return not (half_turn_near_pairs(shift) or quadrant_bit_twins(shift) or half_turn_triples(shift))


def search(seed=SEED, draw=None):
    """Draws assignments and shift sets until both ranks are 510. Once an assignment has
    passed, only its shifts are drawn again, so the columns' layers, and with them the
    schedule, stay those of the first passing draw. Of the shift sets that also pass the
    half-turn checks, the search returns number `draw` (from 0), DRAW by default."""
    draw = DRAW if draw is None else draw
    rng = random.Random(seed)
    attempts = 0
    while True:
        attempts += 1
        assignment = draw_assignment(rng)
        layers_of = column_layers(assignment)
        shift = draw_shifts(rng, layers_of)
        if shift is None or not full_rank(shift):
            continue
        passed = 0
        while True:
            if slip_checks_pass(shift):
                if passed == draw:
                    return shift, attempts
                passed += 1
            shift = None
            while shift is None or not full_rank(shift):
                attempts += 1
                shift = draw_shifts(rng, layers_of)


@functools.lru_cache(maxsize=None)
def base_matrix():
    shift, _ = search()
    return tuple(tuple(row) for row in shift)


def layer_columns(layer, shift=None):
    shift = shift or base_matrix()
    return [column for column in range(COLUMNS) if shift[layer][column] >= 0]


# Checks

def check_matrix(shift):
    odd = [column for column in range(COLUMNS) if column % 2]
    even = [column for column in range(COLUMNS) if column % 2 == 0]

    for layer in range(LAYERS):
        assert len(layer_columns(layer, shift)) == LAYER_WEIGHT, layer
    for column in range(COLUMNS):
        assert sum(shift[layer][column] >= 0 for layer in range(LAYERS)) == COLUMN_WEIGHT, column
    assert layer_columns(0, shift) == odd
    assert layer_columns(6, shift) == odd
    assert layer_columns(7, shift) == even

    expected = {pattern: 0 for pattern in ODD_PATTERNS + EVEN_PATTERNS}
    for column in range(COLUMNS):
        pattern = tuple(layer for layer in range(1, 6) if shift[layer][column] >= 0)
        assert pattern in expected, (column, pattern)
        assert (column % 2 == 1) == (pattern in ODD_PATTERNS), (column, pattern)
        expected[pattern] += 1
    for pattern in ODD_PATTERNS:
        assert expected[pattern] == 4, pattern
    assert expected[(1, 3, 5)] == 8
    for pattern in EVEN_PATTERNS[2:]:
        assert expected[pattern] == 4, pattern

    for l1 in range(LAYERS):
        for l2 in range(l1 + 1, LAYERS):
            common = [c for c in range(COLUMNS) if shift[l1][c] >= 0 and shift[l2][c] >= 0]
            differences = [(shift[l1][c] - shift[l2][c]) % SIZE for c in common]
            assert len(set(differences)) == len(differences), (l1, l2)

    pairs = half_turn_near_pairs(shift)
    twins = [(first, second) for first, second, distance in pairs if distance == 0]
    assert not twins, f"half turns of columns {twins} have the same syndrome"
    assert not pairs, f"half-turn syndromes of (column, column, checks) {pairs} differ in fewer than {HALF_TURN_DISTANCE} checks"
    bit_twins = quadrant_bit_twins(shift)
    assert not bit_twins, f"quadrant bits of (column, bit, column, bit) {bit_twins} have the same syndrome"
    triples = half_turn_triples(shift)
    assert not triples, f"half turns equal quadrant bits of two other columns, (column, column, bit, column, bit) {triples}"

    rank = gf2_rank(check_rows(shift))
    parity_rank = gf2_rank(check_rows(shift, range(INFO_COLUMNS, COLUMNS)))
    assert rank == EXPECTED_RANK, rank
    assert parity_rank == EXPECTED_RANK, parity_rank
    return rank, parity_rank


@functools.lru_cache(maxsize=None)
def parity_check_matrix():
    """Dense H, row 64 l + r for lane r of layer l, column 64 c + k for element k."""
    shift = base_matrix()
    matrix = np.zeros((CHECKS, BITS), dtype=np.uint8)
    lanes = np.arange(SIZE)
    for layer in range(LAYERS):
        for column in layer_columns(layer):
            elements = (lanes + shift[layer][column]) % SIZE
            matrix[layer * SIZE + lanes, column * SIZE + elements] = 1
    matrix.setflags(write=False)
    return matrix


@functools.lru_cache(maxsize=None)
def free_parity_bits():
    _, free = parity_elimination(base_matrix())
    return tuple(INFO_BITS + bit for bit in free)


# Read and write orders

def shared(layer, other):
    return set(layer_columns(layer)) & set(layer_columns(other % LAYERS))


@functools.lru_cache(maxsize=None)
def read_order(layer):
    """Columns shared with the previous layer come last, so that its write-back can land."""
    columns = layer_columns(layer)
    previous = shared(layer, layer - 1)
    return tuple([c for c in columns if c not in previous] + [c for c in columns if c in previous])


@functools.lru_cache(maxsize=None)
def write_order(layer):
    """Columns read by the next layer go first, then those read by the layer after it, each in
    the order in which that layer reads them."""
    order = []
    for ahead in (1, 2):
        following = read_order((layer + ahead) % LAYERS)
        common = shared(layer, layer + ahead)
        order += [c for c in following if c in common and c not in order]
    order += [c for c in read_order(layer) if c not in order]
    return tuple(order)


def write_slots(layer):
    reads = read_order(layer)
    return tuple(reads.index(column) for column in write_order(layer))


# RTL tables

def rom_header(purpose):
    return f"// {purpose}, generated by {ROM_COMMAND}; do not edit\n"


def schedule_rom():
    shift = base_matrix()
    lines = [rom_header("Read order and shift of each layer's circulants")]
    lines.append("module ldpc_schedule_rom (\n")
    lines.append("    input  wire [2:0] layer,\n")
    lines.append("    input  wire [4:0] slot,\n")
    lines.append("    output wire [5:0] column,\n")
    lines.append("    output wire [5:0] shift\n")
    lines.append(");\n\n")
    lines.append("    reg [11:0] entry;\n\n")
    lines.append("    always @(*) begin\n")
    lines.append("        case ({layer, slot})\n")
    for layer in range(LAYERS):
        for slot, column in enumerate(read_order(layer)):
            key = layer * 32 + slot
            lines.append(f"            8'd{key}: entry = {{6'd{column}, 6'd{shift[layer][column]}}};\n")
    lines.append("            default: entry = 12'd0;\n")
    lines.append("        endcase\n")
    lines.append("    end\n\n")
    lines.append("    assign column = entry[11:6];\n")
    lines.append("    assign shift = entry[5:0];\n\n")
    lines.append("endmodule\n")
    return "".join(lines)


def write_order_rom():
    lines = [rom_header("Write-back order of each layer as read slots")]
    lines.append("module ldpc_write_order_rom (\n")
    lines.append("    input  wire [2:0] layer,\n")
    lines.append("    input  wire [4:0] position,\n")
    lines.append("    output reg  [4:0] slot\n")
    lines.append(");\n\n")
    lines.append("    always @(*) begin\n")
    lines.append("        case ({layer, position})\n")
    for layer in range(LAYERS):
        for position, slot in enumerate(write_slots(layer)):
            key = layer * 32 + position
            lines.append(f"            8'd{key}: slot = 5'd{slot};\n")
    lines.append("            default: slot = 5'd0;\n")
    lines.append("        endcase\n")
    lines.append("    end\n\n")
    lines.append("endmodule\n")
    return "".join(lines)


def column_rom():
    shift = base_matrix()
    lines = [rom_header("Layers and shifts of each column's four circulants")]
    lines.append("module ldpc_column_rom (\n")
    lines.append("    input  wire [5:0]  column,\n")
    lines.append("    output wire [11:0] layers,\n")
    lines.append("    output wire [23:0] shifts\n")
    lines.append(");\n\n")
    lines.append("    reg [35:0] entry;\n\n")
    lines.append("    always @(*) begin\n")
    lines.append("        case (column)\n")
    for column in range(COLUMNS):
        members = [layer for layer in range(LAYERS) if shift[layer][column] >= 0]
        layer_field = "".join(f"3'd{layer}, " for layer in reversed(members))
        shift_field = ", ".join(f"6'd{shift[layer][column]}" for layer in reversed(members))
        lines.append(f"            6'd{column}: entry = {{{layer_field}{shift_field}}};\n")
    lines.append("            default: entry = 36'd0;\n")
    lines.append("        endcase\n")
    lines.append("    end\n\n")
    lines.append("    assign layers = entry[35:24];\n")
    lines.append("    assign shifts = entry[23:0];\n\n")
    lines.append("endmodule\n")
    return "".join(lines)


def write_rtl(directory):
    tables = {
        "ldpc_schedule_rom.v": schedule_rom(),
        "ldpc_write_order_rom.v": write_order_rom(),
        "ldpc_column_rom.v": column_rom(),
    }
    for name, text in tables.items():
        path = os.path.join(directory, name)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {path}")


# Report

def print_summary():
    shift = base_matrix()
    _, attempts = search()
    rank, parity_rank = check_matrix(shift)
    print(f"seed {SEED}, accepted after {attempts} drawn shift sets")
    print("shift per layer and column (. for a zero block)")
    print("     " + "".join(f"{column:>3}" for column in range(COLUMNS)))
    for layer in range(LAYERS):
        cells = "".join(f"{shift[layer][c]:>3}" if shift[layer][c] >= 0 else "  ." for c in range(COLUMNS))
        print(f"L{layer}   {cells}")
    print(f"rank(H) = {rank}, rank(H_p) = {parity_rank}")
    free = free_parity_bits()
    names = ", ".join(f"{bit} (column {bit // SIZE}, element {bit % SIZE})" for bit in free)
    print(f"free parity bits: {names}")
    for layer in range(LAYERS):
        print(f"layer {layer} read  " + " ".join(f"{c:>2}" for c in read_order(layer)))
        print(f"layer {layer} write " + " ".join(f"{c:>2}" for c in write_order(layer)))


def read_shift_table(path):
    """Shift table in the layout that print_summary gives: a line per layer that starts with
    L and the layer number, then 40 shifts or '.' for a zero block. Other lines are skipped."""
    shift = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in [f"L{layer}" for layer in range(LAYERS)]:
                continue
            if len(fields) != COLUMNS + 1:
                raise ValueError(f"{path}: {fields[0]} has {len(fields) - 1} entries, not {COLUMNS}")
            shift[int(fields[0][1:])] = [-1 if field == "." else int(field) for field in fields[1:]]
    if sorted(shift) != list(range(LAYERS)):
        raise ValueError(f"{path}: layers {sorted(shift)} instead of 0 to {LAYERS - 1}")
    return [shift[layer] for layer in range(LAYERS)]


def check_file(path):
    """The matrix checks on a stored shift table; exit 0 only when every check passes."""
    try:
        check_matrix(read_shift_table(path))
    except (AssertionError, ValueError) as error:
        print(f"matrix check: FAIL, {path}: {error}")
        return 1
    print(f"matrix check: PASS, {path}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.matrix")
    parser.add_argument("--write-rtl", action="store_true", help="write the three ROM tables")
    parser.add_argument("--rtl-dir", default=os.path.join(os.path.dirname(__file__), "..", "rtl"))
    parser.add_argument("--check", metavar="FILE", help="run the matrix checks on a stored shift table only")
    args = parser.parse_args(argv)
    if args.check:
        return check_file(args.check)
    print_summary()
    if args.write_rtl:
        write_rtl(os.path.normpath(args.rtl_dir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
