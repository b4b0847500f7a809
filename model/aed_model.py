# Mantaro-AED reference model

import json
import os
from collections import namedtuple

ROWS = 12
COLUMNS = 6
CHECKS = ROWS * COLUMNS
QUBITS = 2 * CHECKS
ITERATIONS = 12
PRIOR_RESET = 4
POSTERIOR_LIMIT = 15
MAGNITUDE_LIMIT = 7
LANES = 12
RESET_SHIFTS = [(k, k % COLUMNS) for k in range(LANES)]

# Edge order of a check, as (half, di, dj)
EDGE_OFFSETS = [
    (0, 3, 0),
    (0, 0, 1),
    (0, 0, 2),
    (1, 0, 3),
    (1, 1, 0),
    (1, 2, 0),
]

# Terms of A and B as (di, dj)
TERMS_A = [(3, 0), (0, 1), (0, 2)]
TERMS_B = [(0, 3), (1, 0), (2, 0)]

PARTITION_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "partition.json")


def check_index(i, j):
    return COLUMNS * (i % ROWS) + (j % COLUMNS)


def check_position(c):
    return divmod(c, COLUMNS)


def qubit_index(half, i, j):
    return CHECKS * half + COLUMNS * (i % ROWS) + (j % COLUMNS)


def qubit_position(q):
    half, rest = divmod(q, CHECKS)
    i, j = divmod(rest, COLUMNS)
    return half, i, j


def build_check_edges():
    table = []
    for c in range(CHECKS):
        i, j = check_position(c)
        table.append(tuple(qubit_index(half, i + di, j + dj) for half, di, dj in EDGE_OFFSETS))
    return table


CHECK_EDGES = build_check_edges()


def build_qubit_checks():
    table = [[] for _ in range(QUBITS)]
    for c, edges in enumerate(CHECK_EDGES):
        for q in edges:
            table[q].append(c)
    return table


QUBIT_CHECKS = build_qubit_checks()


def build_conflict_offsets():
    offsets = set()
    for terms in (TERMS_A, TERMS_B):
        for a in terms:
            for b in terms:
                if a != b:
                    offsets.add(((a[0] - b[0]) % ROWS, (a[1] - b[1]) % COLUMNS))
    return offsets


CONFLICT_OFFSETS = build_conflict_offsets()


def checks_conflict(first, second):
    fi, fj = check_position(first)
    si, sj = check_position(second)
    return ((si - fi) % ROWS, (sj - fj) % COLUMNS) in CONFLICT_OFFSETS


def translate_check(c, ti, tj):
    i, j = check_position(c)
    return check_index(i + ti, j + tj)


def translate_qubit(q, ti, tj):
    half, i, j = qubit_position(q)
    return qubit_index(half, i + ti, j + tj)


def syndrome(error):
    return [sum(error[q] for q in edges) & 1 for edges in CHECK_EDGES]


def weight(bits):
    return sum(1 for bit in bits if bit)


# Frame shift

def shift_syndrome(bits, shift_x, shift_y):
    return [bits[translate_check(c, shift_x, shift_y)] for c in range(CHECKS)]


def unshift_syndrome(bits, shift_x, shift_y):
    return [bits[translate_check(c, -shift_x, -shift_y)] for c in range(CHECKS)]


def shift_error(bits, shift_x, shift_y):
    return [bits[translate_qubit(q, shift_x, shift_y)] for q in range(QUBITS)]


def unshift_error(bits, shift_x, shift_y):
    return [bits[translate_qubit(q, -shift_x, -shift_y)] for q in range(QUBITS)]


# Layer partition

def load_partitions(path=PARTITION_FILE):
    with open(path) as handle:
        data = json.load(handle)
    return {int(n): [list(layer) for layer in layers] for n, layers in data["layers"].items()}


def layer_stabilizer(layers):
    stabilizer = []
    sets = [set(layer) for layer in layers]
    for ti in range(ROWS):
        for tj in range(COLUMNS):
            if (ti, tj) == (0, 0):
                continue
            if all({translate_check(c, ti, tj) for c in layer} == layer for layer in sets):
                stabilizer.append((ti, tj))
    return stabilizer


# Arithmetic

def saturate(value):
    if value > POSTERIOR_LIMIT:
        return POSTERIOR_LIMIT
    if value < -POSTERIOR_LIMIT:
        return -POSTERIOR_LIMIT
    return value


def scale(magnitude):
    return (3 * magnitude) >> 2


SCALED = [scale(m) for m in range(MAGNITUDE_LIMIT + 1)]

LOAD_MESSAGE = (0, 0, 0, 0)

CheckUpdate = namedtuple(
    "CheckUpdate",
    "iteration layer unit check posteriors_in message_in q_values min1 min2 parity message_out posteriors_out",
)


def message_values(message):
    min1_scaled, min2_scaled, index, signs = message
    values = []
    for e in range(6):
        value = min2_scaled if e == index else min1_scaled
        values.append(-value if (signs >> e) & 1 else value)
    return values


def check_update(posteriors, message, syndrome_bit):
    # Remove old message
    old_messages = message_values(message)
    q_values = [saturate(p - r) for p, r in zip(posteriors, old_messages)]

    # Find minima, lowest edge wins a tie
    magnitudes = [min(abs(value), MAGNITUDE_LIMIT) for value in q_values]
    min1 = min(magnitudes)
    index = magnitudes.index(min1)
    min2 = min(magnitudes[:index] + magnitudes[index + 1:])

    # Parity and new signs
    sign_bits = 0
    parity = syndrome_bit
    for e in range(6):
        if q_values[e] < 0:
            sign_bits |= 1 << e
            parity ^= 1
    new_signs = sign_bits ^ (0b111111 if parity else 0)

    # Add new message
    new_message = (SCALED[min1], SCALED[min2], index, new_signs)
    new_posteriors = [saturate(q + r) for q, r in zip(q_values, message_values(new_message))]
    return new_posteriors, new_message, q_values, min1, min2, parity


LaneResult = namedtuple("LaneResult", "decision consistent weight messages trace")


def decode_lane(syndrome_bits, prior, shift_x, shift_y, layers, iterations=ITERATIONS, trace=False,
                messages=None):
    shifted = shift_syndrome(syndrome_bits, shift_x, shift_y)

    # Load state
    # Passing the messages of an earlier decode models a decoder that fails to clear them.
    posterior = [prior] * QUBITS
    messages = [LOAD_MESSAGE] * CHECKS if messages is None else list(messages)
    records = [] if trace else None

    for iteration in range(iterations):
        for layer_number, layer in enumerate(layers):
            for unit, c in enumerate(layer):
                edges = CHECK_EDGES[c]
                posteriors_in = [posterior[q] for q in edges]
                posteriors_out, message, q_values, min1, min2, parity = check_update(
                    posteriors_in, messages[c], shifted[c])
                for q, value in zip(edges, posteriors_out):
                    posterior[q] = value
                if trace:
                    records.append(CheckUpdate(iteration, layer_number, unit, c, posteriors_in, messages[c],
                                               q_values, min1, min2, parity, message, posteriors_out))
                messages[c] = message

    # Hard decision in the shifted frame
    decision_shifted = [1 if value < 0 else 0 for value in posterior]
    consistent = syndrome(decision_shifted) == shifted
    decision = unshift_error(decision_shifted, shift_x, shift_y)
    trace_data = None
    if trace:
        trace_data = {"updates": records, "posteriors": posterior, "decision_shifted": decision_shifted}
    return LaneResult(decision, consistent, weight(decision), messages, trace_data)


TopResult = namedtuple("TopResult", "winner fail weight correction consistent lanes mask")

ALL_LANES = (1 << LANES) - 1


def enabled_lanes(mask):
    # Refuse a mask of 0 as LANE_ENABLE does, since no lane would then raise done
    if not isinstance(mask, int) or isinstance(mask, bool) or not 0 < mask <= ALL_LANES:
        raise ValueError(f"lane mask {mask!r} is not a nonzero {LANES}-bit value")
    return [k for k in range(LANES) if (mask >> k) & 1]


def select(lanes, mask=ALL_LANES):
    enabled = enabled_lanes(mask)
    consistent = [k in enabled and lanes[k].consistent for k in range(LANES)]

    # Pick the lightest enabled consistent lane, lowest lane on a tie
    winner = None
    for k in enabled:
        if consistent[k] and (winner is None or lanes[k].weight < lanes[winner].weight):
            winner = k

    # Fall back to the lowest enabled lane
    fail = winner is None
    if fail:
        winner = enabled[0]
    return TopResult(winner, fail, lanes[winner].weight, list(lanes[winner].decision), consistent, lanes, mask)


def decode(syndrome_bits, prior, shifts, layers, iterations=ITERATIONS, mask=ALL_LANES):
    enabled = enabled_lanes(mask)

    # Start only the enabled lanes
    lanes = [decode_lane(syndrome_bits, prior, sx, sy, layers, iterations) if k in enabled else None
             for k, (sx, sy) in enumerate(shifts)]
    return select(lanes, mask)


class Counters:

    def __init__(self):
        self.clear()

    def clear(self):
        self.wins = [0] * LANES
        self.lane_fails = [0] * LANES
        self.decodes = 0
        self.failures = 0

    def count(self, result):
        self.decodes += 1
        if result.fail:
            self.failures += 1
        else:
            self.wins[result.winner] += 1
        for k in enabled_lanes(result.mask):
            if not result.consistent[k]:
                self.lane_fails[k] += 1


# Z-type wiring, H_Z = [B^T | A^T]

def z_check_qubits(c):
    i, j = check_position(c)
    left = [qubit_index(0, i - di, j - dj) for di, dj in TERMS_B]
    right = [qubit_index(1, i - di, j - dj) for di, dj in TERMS_A]
    return left + right


def z_syndrome(error):
    return [sum(error[q] for q in z_check_qubits(c)) & 1 for c in range(CHECKS)]


def z_syndrome_to_input(bits):
    return [bits[check_index(-i, -j)] for i, j in map(check_position, range(CHECKS))]


def correction_to_z(bits):
    result = [0] * QUBITS
    for q in range(QUBITS):
        half, i, j = qubit_position(q)
        result[qubit_index(1 - half, -i, -j)] = bits[q]
    return result
