# Reference model tests

import functools
import glob
import os
import random
import re
import unittest
from unittest import mock

import aed_model as model
from aed_model import CHECK_EDGES, CHECKS, QUBITS, ROWS, COLUMNS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "aed_layers_pkg.sv")
RELEASE_VECTORS = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.hex")))
LANE_VECTORS = os.path.join(ROOT, "tests", "cases", "lane_enable")
UNIT_COUNTS = (6, 8, 9, 12)
PLANNED_UNITS = 8


def random_error(rng, error_weight):
    bits = [0] * QUBITS
    for q in rng.sample(range(QUBITS), error_weight):
        bits[q] = 1
    return bits


def monomial_matrix(di, dj):
    # Row (i, j) has its one in column (i + di, j + dj)
    return [1 << model.check_index(i + di, j + dj) for i, j in map(model.check_position, range(CHECKS))]


def matrix_sum(*matrices):
    rows = [0] * CHECKS
    for matrix in matrices:
        rows = [a ^ b for a, b in zip(rows, matrix)]
    return rows


def transpose(matrix):
    return [sum(((matrix[r] >> c) & 1) << r for r in range(CHECKS)) for c in range(CHECKS)]


def apply(left, right, error):
    # Syndrome of [left | right] for an error given as a list of bits
    left_bits = sum(error[q] << q for q in range(CHECKS))
    right_bits = sum(error[CHECKS + q] << q for q in range(CHECKS))
    return [(bin(l & left_bits).count("1") + bin(r & right_bits).count("1")) & 1 for l, r in zip(left, right)]


def gf2_rank(rows):
    rank = 0
    rows = list(rows)
    while rows:
        pivot = rows.pop()
        if pivot:
            rank += 1
            low = pivot & -pivot
            rows = [row ^ pivot if row & low else row for row in rows]
    return rank


MATRIX_A = matrix_sum(*(monomial_matrix(*term) for term in model.TERMS_A))
MATRIX_B = matrix_sum(*(monomial_matrix(*term) for term in model.TERMS_B))


def reference_lane(syndrome_bits, prior, shift_x, shift_y, layers):
    # Per-edge messages, each the scaled minimum over the other five edges
    shifted = model.shift_syndrome(syndrome_bits, shift_x, shift_y)
    posterior = [prior] * QUBITS
    messages = {}
    for _ in range(model.ITERATIONS):
        for layer in layers:
            for c in layer:
                edges = CHECK_EDGES[c]
                q_values = [max(-15, min(15, posterior[q] - messages.get((c, e), 0))) for e, q in enumerate(edges)]
                for e, q in enumerate(edges):
                    others = q_values[:e] + q_values[e + 1:]
                    magnitude = min(min(abs(value), 7) for value in others)
                    negative = shifted[c] ^ (sum(1 for value in others if value < 0) & 1)
                    value = (3 * magnitude) // 4
                    messages[(c, e)] = -value if negative else value
                    posterior[q] = max(-15, min(15, q_values[e] + messages[(c, e)]))
    decision = [1 if value < 0 else 0 for value in posterior]
    return model.unshift_error(decision, shift_x, shift_y), posterior


class CodeStructure(unittest.TestCase):

    def test_check_weight_six_and_qubit_weight_three(self):
        self.assertTrue(all(len(set(edges)) == 6 for edges in CHECK_EDGES))
        self.assertTrue(all(len(checks) == 3 for checks in model.QUBIT_CHECKS))

    def test_edge_order(self):
        for c in range(CHECKS):
            i, j = model.check_position(c)
            expected = (
                model.qubit_index(0, i + 3, j),
                model.qubit_index(0, i, j + 1),
                model.qubit_index(0, i, j + 2),
                model.qubit_index(1, i, j + 3),
                model.qubit_index(1, i + 1, j),
                model.qubit_index(1, i + 2, j),
            )
            self.assertEqual(CHECK_EDGES[c], expected)

    def test_parity_check_matrix_is_a_b(self):
        rng = random.Random(11)
        for _ in range(100):
            error = random_error(rng, rng.randrange(1, 20))
            self.assertEqual(model.syndrome(error), apply(MATRIX_A, MATRIX_B, error))

    def test_code_parameters(self):
        h_x = [(a) | (b << CHECKS) for a, b in zip(MATRIX_A, MATRIX_B)]
        b_t = transpose(MATRIX_B)
        a_t = transpose(MATRIX_A)
        h_z = [(b) | (a << CHECKS) for b, a in zip(b_t, a_t)]
        rank_x = gf2_rank(h_x)
        rank_z = gf2_rank(h_z)
        print(f"\n  rank H_X = {rank_x}, rank H_Z = {rank_z}, k = {QUBITS - rank_x - rank_z}")
        self.assertEqual(QUBITS - rank_x - rank_z, 12)
        for x_row in h_x:
            for z_row in h_z:
                self.assertEqual(bin(x_row & z_row).count("1") % 2, 0)

    def test_conflict_offsets_are_exactly_twelve(self):
        expected = {(3, 5), (3, 4), (0, 5), (9, 1), (9, 2), (0, 1),
                    (11, 3), (10, 3), (11, 0), (1, 3), (2, 3), (1, 0)}
        self.assertEqual(model.CONFLICT_OFFSETS, expected)
        for first in range(CHECKS):
            for second in range(CHECKS):
                if first == second:
                    continue
                shared = bool(set(CHECK_EDGES[first]) & set(CHECK_EDGES[second]))
                self.assertEqual(model.checks_conflict(first, second), shared)


class Partition(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.partitions = model.load_partitions()

    def test_sizes_present(self):
        self.assertEqual(sorted(self.partitions), list(UNIT_COUNTS))

    def test_layers_cover_every_check_once(self):
        for units, layers in self.partitions.items():
            with self.subTest(units=units):
                self.assertEqual(len(layers), CHECKS // units)
                self.assertTrue(all(len(layer) == units for layer in layers))
                self.assertEqual(sorted(c for layer in layers for c in layer), list(range(CHECKS)))

    def test_layers_have_disjoint_supports(self):
        for units, layers in self.partitions.items():
            for number, layer in enumerate(layers):
                with self.subTest(units=units, layer=number):
                    qubits = [q for c in layer for q in CHECK_EDGES[c]]
                    self.assertEqual(len(qubits), len(set(qubits)))

    def test_trivial_stabilizer(self):
        for units, layers in self.partitions.items():
            with self.subTest(units=units):
                self.assertEqual(model.layer_stabilizer(layers), [])

    def test_stabilizer_detects_translation_invariance(self):
        # Layers made of cosets of (6, 3) are invariant under that translation
        layers = [[c, model.translate_check(c, 6, 3)] for c in range(CHECKS)
                  if c < model.translate_check(c, 6, 3)]
        self.assertIn((6, 3), model.layer_stabilizer(layers))

    def test_package_matches_partition(self):
        with open(PACKAGE_PATH) as handle:
            text = handle.read()
        self.assertIn("Generated by model/partition.py", text.splitlines()[0])
        for units, layers in self.partitions.items():
            with self.subTest(units=units):
                slots = [[] for _ in range(QUBITS)]
                for layer_number, layer in enumerate(layers):
                    for unit, c in enumerate(layer):
                        for edge, q in enumerate(CHECK_EDGES[c]):
                            slots[q].append((layer_number << 8) | (unit << 4) | edge)
                expected = {
                    f"LAYER_CHECK_N{units}": [c for layer in layers for c in layer],
                    f"EDGE_QUBIT_N{units}": [q for layer in layers for c in layer for q in CHECK_EDGES[c]],
                    f"QUBIT_SLOT_N{units}": [slot for qubit in slots for slot in qubit],
                }
                for name, values in expected.items():
                    match = re.search(r"localparam logic \[(\d+):0\] " + name + r" = \{(.*?)\};", text, re.S)
                    self.assertIsNotNone(match, name)
                    found = [int(value) for value in re.findall(r"\d+'d(\d+)", match.group(2))]
                    self.assertEqual(found, values, name)
                    self.assertEqual(int(match.group(1)) + 1, len(values) * (12 if "SLOT" in name else 8))


class Shift(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(21)
        for shift_x in range(ROWS):
            for shift_y in range(COLUMNS):
                error = random_error(rng, 10)
                bits = [rng.randrange(2) for _ in range(CHECKS)]
                self.assertEqual(model.unshift_error(model.shift_error(error, shift_x, shift_y), shift_x, shift_y), error)
                self.assertEqual(model.unshift_syndrome(model.shift_syndrome(bits, shift_x, shift_y), shift_x, shift_y), bits)

    def test_syndrome_commutes_with_shift(self):
        rng = random.Random(22)
        for shift_x in range(ROWS):
            for shift_y in range(COLUMNS):
                error = random_error(rng, rng.randrange(1, 12))
                shifted_error = model.shift_error(error, shift_x, shift_y)
                self.assertEqual(model.syndrome(shifted_error),
                                 model.shift_syndrome(model.syndrome(error), shift_x, shift_y))

    def test_shifted_lane_equals_translated_schedule(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(23)
        for shift_x, shift_y in ((1, 1), (5, 2), (11, 5)):
            translated = [[model.translate_check(c, shift_x, shift_y) for c in layer] for layer in layers]
            bits = model.syndrome(random_error(rng, 4))
            lane = model.decode_lane(bits, 11, shift_x, shift_y, layers)
            reference = model.decode_lane(bits, 11, 0, 0, translated)
            self.assertEqual(lane.decision, reference.decision)


class Arithmetic(unittest.TestCase):

    def test_scaling_table(self):
        self.assertEqual(model.SCALED, [0, 0, 1, 2, 3, 3, 4, 5])

    def test_saturation_holds_positive_limit(self):
        # Messages of -5 are removed from +15, so Q would be +20
        posteriors, message, q_values, min1, min2, parity = model.check_update([15] * 6, (5, 5, 0, 0b111111), 0)
        self.assertEqual(q_values, [15] * 6)
        self.assertEqual((min1, min2, parity), (7, 7, 0))
        self.assertEqual(message, (5, 5, 0, 0))
        self.assertEqual(posteriors, [15] * 6)

    def test_saturation_holds_negative_limit(self):
        posteriors, message, q_values, min1, min2, parity = model.check_update([-15] * 6, (5, 5, 0, 0), 0)
        self.assertEqual(q_values, [-15] * 6)
        self.assertEqual((min1, min2, parity), (7, 7, 0))
        self.assertEqual(message, (5, 5, 0, 0b111111))
        self.assertEqual(posteriors, [-15] * 6)

    def test_prior_fifteen_zero_syndrome_clips_minimum(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        lane = model.decode_lane([0] * CHECKS, 15, 0, 0, layers, trace=True)
        updates = lane.trace["updates"]
        self.assertTrue(all(update.min1 == 7 and update.min2 == 7 for update in updates))
        self.assertTrue(all(update.message_out == (5, 5, 0, 0) for update in updates))
        self.assertEqual(updates[0].q_values, [15] * 6)
        self.assertEqual(lane.trace["posteriors"], [15] * QUBITS)
        self.assertEqual((lane.consistent, lane.weight), (True, 0))

    def test_minimum_tie_takes_lowest_edge(self):
        _, message, _, min1, min2, _ = model.check_update([5, 3, 9, 3, 12, 6], model.LOAD_MESSAGE, 0)
        self.assertEqual((min1, min2, message[2]), (3, 3, 1))
        posteriors, message, _, min1, min2, _ = model.check_update([9, 8, 15, 7, 10, 11], model.LOAD_MESSAGE, 0)
        self.assertEqual((min1, min2, message[2]), (7, 7, 0))
        self.assertEqual(posteriors, [14, 13, 15, 12, 15, 15])

    def test_signs_and_parity(self):
        posteriors, message, q_values, min1, min2, parity = model.check_update([-2, 4, 6, 0, 7, 9], model.LOAD_MESSAGE, 1)
        self.assertEqual((min1, min2, message[2]), (0, 2, 3))
        # One negative input and syndrome 1 give even parity, so each message keeps its input's sign
        self.assertEqual(parity, 0)
        self.assertEqual(message, (0, 1, 3, 0b000001))
        self.assertEqual(posteriors, [-2, 4, 6, 1, 7, 9])
        posteriors, message, _, _, _, parity = model.check_update([-2, 4, 6, 0, 7, 9], model.LOAD_MESSAGE, 0)
        self.assertEqual(parity, 1)
        self.assertEqual(message, (0, 1, 3, 0b111110))
        self.assertEqual(posteriors, [-2, 4, 6, -1, 7, 9])

    def test_old_message_is_removed(self):
        # Stored min1s 2, min2s 4 at edge 2, negative on edges 0 and 2
        _, _, q_values, _, _, _ = model.check_update([0, 0, 0, 0, 0, 0], (2, 4, 2, 0b000101), 0)
        self.assertEqual(q_values, [2, -2, 4, -2, -2, -2])

    def test_prior_zero_gives_zero_result(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(31)
        for _ in range(10):
            bits = [rng.randrange(2) for _ in range(CHECKS)]
            result = model.decode(bits, 0, model.RESET_SHIFTS, layers)
            self.assertEqual(result.correction, [0] * QUBITS)
            self.assertEqual((result.fail, result.weight, result.winner), (True, 0, 0))
        result = model.decode([0] * CHECKS, 0, model.RESET_SHIFTS, layers)
        self.assertEqual((result.fail, result.weight, result.winner), (False, 0, 0))

    def test_matches_per_edge_reference(self):
        partitions = model.load_partitions()
        rng = random.Random(32)
        for units in UNIT_COUNTS:
            for trial in range(6):
                with self.subTest(units=units, trial=trial):
                    if trial < 3:
                        bits = model.syndrome(random_error(rng, rng.randrange(1, 9)))
                    else:
                        bits = [rng.randrange(2) for _ in range(CHECKS)]
                    prior = rng.choice([1, 7, 11, 15])
                    shift_x, shift_y = rng.randrange(ROWS), rng.randrange(COLUMNS)
                    lane = model.decode_lane(bits, prior, shift_x, shift_y, partitions[units], trace=True)
                    decision, posterior = reference_lane(bits, prior, shift_x, shift_y, partitions[units])
                    self.assertEqual(lane.trace["posteriors"], posterior)
                    self.assertEqual(lane.decision, decision)

    def test_single_qubit_errors_lane_zero(self):
        partitions = model.load_partitions()
        for units in UNIT_COUNTS:
            with self.subTest(units=units):
                for q in range(QUBITS):
                    error = [0] * QUBITS
                    error[q] = 1
                    lane = model.decode_lane(model.syndrome(error), 11, 0, 0, partitions[units])
                    self.assertEqual(lane.decision, error, f"qubit {q}")
                    self.assertEqual((lane.consistent, lane.weight), (True, 1))

    def test_zero_syndrome_after_high_weight_decode(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(33)
        busy = model.decode([rng.randrange(2) for _ in range(CHECKS)], 11, model.RESET_SHIFTS, layers)
        self.assertGreater(busy.weight, 0)
        result = model.decode([0] * CHECKS, 11, model.RESET_SHIFTS, layers)
        self.assertEqual(result.correction, [0] * QUBITS)
        self.assertEqual((result.fail, result.weight, result.winner), (False, 0, 0))
        self.assertTrue(all(result.consistent))


def lane_result(consistent, lane_weight, marker):
    decision = [0] * QUBITS
    for q in range(lane_weight):
        decision[(marker + q) % QUBITS] = 1
    return model.LaneResult(decision, consistent, lane_weight, None, None)


class TopSelection(unittest.TestCase):

    def test_lowest_weight_wins(self):
        lanes = [lane_result(k in (2, 5, 9), 9 - k if k != 9 else 1, k) for k in range(12)]
        result = model.select(lanes)
        self.assertEqual((result.winner, result.fail, result.weight), (9, False, 1))
        self.assertEqual(result.correction, lanes[9].decision)

    def test_tie_goes_to_lowest_lane(self):
        lanes = [lane_result(k in (3, 7, 10), 4 if k != 10 else 6, k) for k in range(12)]
        result = model.select(lanes)
        self.assertEqual((result.winner, result.fail, result.weight), (3, False, 4))
        self.assertEqual(result.correction, lanes[3].decision)

    def test_no_consistent_lane_returns_lane_zero(self):
        lanes = [lane_result(False, 5 + k, k) for k in range(12)]
        result = model.select(lanes)
        self.assertEqual((result.winner, result.fail, result.weight), (0, True, 5))
        self.assertEqual(result.correction, lanes[0].decision)
        self.assertEqual(result.consistent, [False] * 12)

    def test_reset_shifts(self):
        self.assertEqual(model.RESET_SHIFTS[0], (0, 0))
        self.assertEqual(model.RESET_SHIFTS[7], (7, 1))
        self.assertEqual(len(set(model.RESET_SHIFTS)), 12)

    def test_consistent_winner_explains_syndrome(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(41)
        for _ in range(10):
            bits = model.syndrome(random_error(rng, rng.randrange(1, 6)))
            result = model.decode(bits, 11, model.RESET_SHIFTS, layers)
            for k, lane in enumerate(result.lanes):
                self.assertEqual(lane.consistent, model.syndrome(lane.decision) == bits, f"lane {k}")
            if not result.fail:
                self.assertEqual(model.syndrome(result.correction), bits)


class LaneEnable(unittest.TestCase):

    def counted(self, *results):
        counters = model.Counters()
        for result in results:
            counters.count(result)
        self.assertEqual(counters.decodes, counters.failures + sum(counters.wins))
        return counters

    def test_mask_outside_twelve_bits_is_refused(self):
        lanes = [lane_result(True, 3, k) for k in range(12)]
        for mask in (0, 0x1000, -1, 0x1FFF):
            with self.subTest(mask=mask):
                with self.assertRaises(ValueError):
                    model.select(lanes, mask)
        layers = model.load_partitions()[PLANNED_UNITS]
        with self.assertRaises(ValueError):
            model.decode([0] * CHECKS, 4, model.RESET_SHIFTS, layers, mask=0)

    def test_full_mask_is_the_default(self):
        lanes = [lane_result(k % 3 == 2, 9 - k // 2, k) for k in range(12)]
        self.assertEqual(model.select(lanes), model.select(lanes, 0xFFF))
        self.assertEqual(model.select(lanes).mask, 0xFFF)

    def test_one_lane(self):
        # Lane 11 alone wins although the others are lighter
        lanes = [lane_result(True, 2 if k < 11 else 7, k) for k in range(12)]
        result = model.select(lanes, 0x800)
        self.assertEqual((result.winner, result.fail, result.weight), (11, False, 7))
        self.assertEqual(result.correction, lanes[11].decision)
        self.assertEqual(result.consistent, [False] * 11 + [True])

        # Lane 0 alone, not consistent, while every other lane is
        lanes = [lane_result(k > 0, 4 + k, k) for k in range(12)]
        result = model.select(lanes, 0x001)
        self.assertEqual((result.winner, result.fail, result.weight), (0, True, 4))
        self.assertEqual(result.correction, lanes[0].decision)
        counters = self.counted(result)
        self.assertEqual(counters.lane_fails, [1] + [0] * 11)
        self.assertEqual(counters.wins, [0] * 12)

    def test_six_lanes(self):
        # Lightest lanes 1 and 6; within each mask the lightest enabled lane wins, lowest lane on a tie
        weights = [5, 1, 3, 3, 6, 3, 1, 3, 4, 3, 2, 3]
        lanes = [lane_result(True, weight, k) for k, weight in enumerate(weights)]
        for mask, winner in ((0x03F, 1), (0xFC0, 6), (0x555, 6), (0xAAA, 1), (0xF0C, 10), (0xAAC, 2)):
            with self.subTest(mask=f"0x{mask:03x}"):
                result = model.select(lanes, mask)
                self.assertEqual((result.winner, result.fail), (winner, False))
                self.assertEqual(result.weight, weights[winner])
                self.assertEqual(result.correction, lanes[winner].decision)
                self.assertEqual(sum(result.consistent), 6)

    def test_lane_zero_disabled(self):
        lanes = [lane_result(k in (0, 3, 4), 2 if k == 0 else 5, k) for k in range(12)]
        result = model.select(lanes, 0xFFE)
        self.assertEqual((result.winner, result.fail, result.weight), (3, False, 5))
        self.assertFalse(result.consistent[0])
        self.assertEqual(model.select(lanes).winner, 0)

        # No consistent lane among 1 to 11: lane 1's result, not lane 0's
        lanes = [lane_result(k == 0, 2 + k, k) for k in range(12)]
        result = model.select(lanes, 0xFFE)
        self.assertEqual((result.winner, result.fail, result.weight), (1, True, 3))
        self.assertEqual(result.correction, lanes[1].decision)
        counters = self.counted(result)
        self.assertEqual(counters.lane_fails, [0] + [1] * 11)

    def test_no_enabled_lane_consistent(self):
        # Only lanes outside each mask are consistent
        for mask in (0x001, 0x800, 0x03F, 0xFC0, 0x555, 0xFFE):
            with self.subTest(mask=f"0x{mask:03x}"):
                enabled = [k for k in range(12) if (mask >> k) & 1]
                lanes = [lane_result(k not in enabled, 3 + k, k) for k in range(12)]
                result = model.select(lanes, mask)
                self.assertEqual((result.winner, result.fail), (enabled[0], True))
                self.assertEqual(result.weight, lanes[enabled[0]].weight)
                self.assertEqual(result.correction, lanes[enabled[0]].decision)
                self.assertEqual(result.consistent, [False] * 12)
                self.assertFalse(model.select(lanes).fail)
                counters = self.counted(result)
                self.assertEqual((counters.decodes, counters.failures, counters.wins), (1, 1, [0] * 12))
                self.assertEqual(counters.lane_fails, [int(k in enabled) for k in range(12)])

    def test_counters_over_masks(self):
        lanes = [lane_result(k % 2 == 1, 3 + k, k) for k in range(12)]
        results = [model.select(lanes, mask) for mask in (0xFFF, 0x555, 0xAAA, 0x00C, 0x800)]
        self.assertEqual([(r.winner, r.fail) for r in results], [(1, False), (0, True), (1, False), (3, False),
                                                                  (11, False)])
        counters = self.counted(*results)
        self.assertEqual((counters.decodes, counters.failures), (5, 1))
        self.assertEqual(counters.wins, [0, 2, 0, 1] + [0] * 7 + [1])
        self.assertEqual(counters.lane_fails, [2, 0, 3, 0, 2, 0, 2, 0, 2, 0, 2, 0])

    def test_disabled_lanes_take_no_part(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(61)
        bits = model.syndrome(random_error(rng, 8))
        full = model.decode(bits, 4, model.RESET_SHIFTS, layers)
        for mask in (0x001, 0x800, 0x555, 0xFFE):
            with self.subTest(mask=f"0x{mask:03x}"):
                result = model.decode(bits, 4, model.RESET_SHIFTS, layers, mask=mask)
                self.assertEqual([lane is None for lane in result.lanes], [not (mask >> k) & 1 for k in range(12)])
                self.assertEqual(result, model.select(full.lanes, mask)._replace(lanes=result.lanes))

    def test_lane_vectors_read_back(self):
        # Read the committed files by their documented layout, not by the generator's code
        with open(os.path.join(LANE_VECTORS, "lane_masks.hex")) as handle:
            lines = handle.read().splitlines()
        self.assertIn("Generated by model/make_lane_vectors.py", lines[0])
        units = int(re.search(r"CHECK_UNITS = (\d+)", lines[1]).group(1))
        layers = model.load_partitions()[units]
        rows = [line for line in lines if not line.startswith("//")]
        self.assertTrue(all(len(line) == 88 for line in rows))
        counters = model.Counters()
        masks = set()
        hidden_fail = False
        for number, line in enumerate(rows):
            row = int(line, 16)
            mask = row >> 340
            shifts = [((row >> (252 + 7 * k)) & 0xF, (row >> (256 + 7 * k)) & 0x7) for k in range(12)]
            bits = [(row >> (180 + c)) & 1 for c in range(CHECKS)]
            result = model.decode(bits, (row >> 336) & 0xF, shifts, layers, mask=mask)
            expected = ((row >> 171) & 1, (row >> 163) & 0xFF, [(row >> (19 + q)) & 1 for q in range(QUBITS)],
                        (row >> 7) & 0xFFF, (row >> 3) & 0xF, row & 0x7)
            found = (int(result.fail), result.weight, result.correction,
                     sum(int(flag) << k for k, flag in enumerate(result.consistent)), result.winner, 0)
            self.assertEqual(found, expected, f"line {number}")
            counters.count(result)
            masks.add(mask)
            if result.fail and not model.decode(bits, (row >> 336) & 0xF, shifts, layers).fail:
                hidden_fail = True
        self.assertTrue({0x001, 0x800, 0x03F, 0xFC0, 0x555, 0xFFE, 0xFFF} <= masks)
        self.assertTrue(hidden_fail, "no line where only disabled lanes are consistent")

        # Compare the counters file
        with open(os.path.join(LANE_VECTORS, "lane_masks_counters.hex")) as handle:
            values = [int(line, 16) for line in handle.read().splitlines() if not line.startswith("//")]
        registers = {value >> 32: value & 0xFFFFFFFF for value in values}
        expected = {0x40 + 4 * k: counters.wins[k] for k in range(12)}
        expected.update({0x70 + 4 * k: counters.lane_fails[k] for k in range(12)})
        expected.update({0xA0: counters.decodes, 0xA4: counters.failures})
        self.assertEqual(registers, expected)
        print(f"\n  lane_masks.hex: {len(rows)} lines, masks {sorted(masks)}", end="", flush=True)

    def test_full_mask_matches_release_vectors(self):
        partitions = model.load_partitions()
        self.assertEqual(len(RELEASE_VECTORS), 6)
        lane_cache = functools.lru_cache(maxsize=None)(model.decode_lane)

        def cached_lane(bits, prior, shift_x, shift_y, layers, iterations=model.ITERATIONS):
            return lane_cache(tuple(bits), prior, shift_x, shift_y, tuple(map(tuple, layers)), iterations)

        # Decode each line with mask 0xFFF, one lane decode for each syndrome, prior and shift
        with mock.patch.object(model, "decode_lane", cached_lane):
            for path in RELEASE_VECTORS:
                with open(path) as handle:
                    lines = handle.read().splitlines()
                units = int(re.search(r"CHECK_UNITS = (\d+)", lines[1]).group(1))
                rows = [int(line, 16) for line in lines if line and not line.startswith("//")]
                for number, row in enumerate(rows):
                    shifts = [((row >> (252 + 7 * k)) & 0xF, (row >> (256 + 7 * k)) & 0x7) for k in range(12)]
                    bits = [(row >> (180 + c)) & 1 for c in range(CHECKS)]
                    result = model.decode(bits, row >> 336, shifts, partitions[units], mask=0xFFF)
                    expected = ((row >> 171) & 1, (row >> 163) & 0xFF, [(row >> (19 + q)) & 1 for q in range(QUBITS)],
                                [(row >> (7 + k)) & 1 for k in range(12)], (row >> 3) & 0xF)
                    found = (int(result.fail), result.weight, result.correction, [int(c) for c in result.consistent],
                             result.winner)
                    self.assertEqual(found, expected, f"{os.path.basename(path)} line {number}")
                print(f"\n  {os.path.basename(path)}: {len(rows)} lines match at mask 0xFFF", end="", flush=True)
        print()


class ZWiring(unittest.TestCase):

    def test_z_syndrome_is_b_transpose_a_transpose(self):
        rng = random.Random(51)
        b_t = transpose(MATRIX_B)
        a_t = transpose(MATRIX_A)
        for _ in range(100):
            error = random_error(rng, rng.randrange(1, 20))
            self.assertEqual(model.z_syndrome(error), apply(b_t, a_t, error))

    def test_wiring_on_random_errors(self):
        layers = model.load_partitions()[PLANNED_UNITS]
        rng = random.Random(52)
        b_t = transpose(MATRIX_B)
        a_t = transpose(MATRIX_A)
        corrected = 0
        for trial in range(200):
            error = random_error(rng, 1 + trial % 4)
            z_bits = apply(b_t, a_t, error)
            block_input = model.z_syndrome_to_input(z_bits)
            self.assertEqual(model.syndrome(model.correction_to_z(error)), block_input)
            result = model.decode(block_input, 11, model.RESET_SHIFTS, layers)
            if not result.fail:
                self.assertEqual(apply(b_t, a_t, model.correction_to_z(result.correction)), z_bits)
                corrected += 1
            if trial % 4 == 0:
                self.assertFalse(result.fail)
                self.assertEqual(model.correction_to_z(result.correction), error)
            if trial % 50 == 49:
                print(f"\n  {trial + 1} errors, {corrected} corrected", end="", flush=True)
        print()
        self.assertGreater(corrected, 120)


if __name__ == "__main__":
    unittest.main(verbosity=2)
