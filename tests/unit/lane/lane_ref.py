"""Reference of the correlator lane's sample arithmetic and block processing."""

MASK20 = (1 << 20) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

# G2 phase-selector taps for PRN 1 to 32, IS-GPS-200 table 3-Ia
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9),
    16: (9, 10), 17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9),
    23: (1, 3), 24: (4, 6), 25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6),
    30: (2, 7), 31: (3, 8), 32: (4, 9),
}

# first ten chips in octal, IS-GPS-200 table 3-Ia
FIRST_CHIPS_OCTAL = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
    9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775,
    16: 0o1776, 17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763,
    23: 0o1063, 24: 0o1706, 25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127,
    30: 0o1453, 31: 0o1625, 32: 0o1712,
}

COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def g1_feedback(g1):
    return g1[3] ^ g1[10]


def g2_feedback(g2):
    return g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]


def shift(register, feedback):
    """register is a list indexed 1..10 (index 0 unused); stage 1 takes the feedback"""
    return [0, feedback] + register[1:10]


def code_state(prn, steps):
    """G1 and G2 after the given number of shifts from all ones"""
    g1 = [0] + [1] * 10
    g2 = [0] + [1] * 10
    for _ in range(steps % 1023):
        g1, g2 = shift(g1, g1_feedback(g1)), shift(g2, g2_feedback(g2))
    return g1, g2


def chip_output(prn, g1, g2):
    s1, s2 = G2_TAPS[prn]
    return g1[10] ^ g2[s1] ^ g2[s2]


def ca_code(prn):
    g1 = [0] + [1] * 10
    g2 = [0] + [1] * 10
    chips = []
    for _ in range(1023):
        chips.append(chip_output(prn, g1, g2))
        g1, g2 = shift(g1, g1_feedback(g1)), shift(g2, g2_feedback(g2))
    return chips


def pack_register(register):
    return sum(register[i] << (i - 1) for i in range(1, 11))


def unpack_register(value):
    return [0] + [(value >> (i - 1)) & 1 for i in range(1, 11)]


class Context:
    """one channel's context words, unpacked"""

    def __init__(self, words):
        w0, w1, w2, w3, w4, w5, w6, w7 = words
        self.phase = w0 & MASK32
        self.fraction = (w0 >> 32) & MASK32
        self.n = w1 & 0x3FF
        self.chips = [(w1 >> 10) & 1, (w1 >> 11) & 1, (w1 >> 12) & 1]
        self.g1 = unpack_register(w1 >> 13)
        self.g2 = unpack_register(w1 >> 23)
        self.prn = ((w1 >> 33) & 0x1F) + 1
        self.epoch = (w1 >> 38) & 0xFFFF
        self.sums = [(w2 >> 0) & MASK20, (w2 >> 20) & MASK20, (w2 >> 40) & MASK20,
                     (w3 >> 0) & MASK20, (w3 >> 20) & MASK20, (w3 >> 40) & MASK20]
        self.words = list(words)
        self.previous = None

    def pack(self):
        w = list(self.words)
        w[0] = (self.fraction << 32) | self.phase
        w[1] = (self.n | (self.chips[0] << 10) | (self.chips[1] << 11) | (self.chips[2] << 12)
                | (pack_register(self.g1) << 13) | (pack_register(self.g2) << 23)
                | ((self.prn - 1) << 33) | (self.epoch << 38))
        w[2] = self.sums[0] | (self.sums[1] << 20) | (self.sums[2] << 40)
        w[3] = self.sums[3] | (self.sums[4] << 20) | (self.sums[5] << 40)
        return w


def make_context(prn, chip, fraction, phase, rate_a, rate_b, start, epoch=0, sums=None, free=0):
    """context words for a channel whose prompt chip is chip index `chip` of the PRN's code.
    rate_a and rate_b are (carrier_rate, code_offset, apply_block)."""
    code = ca_code(prn)
    g1, g2 = code_state(prn, chip + 2)
    sums = sums or [0] * 6
    w1 = (chip | (code[(chip - 1) % 1023] << 10) | (code[chip] << 11) | (code[(chip + 1) % 1023] << 12)
          | (pack_register(g1) << 13) | (pack_register(g2) << 23) | ((prn - 1) << 33) | (epoch << 38))

    def rate_word(rate):
        carrier, offset, apply = rate
        return (carrier & MASK24) | ((offset & 0xFFFF) << 24) | ((apply & MASK24) << 40)

    return [
        ((fraction & MASK32) << 32) | (phase & MASK32),
        w1,
        sums[0] | (sums[1] << 20) | (sums[2] << 40),
        sums[3] | (sums[4] << 20) | (sums[5] << 40),
        rate_word(rate_a),
        rate_word(rate_b),
        start & MASK24,
        free,
    ]


def choose_rate(words, k, previous=None):
    """rate set for block k, of two sets that the host wrote: returns (carrier_rate, code_offset, apply, age);
    with no eligible set the previous block's rates, or set A in the channel's first block"""
    best = None
    for index in (4, 5):
        word = words[index]
        apply = (word >> 40) & MASK24
        age = (k - apply) & MASK24
        if age < (1 << 23) and (best is None or age < best[3]):
            best = (sext(word, 24), sext(word >> 24, 16), apply, age)
    if best is None:
        word = words[4]
        apply = (word >> 40) & MASK24
        carrier, offset = previous if previous is not None else (sext(word, 24), sext(word >> 24, 16))
        best = (carrier, offset, apply, (k - apply) & MASK24)
    return best


def sample_value(bits):
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def run_block(ctx, channel, k, samples):
    """processes the 1024 samples of block k; returns the dumps and the rate-late flag"""
    carrier_rate, code_offset, apply, age = choose_rate(ctx.words, k, ctx.previous)
    ctx.previous = (carrier_rate, code_offset)
    start = ctx.words[6] & MASK24
    rate_late = age < (1 << 23) and age >= 16 and apply != start
    step = (1 << 28) + code_offset
    dumps = []
    for index in range(1024):
        code = samples[index]
        i = sample_value(code >> 2)
        q = sample_value(code)
        p = ctx.phase >> 29
        c, s = COS[p], SIN[p]
        mixed_i = i * c + q * s
        mixed_q = q * c - i * s
        half = ctx.fraction >> 31
        early = ctx.chips[2] if half else ctx.chips[1]
        prompt = ctx.chips[1]
        late = ctx.chips[1] if half else ctx.chips[0]
        for slot, (chip, value) in enumerate(((early, mixed_i), (early, mixed_q), (prompt, mixed_i),
                                              (prompt, mixed_q), (late, mixed_i), (late, mixed_q))):
            term = -value if chip else value
            ctx.sums[slot] = (ctx.sums[slot] + term) & MASK20
        ctx.phase = (ctx.phase + carrier_rate) & MASK32
        total = ctx.fraction + step
        carry = total >> 32
        ctx.fraction = total & MASK32
        if carry:
            new_chip = chip_output(ctx.prn, ctx.g1, ctx.g2)
            ctx.chips = [ctx.chips[1], ctx.chips[2], new_chip]
            ctx.g1 = shift(ctx.g1, g1_feedback(ctx.g1))
            ctx.g2 = shift(ctx.g2, g2_feedback(ctx.g2))
            if ctx.n == 1022:
                ctx.n = 0
                dumps.append({
                    "channel": channel,
                    "epoch": ctx.epoch,
                    "time": (k << 10) | index,
                    "sums": list(ctx.sums),
                })
                ctx.sums = [0] * 6
                ctx.epoch = (ctx.epoch + 1) & 0xFFFF
            else:
                ctx.n += 1
    return dumps, rate_late


def dump_sums_word(sums):
    """the 120-bit dump_sums value, {LQ, LI, PQ, PI, EQ, EI} from the top"""
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = sums
    return (early_i | (early_q << 20) | (prompt_i << 40) | (prompt_q << 60)
            | (late_i << 80) | (late_q << 100))


def self_check():
    for prn, octal in FIRST_CHIPS_OCTAL.items():
        chips = ca_code(prn)[:10]
        value = int("".join(str(b) for b in chips), 2)
        assert value == octal, f"PRN {prn}: first chips {value:o}, expected {octal:o}"


if __name__ == "__main__":
    self_check()
    print("lane reference self-check passed")
