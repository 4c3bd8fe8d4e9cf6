"""Bit-exact reference model of the Culcairn-SCU arithmetic and commands."""

P = (1 << 31) - 1
MAX_SIZE = 8
DEPTH = 1 << MAX_SIZE
ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)
BANKS = ("pl", "pr", "ql", "qr")


class WordError(ValueError):
    pass


class SizeError(ValueError):
    pass


class FramingError(ValueError):
    pass


# M31

def m31_add(a, b):
    # Carry-select form of the hardware adder: bit 31 of a + b + 1 picks the
    # reduced sum. One operand may be p (a complemented zero) and the result
    # is still canonical.
    total = a + b
    total_plus_one = total + 1
    if total_plus_one >> 31:
        return total_plus_one & P
    return total & P


def m31_complement(a):
    return a ^ P


def m31_sub(a, b):
    return m31_add(a, m31_complement(b))


def m31_neg(a):
    return m31_sub(0, a)


def m31_double(a):
    return ((a << 1) & P) | (a >> 30)


def m31_mul(a, b):
    product = a * b
    return m31_add(product & P, product >> 31)


# CM31, i^2 = -1

def cm31_add(a, b):
    return (m31_add(a[0], b[0]), m31_add(a[1], b[1]))


def cm31_sub(a, b):
    return (m31_sub(a[0], b[0]), m31_sub(a[1], b[1]))


def cm31_neg(a):
    return (m31_neg(a[0]), m31_neg(a[1]))


def cm31_mul(a, b):
    real = m31_sub(m31_mul(a[0], b[0]), m31_mul(a[1], b[1]))
    imaginary = m31_add(m31_mul(a[0], b[1]), m31_mul(a[1], b[0]))
    return (real, imaginary)


def cm31_nonresidue(a):
    s, t = a
    return (m31_add(m31_double(s), m31_complement(t)), m31_add(m31_double(t), s))


# QM31, u^2 = 2 + i

def qm31_halves(a):
    return (a[0], a[1]), (a[2], a[3])


def qm31_join(low, high):
    return (low[0], low[1], high[0], high[1])


def qm31_add(a, b):
    return tuple(m31_add(x, y) for x, y in zip(a, b))


def qm31_sub(a, b):
    return tuple(m31_sub(x, y) for x, y in zip(a, b))


def qm31_double(a):
    return tuple(m31_double(x) for x in a)


def karatsuba_passes(a, b):
    a0, a1 = qm31_halves(a)
    b0, b1 = qm31_halves(b)

    # pass 1
    m0 = cm31_mul(a0, b0)
    low = m0
    high = cm31_neg(m0)
    yield qm31_join(low, high)

    # pass 2
    m1 = cm31_mul(a1, b1)
    low = cm31_add(low, cm31_nonresidue(m1))
    high = cm31_sub(high, m1)
    yield qm31_join(low, high)

    # pass 3
    m2 = cm31_mul(cm31_add(a0, a1), cm31_add(b0, b1))
    high = cm31_add(high, m2)
    yield qm31_join(low, high)


def qm31_mul(a, b):
    *_, product = karatsuba_passes(a, b)
    return product


def schoolbook_mul(a, b):
    # Basis 1, i, u, iu expanded term by term, then i^2 = -1 and u^2 = 2 + i.
    terms = {}
    for j, x in enumerate(a):
        for m, y in enumerate(b):
            key = ((j & 1) + (m & 1), (j >> 1) + (m >> 1))
            terms[key] = terms.get(key, 0) + x * y
    reduced = [0, 0, 0, 0]
    for (i_power, u_power), value in terms.items():
        if i_power == 2:
            value = -value
            i_power = 0
        if u_power == 2:
            reduced[i_power] += 2 * value
            if i_power == 0:
                reduced[1] += value
            else:
                reduced[0] -= value
        else:
            reduced[i_power + 2 * u_power] += value
    return tuple(value % P for value in reduced)


def extrapolate(f0, f1, t):
    difference = qm31_sub(f1, f0)
    if t == 0:
        return f0
    if t == 2:
        return qm31_add(f1, difference)
    if t == 3:
        return qm31_add(f1, qm31_double(difference))
    raise ValueError(f"no evaluation point {t}")


# word packing

def pack_word(element):
    word = 0
    for j, value in enumerate(element):
        if not 0 <= value < P:
            raise WordError(f"coordinate {j} is not canonical: {value:#x}")
        parity = bin(value).count("1") & 1
        word |= (value | parity << 31) << (32 * j)
    return word


def unpack_word(word):
    if not 0 <= word < 1 << 128:
        raise WordError(f"word wider than 128 bits: {word:#x}")
    element = []
    for j in range(4):
        field = (word >> (32 * j)) & 0xFFFFFFFF
        value = field & P
        if field >> 31 != bin(value).count("1") & 1:
            raise WordError(f"parity error in coordinate {j} of {word:#034x}")
        if value == P:
            raise WordError(f"coordinate {j} equals p in {word:#034x}")
        element.append(value)
    return tuple(element)


def pack_internal(element):
    bus = 0
    for j, value in enumerate(element):
        bus |= value << (31 * j)
    return bus


def unpack_internal(bus):
    return tuple((bus >> (31 * j)) & P for j in range(4))


def pack_beat(numerator, denominator):
    return pack_word(numerator) | pack_word(denominator) << 128


def unpack_beat(beat):
    if not 0 <= beat < 1 << 256:
        raise WordError(f"beat wider than 256 bits: {beat:#x}")
    return unpack_word(beat & ((1 << 128) - 1)), unpack_word(beat >> 128)


# core

class Core:
    def __init__(self):
        self.sets = {name: {bank: [ZERO] * DEPTH for bank in BANKS} for name in ("a", "b")}
        self.eq_table = [ZERO] * DEPTH
        self.active = "a"
        self.size = 0
        self.lambda_value = ZERO

    @property
    def points(self):
        return 1 << self.size

    @property
    def other(self):
        return "b" if self.active == "a" else "a"

    def check_size(self, minimum=0):
        if not minimum <= self.size <= MAX_SIZE:
            raise SizeError(f"size {self.size} outside {minimum}..{MAX_SIZE}")

    def tables(self, name=None):
        return self.sets[name or self.active]

    def load(self, beats):
        self.check_size()
        if len(beats) != 2 * self.points:
            raise FramingError(f"LOAD at k = {self.size} takes {2 * self.points} beats, got {len(beats)}")
        tables = self.tables()
        for child, beat in enumerate(beats):
            numerator, denominator = unpack_beat(beat)
            side = "r" if child & 1 else "l"
            tables["p" + side][child >> 1] = numerator
            tables["q" + side][child >> 1] = denominator

    def build(self):
        self.check_size(minimum=1)
        source = self.tables()
        target = self.tables(self.other)
        beats = []
        for j in range(self.points):
            pl, pr = source["pl"][j], source["pr"][j]
            ql, qr = source["ql"][j], source["qr"][j]
            numerator = qm31_add(qm31_mul(pl, qr), qm31_mul(pr, ql))
            denominator = qm31_mul(ql, qr)
            side = "r" if j & 1 else "l"
            target["p" + side][j >> 1] = numerator
            target["q" + side][j >> 1] = denominator
            beats.append(pack_beat(numerator, denominator))
        self.active = self.other
        self.size -= 1
        return beats

    def eq(self, words):
        self.check_size()
        if len(words) != self.size + 1:
            raise FramingError(f"EQ at k = {self.size} takes {self.size + 1} words, got {len(words)}")
        weight, *challenges = [unpack_word(word) for word in words]
        table = self.eq_table
        table[0] = weight

        # r1 .. rk expand address bits 0 .. k - 1
        for bit, r in enumerate(challenges):
            half = 1 << bit
            for x in range(half):
                table[x + half] = qm31_mul(table[x], r)
                table[x] = qm31_sub(table[x], table[x + half])

    def start_prove(self, lambda_word):
        self.check_size()
        self.lambda_value = unpack_word(lambda_word)

    def round_message(self):
        tables = self.tables()
        sums = {t: ZERO for t in (0, 2, 3)}
        for x in range(self.points // 2):
            for t in sums:
                value = {bank: extrapolate(tables[bank][2 * x], tables[bank][2 * x + 1], t) for bank in BANKS}
                eq_value = extrapolate(self.eq_table[2 * x], self.eq_table[2 * x + 1], t)
                weighted_qr = qm31_mul(self.lambda_value, value["qr"])
                cross = qm31_mul(value["pl"], value["qr"])
                mixed = qm31_mul(value["ql"], qm31_add(value["pr"], weighted_qr))
                term = qm31_mul(eq_value, qm31_add(cross, mixed))
                sums[t] = qm31_add(sums[t], term)
        return [pack_word(sums[t]) for t in (0, 2, 3)]

    def fold(self, challenge_word):
        r = unpack_word(challenge_word)
        source = self.tables()
        target = self.tables(self.other)
        for x in range(self.points // 2):
            for bank in BANKS:
                low, high = source[bank][2 * x], source[bank][2 * x + 1]
                target[bank][x] = qm31_add(low, qm31_mul(r, qm31_sub(high, low)))
            low, high = self.eq_table[2 * x], self.eq_table[2 * x + 1]
            self.eq_table[x] = qm31_add(low, qm31_mul(r, qm31_sub(high, low)))
        self.active = self.other
        self.size -= 1

    def prove(self, lambda_word, round_words):
        self.check_size()
        if len(round_words) != self.size:
            raise FramingError(f"PROVE at k = {self.size} takes {self.size} round challenges, got {len(round_words)}")
        self.start_prove(lambda_word)
        messages = []
        for word in round_words:
            messages += self.round_message()
            self.fold(word)
        return messages

    def drain(self):
        self.check_size()
        tables = self.tables()
        beats = []
        for child in range(2 * self.points):
            side = "r" if child & 1 else "l"
            beats.append(pack_beat(tables["p" + side][child >> 1], tables["q" + side][child >> 1]))
        return beats
