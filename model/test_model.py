"""Checks of the reference model against plain integer arithmetic."""

import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors
import scu_model as model

P = model.P
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
EDGE = (0, 1, 2, P - 2, P - 1, 1 << 30, (1 << 30) - 1)


# reference arithmetic, integers reduced with %

def add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def sub(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


mul = model.schoolbook_mul


def power(a, exponent):
    result = model.ONE
    while exponent:
        if exponent & 1:
            result = mul(result, a)
        a = mul(a, a)
        exponent >>= 1
    return result


def inverse(a):
    return power(a, P**4 - 2)


def base(c):
    return (c % P, 0, 0, 0)


def complex_mul(a, b):
    return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)


def eq_weight(point, x):
    weight = model.ONE
    for j, r in enumerate(point):
        weight = mul(weight, r if x >> j & 1 else sub(model.ONE, r))
    return weight


def multilinear(table, point):
    total = model.ZERO
    for x, value in enumerate(table):
        total = add(total, mul(value, eq_weight(point, x)))
    return total


def term(eq_value, pl, pr, ql, qr, mixing):
    inner = add(add(mul(pl, qr), mul(pr, ql)), mul(mixing, mul(ql, qr)))
    return mul(eq_value, inner)


def interpolate(values, r):
    # Lagrange form over the points 0, 1, 2, 3
    total = model.ZERO
    for m, value in enumerate(values):
        numerator = model.ONE
        denominator = 1
        for n in range(4):
            if n != m:
                numerator = mul(numerator, sub(r, base(n)))
                denominator *= m - n
        total = add(total, mul(value, mul(numerator, inverse(base(denominator)))))
    return total


def random_element(rng):
    return tuple(rng.choice(EDGE) if rng.random() < 0.125 else rng.randrange(P) for _ in range(4))


def random_nonzero(rng):
    while True:
        element = random_element(rng)
        if element != model.ZERO:
            return element


def words(elements):
    return [model.pack_word(element) for element in elements]


def beats(children):
    return [model.pack_beat(numerator, denominator) for numerator, denominator in children]


def tables_of(children):
    return {
        "pl": [numerator for numerator, _ in children[0::2]],
        "ql": [denominator for _, denominator in children[0::2]],
        "pr": [numerator for numerator, _ in children[1::2]],
        "qr": [denominator for _, denominator in children[1::2]],
    }


class FieldTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(31)

    def test_m31_against_integers(self):
        values = list(EDGE) + [self.rng.randrange(P) for _ in range(40)]
        for a in values:
            self.assertEqual(model.m31_neg(a), -a % P)
            self.assertEqual(model.m31_double(a), 2 * a % P)
            for b in values:
                self.assertEqual(model.m31_add(a, b), (a + b) % P)
                self.assertEqual(model.m31_sub(a, b), (a - b) % P)
                self.assertEqual(model.m31_mul(a, b), a * b % P)

    def test_karatsuba_passes_against_schoolbook(self):
        pairs = [((P - 1,) * 4, (P - 1,) * 4), (model.ZERO, (P - 1,) * 4)]
        pairs += [(random_element(self.rng), random_element(self.rng)) for _ in range(300)]
        for a, b in pairs:
            m0 = complex_mul(a[0:2], b[0:2])
            m1 = complex_mul(a[2:4], b[2:4])
            m2 = complex_mul(add(a[0:2], a[2:4]), add(b[0:2], b[2:4]))
            first, second, third = model.karatsuba_passes(a, b)
            self.assertEqual(first, m0 + sub((0, 0), m0))
            twisted = complex_mul((2, 1), m1)
            self.assertEqual(second, add(m0, twisted) + sub(sub((0, 0), m0), m1))
            self.assertEqual(third, mul(a, b))
            self.assertEqual(model.qm31_mul(a, b), mul(a, b))

    def test_nonresidue_term(self):
        values = list(EDGE) + [self.rng.randrange(P) for _ in range(20)]
        for s in values:
            for t in values:
                expected = ((2 * s - t) % P, (2 * t + s) % P)
                self.assertEqual(model.cm31_nonresidue((s, t)), expected)
                self.assertEqual(complex_mul((2, 1), (s, t)), expected)

    def test_field_axioms(self):
        i = (0, 1, 0, 0)
        u = (0, 0, 1, 0)
        self.assertEqual(mul(i, i), base(-1))
        self.assertEqual(mul(u, u), (2, 1, 0, 0))
        self.assertEqual(model.qm31_mul(u, u), (2, 1, 0, 0))

        # 2 + i is not a square in CM31, so u^2 = 2 + i gives a field
        half_order = (P * P - 1) // 2
        self.assertEqual(power((2, 1, 0, 0), half_order), base(-1))

        for _ in range(10):
            a, b, c = (random_nonzero(self.rng) for _ in range(3))
            product = model.qm31_mul
            self.assertEqual(product(a, b), product(b, a))
            self.assertEqual(product(product(a, b), c), product(a, product(b, c)))
            self.assertEqual(product(a, model.qm31_add(b, c)), model.qm31_add(product(a, b), product(a, c)))
            self.assertEqual(product(a, model.ONE), a)
            self.assertEqual(product(a, inverse(a)), model.ONE)


class WordTest(unittest.TestCase):
    def test_parity_layout(self):
        word = model.pack_word((1, 3, 0, P - 1))
        self.assertEqual(word, 0x7FFFFFFE_00000000_00000003_80000001)
        self.assertEqual(model.unpack_word(word), (1, 3, 0, P - 1))

    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            numerator, denominator = random_element(rng), random_element(rng)
            beat = model.pack_beat(numerator, denominator)
            self.assertEqual(beat & ((1 << 128) - 1), model.pack_word(numerator))
            self.assertEqual(model.unpack_beat(beat), (numerator, denominator))
            self.assertEqual(model.unpack_internal(model.pack_internal(numerator)), numerator)

    def test_bad_words_raise(self):
        word = model.pack_word((5, 6, 7, 8))
        for bit in (31, 63, 64, 127):
            with self.assertRaises(model.WordError):
                model.unpack_word(word ^ 1 << bit)
        all_ones_with_parity = 0xFFFFFFFF
        with self.assertRaises(model.WordError):
            model.unpack_word(word & ~0xFFFFFFFF | all_ones_with_parity)
        with self.assertRaises(model.WordError):
            model.pack_word((P, 0, 0, 0))

        core = model.Core()
        core.size = 1
        load = beats([((1, 2, 3, 4), model.ONE)] * 4)
        load[2] ^= 1 << 200
        with self.assertRaises(model.WordError):
            core.load(load)


class SizeTest(unittest.TestCase):
    def test_illegal_sizes_raise(self):
        core = model.Core()
        core.size = 9
        with self.assertRaises(model.SizeError):
            core.load([])
        with self.assertRaises(model.SizeError):
            core.build()
        with self.assertRaises(model.SizeError):
            core.eq(words([model.ONE] * 10))
        with self.assertRaises(model.SizeError):
            core.prove(model.pack_word(model.ONE), [])
        with self.assertRaises(model.SizeError):
            core.drain()
        core.size = 0
        with self.assertRaises(model.SizeError):
            core.build()

    def test_wrong_counts_raise(self):
        core = model.Core()
        core.size = 2
        with self.assertRaises(model.FramingError):
            core.load(beats([(model.ONE, model.ONE)] * 7))
        with self.assertRaises(model.FramingError):
            core.eq(words([model.ONE] * 2))
        with self.assertRaises(model.FramingError):
            core.prove(model.pack_word(model.ONE), words([model.ONE]))


class TreeTest(unittest.TestCase):
    """A random tree of 256 points (512 leaves), built and proved layer by layer."""

    @classmethod
    def setUpClass(cls):
        rng = random.Random(2024)
        cls.rng = rng
        cls.leaves = [(random_element(rng), random_nonzero(rng)) for _ in range(512)]
        cls.layers = {8: cls.leaves}
        cls.build_beats = {}
        core = model.Core()
        core.size = 8
        core.load(beats(cls.leaves))
        for k in range(8, 0, -1):
            cls.build_beats[k] = core.build()
            cls.layers[k - 1] = [model.unpack_beat(beat) for beat in core.drain()]

    def test_build_parents_are_fraction_sums(self):
        for k in range(8, 0, -1):
            children = self.layers[k]
            parents = [model.unpack_beat(beat) for beat in self.build_beats[k]]
            self.assertEqual(parents, self.layers[k - 1])
            for j, (numerator, denominator) in enumerate(parents):
                (p1, q1), (p2, q2) = children[2 * j], children[2 * j + 1]
                self.assertEqual(add(mul(p1, inverse(q1)), mul(p2, inverse(q2))), mul(numerator, inverse(denominator)))

    def test_root_is_sum_of_leaves(self):
        total = model.ZERO
        for numerator, denominator in self.leaves:
            total = add(total, mul(numerator, inverse(denominator)))
        (p1, q1), (p2, q2) = self.layers[0]
        root = mul(add(mul(p1, q2), mul(p2, q1)), inverse(mul(q1, q2)))
        self.assertEqual(root, total)

    def test_sumcheck_every_layer(self):
        for k in range(8, -1, -1):
            with self.subTest(k=k):
                self.check_layer(k)

    def check_layer(self, k):
        rng = self.rng
        children = self.layers[k]
        tables = tables_of(children)
        weight = random_nonzero(rng)
        point = [random_nonzero(rng) for _ in range(k)]
        mixing = random_nonzero(rng)
        challenges = [random_nonzero(rng) for _ in range(k)]

        core = model.Core()
        core.size = k
        core.load(beats(children))
        core.eq(words([weight] + point))
        eq_table = [mul(weight, eq_weight(point, x)) for x in range(1 << k)]
        self.assertEqual(core.eq_table[: 1 << k], eq_table)

        # first claim is the layer sum
        claim = model.ZERO
        for x in range(1 << k):
            values = [tables[bank][x] for bank in model.BANKS]
            claim = add(claim, term(eq_table[x], *values, mixing))

        core.start_prove(model.pack_word(mixing))
        messages = []
        for r in challenges:
            message = core.round_message()
            messages += message
            s0, s2, s3 = (model.unpack_word(word) for word in message)

            current = core.tables()
            s1 = model.ZERO
            for x in range(core.points // 2):
                values = [current[bank][2 * x + 1] for bank in model.BANKS]
                s1 = add(s1, term(core.eq_table[2 * x + 1], *values, mixing))
            self.assertEqual(add(s0, s1), claim)

            claim = interpolate([s0, s1, s2, s3], r)
            core.fold(model.pack_word(r))

        # last fold is the multilinear extension at the challenges
        self.assertEqual(core.size, 0)
        final = {bank: core.tables()[bank][0] for bank in model.BANKS}
        for bank in model.BANKS:
            self.assertEqual(final[bank], multilinear(tables[bank], challenges))
        self.assertEqual(core.eq_table[0], multilinear(eq_table, challenges))
        values = [final[bank] for bank in model.BANKS]
        self.assertEqual(term(core.eq_table[0], *values, mixing), claim)

        expected_drain = [model.pack_beat(final["pl"], final["ql"]), model.pack_beat(final["pr"], final["qr"])]
        self.assertEqual(core.drain(), expected_drain)

        replay = model.Core()
        replay.size = k
        replay.load(beats(children))
        replay.eq(words([weight] + point))
        self.assertEqual(replay.prove(model.pack_word(mixing), words(challenges)), messages)


class TwoSliceTest(unittest.TestCase):
    """A 3-variable layer split across two cores by its top variable."""

    def setUp(self):
        rng = random.Random(99)
        self.children = [(random_element(rng), random_nonzero(rng)) for _ in range(16)]
        self.point = [random_nonzero(rng) for _ in range(3)]
        self.mixing = random_nonzero(rng)
        self.challenges = [random_nonzero(rng) for _ in range(3)]

    def run_core(self, children, eq_words):
        core = model.Core()
        core.size = len(eq_words) - 1
        core.load(beats(children))
        core.eq(eq_words)
        core.start_prove(model.pack_word(self.mixing))
        messages = []
        for r in self.challenges[: core.size]:
            messages.append([model.unpack_word(word) for word in core.round_message()])
            core.fold(model.pack_word(r))
        return core, messages

    def slice_messages(self, weights):
        cores = []
        for index, weight in enumerate(weights):
            eq_words = words([weight] + self.point[:2])
            cores.append(self.run_core(self.children[8 * index : 8 * index + 8], eq_words))
        return cores

    def test_weighted_slices_add_up(self):
        whole, whole_messages = self.run_core(self.children, words([model.ONE] + self.point))
        top = self.point[2]
        weights = [sub(model.ONE, top), top]
        cores = self.slice_messages(weights)

        for round_index in range(2):
            for t in range(3):
                total = add(cores[0][1][round_index][t], cores[1][1][round_index][t])
                self.assertEqual(total, whole_messages[round_index][t])

        # the last round over the core index, formed from each core's final entries
        ends = [core.tables() for core, _ in cores]
        eq_ends = [core.eq_table[0] for core, _ in cores]
        for t, expected in zip((0, 2, 3), whole_messages[2]):
            values = [model.extrapolate(ends[0][bank][0], ends[1][bank][0], t) for bank in model.BANKS]
            eq_value = model.extrapolate(eq_ends[0], eq_ends[1], t)
            self.assertEqual(term(eq_value, *values, self.mixing), expected)

    def test_unweighted_slices_do_not_add_up(self):
        _, whole_messages = self.run_core(self.children, words([model.ONE] + self.point))
        cores = self.slice_messages([model.ONE, model.ONE])
        for t in range(3):
            total = add(cores[0][1][0][t], cores[1][1][0][t])
            self.assertNotEqual(total, whole_messages[0][t])


class VectorTest(unittest.TestCase):
    def read_hex(self, path):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], make_vectors.HEADER)
        return [int(line, 16) for line in lines[1:]], [len(line) for line in lines[1:]]

    def test_written_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            make_vectors.write_cases(scratch)
            fresh = sorted(path.relative_to(scratch) for path in Path(scratch).rglob("*.hex"))
            self.assertEqual(len(fresh), 19)
            for relative in fresh:
                self.assertEqual((CASES / relative).read_text(), (Path(scratch) / relative).read_text(), str(relative))

    def test_layer_files(self):
        for name, k in make_vectors.LAYER_SIZES.items():
            folder = CASES / name
            counts = {"load": (2 << k, 64), "build": (1 << k, 64), "eq": (k + 1, 32), "chal": (k + 1, 32), "msg": (3 * k, 32), "drain": (2, 64)}
            for stem, (count, digits) in counts.items():
                values, widths = self.read_hex(folder / f"{stem}.hex")
                self.assertEqual(len(values), count, f"{name}/{stem}.hex")
                self.assertEqual(set(widths), {digits})
                for value in values:
                    if digits == 64:
                        model.unpack_beat(value)
                    else:
                        model.unpack_word(value)
            eq_values, _ = self.read_hex(folder / "eq.hex")
            self.assertNotEqual(model.unpack_word(eq_values[0]), model.ONE)

            load, _ = self.read_hex(folder / "load.hex")
            eq_words, _ = self.read_hex(folder / "eq.hex")
            chal, _ = self.read_hex(folder / "chal.hex")
            msg, _ = self.read_hex(folder / "msg.hex")
            drain, _ = self.read_hex(folder / "drain.hex")
            children = [model.unpack_beat(beat) for beat in load]
            tables = tables_of(children)
            weight, *point = (model.unpack_word(word) for word in eq_words)
            mixing, *challenges = (model.unpack_word(word) for word in chal)
            claim = model.ZERO
            for x in range(1 << k):
                values = [tables[bank][x] for bank in model.BANKS]
                claim = add(claim, term(mul(weight, eq_weight(point, x)), *values, mixing))
            for j in range(k):
                s0, s2, s3 = (model.unpack_word(word) for word in msg[3 * j : 3 * j + 3])
                # s(1) is whatever makes s(0) + s(1) the claim
                s1 = sub(claim, s0)
                claim = interpolate([s0, s1, s2, s3], challenges[j])
            (pl, ql), (pr, qr) = (model.unpack_beat(beat) for beat in drain)
            eq_end = multilinear([mul(weight, eq_weight(point, x)) for x in range(1 << k)], challenges)
            self.assertEqual(term(eq_end, pl, pr, ql, qr, mixing), claim)

    def directed_findings(self, name, k):
        """What the layer case's load.hex holds in each directed group, read with integer arithmetic."""
        load, _ = self.read_hex(CASES / name / "load.hex")
        chal, _ = self.read_hex(CASES / name / "chal.hex")
        mixing = model.unpack_word(chal[0])
        children = [model.unpack_beat(beat) for beat in load]
        zero = model.ZERO
        missing = []
        for x, kind in enumerate(make_vectors.DIRECTED_GROUPS[k]):
            group = children[4 * x : 4 * x + 4]
            if kind in ("negated sibling", "negated and equal"):
                # BUILD adds n d and (-n) d: canonical x and p - x in some coordinate
                held = all(a != zero and add(a, b) == zero and d == e and any(c != 0 for c in mul(a, e))
                           for (a, d), (b, e) in ((group[0], group[1]), (group[2], group[3])))
                if kind == "negated and equal":
                    held = held and group[2:] == group[:2]
            elif kind == "equal neighbours":
                held = group[2:] == group[:2]
            elif kind == "zero numerators":
                held = all(n == zero and d != zero for n, d in group)
            elif kind == "base field":
                held = all(n[1:] == (0, 0, 0) and d[1:] == (0, 0, 0) and n[0] and d[0] for n, d in group)
            elif kind == "zero real part":
                held = all(n[0] == 0 and d[0] == 0 and any(n[1:]) and any(d[1:]) for n, d in group)
            elif kind == "mixing cancels":
                held = all(add(n, mul(mixing, d)) == zero and n != zero for n, d in (group[1], group[3]))
            else:
                held = False
            if not held:
                missing.append(f"{name} group {x}: {kind}")
        return missing

    def test_directed_children(self):
        # Each layer case holds the directed groups that make_vectors.py lists for it
        for name, k in make_vectors.LAYER_SIZES.items():
            self.assertEqual(self.directed_findings(name, k), [])
        self.assertEqual(len(make_vectors.DIRECTED_GROUPS[8]), 28)

    def test_multiply_file(self):
        values, widths = self.read_hex(CASES / "arith" / "mul.hex")
        self.assertEqual(len(values), 64)
        self.assertEqual(set(widths), {93})
        mask = (1 << 124) - 1
        for line in values:
            a = model.unpack_internal(line & mask)
            b = model.unpack_internal(line >> 124 & mask)
            product = model.unpack_internal(line >> 248)
            self.assertEqual(product, mul(a, b))


if __name__ == "__main__":
    unittest.main()
