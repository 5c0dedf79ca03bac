import math
import random
import unittest

from model import gen_cases
from model.charoite_model import (FACTOR_BINS, FACTOR_BITS, FACTOR_UNITY, NO_DISTANCE, Candidate, Engine, Jet,
                                  calibrate, clipped, code_value, distance_code, eta_bin, fill_cycles,
                                  jet_cycles, load_cycles, merge_cycles, pair_distance, patch_of, read_hex,
                                  saturated_count, scale_value, table_index)
from model.table import (ANGLE_UNIT, RADIUS, SCALE, USED_ENTRIES, beam_value, build_table, index_range,
                         representative_pt)

TABLE = build_table()


def run(candidates, table=TABLE):
    return Engine(table).event([c.beat() for c in candidates])


def jet_tuples(result):
    return [(jet.pt, jet.eta, jet.phi) for jet in result.jets]


def float_antikt(candidates, radius=RADIUS):
    particles = [[c.pt, c.eta, c.phi] for c in candidates]
    jets = []
    while particles:
        best = None
        for a, (pt_a, eta_a, phi_a) in enumerate(particles):
            beam = 1 / pt_a ** 2 if pt_a else math.inf
            if best is None or beam < best[0]:
                best = (beam, a, None)
            for b in range(a + 1, len(particles)):
                pt_b, eta_b, phi_b = particles[b]
                delta = math.hypot(eta_a - eta_b, phi_a - phi_b) * ANGLE_UNIT
                distance = min(beam, 1 / pt_b ** 2 if pt_b else math.inf) * delta ** 2 / radius ** 2
                if distance < best[0]:
                    best = (distance, a, b)
        _, a, b = best
        if b is None:
            jets.append(tuple(particles.pop(a)))
        else:
            hard, soft = (a, b) if particles[a][0] >= particles[b][0] else (b, a)
            particles[hard][0] += particles[soft][0]
            particles.pop(soft)
    return jets


class TableTest(unittest.TestCase):
    tables = {"built": TABLE}

    @classmethod
    def setUpClass(cls):
        cls.tables = {"built": TABLE, "tests/cases/table.hex": read_hex("tests/cases/table.hex")}

    def test_never_rises(self):
        for name, table in self.tables.items():
            for index in range(1, 256):
                for shift, code in ((0, "beam code"), (16, "pair scale")):
                    before = table[index - 1] >> shift & 0xFFFF
                    after = table[index] >> shift & 0xFFFF
                    self.assertLessEqual(after, before, f"{name}: {code} rises at entry {index}")

    def test_fixed_entries(self):
        for name, table in self.tables.items():
            self.assertEqual(table[0], 0xFFFFFFFF, name)
            for index in range(USED_ENTRIES, 256):
                self.assertEqual(table[index], table[USED_ENTRIES - 1], f"{name}: entry {index}")

    def test_file_matches_generator(self):
        self.assertEqual(self.tables["tests/cases/table.hex"], TABLE)

    def test_candidate_range_unsaturated(self):
        for index in range(1, table_index(0xFFFF) + 1):
            beam = TABLE[index] & 0xFFFF
            scale = TABLE[index] >> 16
            self.assertTrue(2048 <= beam < 0xFFFE, f"beam code of entry {index}")
            self.assertTrue(0 < scale < 0xFFFF, f"pair scale of entry {index}")
        widest = (2 * 1023 ** 2) * scale_value(TABLE[1] >> 16)
        self.assertLess(distance_code(widest), NO_DISTANCE)

    def test_codes_follow_values(self):
        for index in range(1, USED_ENTRIES):
            beam = beam_value(index)
            self.assertLessEqual(code_value(TABLE[index] & 0xFFFF), beam)
            self.assertLess(beam, code_value(TABLE[index] & 0xFFFF) * (1 + 2 ** -10))

    def test_index_ranges(self):
        for pt in list(range(4096)) + [65535, 65536, (1 << 21) - 1]:
            low, high = index_range(table_index(pt))
            self.assertTrue(low <= pt <= high, pt)
        self.assertEqual(table_index((1 << 21) - 1), USED_ENTRIES - 1)


class DistanceTest(unittest.TestCase):
    def test_against_float_antikt(self):
        rng = random.Random(7)
        for _ in range(5000):
            indices = [rng.randint(17, 111), rng.randint(17, 111)]
            scales = [TABLE[index] >> 16 for index in indices]
            a = (rng.randint(-400, 400), rng.randint(-400, 400))
            b = (a[0] + rng.randint(-300, 300), a[1] + rng.randint(-300, 300))
            if a == b:
                continue
            code = pair_distance(*a, scales[0], *b, scales[1])
            harder = max(representative_pt(index) for index in indices)
            delta = math.dist(a, b) * ANGLE_UNIT
            expected = SCALE * delta ** 2 / (harder ** 2 * RADIUS ** 2)
            self.assertLess(abs(code_value(code) - expected), expected * 2 ** -9, (indices, a, b))

    def test_symmetric(self):
        rng = random.Random(8)
        for _ in range(1000):
            a = (rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 0xFFFF))
            b = (rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 0xFFFF))
            self.assertEqual(pair_distance(*a, *b), pair_distance(*b, *a))

    def test_code_edges(self):
        self.assertEqual(distance_code(2047), 2047)
        self.assertEqual(distance_code(2048), 0x0800)
        self.assertEqual(distance_code(4095), 0x0BFF)
        self.assertEqual(distance_code((1 << 73) - 1), 0xFFFF)
        self.assertEqual(distance_code(1 << 72), 0xFC00)
        self.assertEqual(distance_code(1 << 73), NO_DISTANCE)


class FormatTest(unittest.TestCase):
    def test_patches(self):
        self.assertEqual(patch_of(-512, -512), 0)
        self.assertEqual(patch_of(-1, -1), 8 * 1 + 3)
        self.assertEqual(patch_of(0, 0), 8 * 2 + 4)
        self.assertEqual(patch_of(511, 511), 31)

    def test_beats(self):
        word = Candidate(0x1234, -3, 200, 5).beat(ignored=0x1FFFFFF)
        self.assertEqual(Candidate.from_beat(word), Candidate(0x1234, -3, 200, 5))
        self.assertEqual(Jet(0, -1, -2, 32, 0, 0, 0, 0xFFFF).beat(), 0x20FFBFFFFFF)
        self.assertEqual(Jet(0, 0, 0, 1, 32, 0xFFFF, 0, 0).beat(), 0xFFFF_8010_0000_0000)

    def test_density_is_lower_median(self):
        event = [Candidate(patch + 1, (patch // 8) * 256 - 500, (patch % 8) * 128 - 500) for patch in range(32)]
        result = run(event)
        self.assertEqual(sorted(result.patch_sums), list(range(1, 33)))
        self.assertEqual(result.density, 16)

    def test_framing(self):
        words = [Candidate(4, 10 * n - 200, 0).beat() for n in range(32)] + [Candidate(400, 0, 0).beat()] * 8
        result = Engine(TABLE).event(words)
        self.assertEqual((len(result.candidates), result.dropped), (32, 8))
        self.assertEqual(sum(result.patch_sums), 4 * 32)

    def test_budget_terms(self):
        self.assertEqual(fill_cycles(32, 4), 130)
        self.assertEqual(load_cycles(32), 36)
        self.assertEqual(merge_cycles(0, 4), 22)
        self.assertEqual(merge_cycles(20, 4), 28)
        self.assertEqual(jet_cycles(0), 6)
        self.assertEqual(jet_cycles(3), 11)
        self.assertEqual(sum(max(22, n + 7) for n in range(1, 33)), 857)


class ClusteringTest(unittest.TestCase):
    def assert_antikt(self, candidates):
        self.assertEqual(sorted(jet_tuples(run(candidates))), sorted(float_antikt(candidates)))

    def test_two_jets_and_soft(self):
        self.assert_antikt([
            Candidate(240, 0, 0), Candidate(40, 20, -15), Candidate(24, -30, 10), Candidate(12, 5, 60),
            Candidate(160, 300, 200), Candidate(32, 330, 180), Candidate(8, 280, 250),
            Candidate(3, -400, 400), Candidate(5, -350, -420), Candidate(2, 450, -300),
        ])

    def test_workload(self):
        for words in gen_cases.case_workload():
            self.assert_antikt([Candidate.from_beat(word) for word in words])

    def test_stale_pointer(self):
        event = gen_cases.dr1_event()
        self.assert_antikt(event)
        self.assertIn((72, 183, 0), jet_tuples(run(event)))

    def test_soft_goes_to_harder(self):
        hard = Candidate(400, 0, 0)
        other = Candidate(80, 0, 138)
        soft = Candidate(8, 0, 80)
        self.assert_antikt([other, soft, hard])
        self.assertEqual(jet_tuples(run([other, soft, hard])), [(408, 0, 0), (80, 0, 138)])

    def test_equal_codes_take_lower_index(self):
        result = run(gen_cases.tie_event())
        self.assertEqual([step.selected for step in result.steps], [1, 0, 1, 2])
        self.assertEqual(jet_tuples(result), [(60, -60, 0), (40, 60, 0)])

    def test_equal_pt_winner_is_lower_index(self):
        self.assertEqual(jet_tuples(run([Candidate(40, 20, 0), Candidate(40, -20, 0)])), [(80, 20, 0)])

    def test_pair_equal_to_beam_merges(self):
        pair = [Candidate(768, 0, 0), Candidate(768, 89, 22)]
        entry = TABLE[table_index(768)]
        self.assertEqual(pair_distance(0, 0, entry >> 16, 89, 22, entry >> 16), entry & 0xFFFF)
        self.assertEqual(jet_tuples(run(pair)), [(1536, 0, 0)])

    def test_zero_pt(self):
        self.assertEqual(jet_tuples(run([Candidate(0, 5, 5)])), [(0, 5, 5)])
        self.assertEqual(jet_tuples(run([Candidate(0, 5, 5), Candidate(0, 6, 5)])), [(0, 5, 5), (0, 6, 5)])
        self.assertEqual(jet_tuples(run([Candidate(0, 5, 5), Candidate(40, 40, 5)])), [(40, 40, 5)])

    def test_full_scale_saturates(self):
        result = run([Candidate(0xFFFF, 10 * n, 0) for n in range(5)])
        self.assertEqual(jet_tuples(result), [(5 * 0xFFFF, 0, 0)])
        self.assertEqual(result.jets[0].calibrated, 0xFFFF)
        self.assertEqual((result.jets[0].count, result.jets[0].leading), (5, 0xFFFF))

    def test_eta_bins(self):
        self.assertEqual([eta_bin(eta) for eta in (-512, -449, -448, -1, 0, 63, 64, 511)], [0, 0, 1, 7, 8, 8, 9, 15])
        for k in range(FACTOR_BINS):
            self.assertEqual({eta_bin(eta) for eta in range(64 * k - 512, 64 * k - 448)}, {k})

    def test_calibration(self):
        for subtracted in (0, 1, 511, 0xFFFF, 0x10000, (1 << 21) - 1):
            self.assertEqual(calibrate(subtracted, FACTOR_UNITY), min(subtracted, 0xFFFF))
            self.assertEqual(calibrate(subtracted, 0), 0)
        self.assertEqual(calibrate(1, 0x200), 1)
        self.assertEqual(calibrate(1, 0x1FF), 0)
        self.assertEqual(calibrate(3, 0x155), 1)
        self.assertEqual(calibrate(16389, 0xFFF), 0xFFFF)
        self.assertEqual(calibrate(16383, 0xFFF), 65516)

    def test_unity_factors_give_base_beats(self):
        rng = random.Random(12)
        for _ in range(50):
            words = gen_cases.random_event(rng)
            result = Engine(TABLE).event(words)
            for jet in result.jets:
                self.assertEqual(jet.calibrated, min(jet.subtracted, 0xFFFF))

    def test_counts_and_leading(self):
        rng = random.Random(13)
        for _ in range(100):
            words = gen_cases.random_event(rng)
            result = Engine(TABLE).event(words)
            self.assertEqual(sum(jet.count for jet in result.jets), len(result.candidates))
            leading = max((c.pt for c in result.candidates), default=0)
            self.assertEqual(max(jet.leading for jet in result.jets), leading)
            for jet in result.jets:
                self.assertLessEqual(jet.leading, jet.pt)

    def test_every_candidate_leaves_once(self):
        rng = random.Random(9)
        for _ in range(200):
            words = gen_cases.random_event(rng)
            result = Engine(TABLE).event(words)
            self.assertEqual(sum(jet.pt for jet in result.jets), sum(c.pt for c in result.candidates))
            self.assertEqual(len(result.steps), len(result.candidates))
            for step in result.steps:
                self.assertLess(step.repairs, 32)
                self.assertNotEqual((step.kind, step.winner), ("merge", step.loser))


class SaturationTest(unittest.TestCase):
    def test_clip_edges(self):
        for subtracted, factor in ((0xFFFF, FACTOR_UNITY), (16387, 0xFFF), (26317, 0x9F6), (131070, 0x200),
                                   ((1 << 21) - 1, 0)):
            self.assertFalse(clipped(subtracted, factor), (subtracted, factor))
        for subtracted, factor in ((0x10000, FACTOR_UNITY), (16388, 0xFFF), (26318, 0x9F6), (131071, 0x200)):
            self.assertTrue(clipped(subtracted, factor), (subtracted, factor))
            self.assertEqual(calibrate(subtracted, factor), 0xFFFF)
        self.assertEqual(calibrate(26317, 0x9F6), 0xFFFF)
        self.assertEqual(calibrate(0xFFFE, FACTOR_UNITY), 0xFFFE)

    def test_clip_case(self):
        factors = gen_cases.factors_calibration_clip()
        results = [Engine(TABLE, factors=factors).event(words) for words in gen_cases.case_calibration_clip()]
        self.assertEqual([result.saturated for result in results], [4, 2, 2, 1, 2, 1])
        self.assertEqual(saturated_count(results), 12)

        outcomes = set()
        single_bits = []
        for result in results:
            self.assertEqual(result.density, 0)
            for jet in result.jets:
                outcomes.add((jet.calibrated, jet.clipped, factors[eta_bin(jet.eta)]))
                product = jet.subtracted * factors[eta_bin(jet.eta)] + 512
                if jet.clipped and product & (product - 1) == 0:
                    single_bits.append(product.bit_length() - 1)
        self.assertEqual(sorted(single_bits), list(range(26, 33)))
        for outcome in ((0xFFFE, False, FACTOR_UNITY), (0xFFFF, False, FACTOR_UNITY), (0xFFFF, True, FACTOR_UNITY),
                        (0xFFFE, False, 0x200), (0xFFFF, False, 0x200), (0xFFFF, True, 0x200),
                        (65532, False, 0xFFF), (0xFFFF, True, 0xFFF), (0xFFFF, False, 0x9F6), (0, False, 0)):
            self.assertIn(outcome, outcomes)

    # the subtraction unit flags a clip from bits 32:26 of the 33-bit product
    def test_flag_is_product_bits(self):
        rng = random.Random(14)
        for _ in range(100):
            factors = [rng.randrange(1 << FACTOR_BITS) for _ in range(FACTOR_BINS)]
            result = Engine(TABLE, factors=factors).event(gen_cases.random_event(rng))
            for jet in result.jets:
                product = jet.subtracted * factors[eta_bin(jet.eta)] + 512
                self.assertLess(product, 1 << 33)
                self.assertEqual(jet.clipped, product >> 26 != 0)
                if jet.clipped:
                    self.assertEqual(jet.calibrated, 0xFFFF)
            self.assertEqual(result.saturated, sum(jet.clipped for jet in result.jets))

    def test_count_wraps(self):
        results = [Engine(TABLE).event(words) for words in gen_cases.case_dr12_full_scale()]
        self.assertEqual(saturated_count(results), 4)
        self.assertEqual(saturated_count(results, 0xFFFFFFFE), 2)


if __name__ == "__main__":
    unittest.main()
