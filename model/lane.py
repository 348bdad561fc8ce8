import numpy as np

from model.signal import advance_g1, advance_g2, generator_output

BLOCK_SAMPLES = 1024
CHANNELS_PER_LANE = 6
BLOCK_MASK = 0xFFFFFF
HALF_RANGE = 1 << 23
SUM_MASK = 0xFFFFF
RATES_MASK = (1 << 40) - 1

COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# sample value of each 4-bit code {i1, i0, q1, q0}
_CODES = np.arange(16)
SAMPLE_I = np.where(_CODES & 8, -1, 1) * np.where(_CODES & 4, 3, 1)
SAMPLE_Q = np.where(_CODES & 2, -1, 1) * np.where(_CODES & 1, 3, 1)

SUM_NAMES = ("EI", "EQ", "PI", "PQ", "LI", "LQ")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def choose_rate_set(word_a, word_b, block, filter_a=False, filter_b=False):
    """Index of the rate set that block runs with, or None when neither is eligible.

    An eligible set written by the filter beats an eligible set written by the host, and of two
    sets of the same origin the one with the smaller difference wins, A on a tie.
    """
    difference_a = (block - (word_a >> 40)) & BLOCK_MASK
    difference_b = (block - (word_b >> 40)) & BLOCK_MASK
    eligible_a = difference_a < HALF_RANGE
    eligible_b = difference_b < HALF_RANGE
    if eligible_b and (not eligible_a or (filter_b and not filter_a)
                       or (filter_b == filter_a and difference_b < difference_a)):
        return 1
    if eligible_a:
        return 0
    return None


def unpack_context(words):
    word0, word1, word2, word3 = words[0], words[1], words[2], words[3]
    return {
        "phase": word0 & 0xFFFFFFFF,
        "fraction": (word0 >> 32) & 0xFFFFFFFF,
        "chip_index": word1 & 0x3FF,
        "chips": [(word1 >> 10) & 1, (word1 >> 11) & 1, (word1 >> 12) & 1],
        "g1": (word1 >> 13) & 0x3FF,
        "g2": (word1 >> 23) & 0x3FF,
        "prn_field": (word1 >> 33) & 0x1F,
        "epoch": (word1 >> 38) & 0xFFFF,
        "sums": [word2 & SUM_MASK, (word2 >> 20) & SUM_MASK, (word2 >> 40) & SUM_MASK,
                 word3 & SUM_MASK, (word3 >> 20) & SUM_MASK, (word3 >> 40) & SUM_MASK],
    }


def pack_context(state):
    sums = state["sums"]
    word0 = state["phase"] | (state["fraction"] << 32)
    chips = state["chips"]
    word1 = (state["chip_index"]
             | (chips[0] << 10) | (chips[1] << 11) | (chips[2] << 12)
             | (state["g1"] << 13) | (state["g2"] << 23)
             | (state["prn_field"] << 33) | (state["epoch"] << 38))
    word2 = sums[0] | (sums[1] << 20) | (sums[2] << 40)
    word3 = sums[3] | (sums[4] << 20) | (sums[5] << 40)
    return [word0, word1, word2, word3]


def run_block(words, codes, block, rate_word=None):
    state = unpack_context(words)
    if rate_word is None:
        choice = choose_rate_set(words[4], words[5], block)
        rate_word = words[5] if choice == 1 else words[4]
    carrier_rate = signed(rate_word & 0xFFFFFF, 24)
    code_offset = signed((rate_word >> 24) & 0xFFFF, 16)
    increment = (1 << 28) + code_offset

    steps = np.arange(BLOCK_SAMPLES + 1, dtype=np.int64)
    i_values = SAMPLE_I[codes]
    q_values = SAMPLE_Q[codes]

    # carrier wipe-off
    phase = (state["phase"] + carrier_rate * steps) & 0xFFFFFFFF
    octant = (phase[:BLOCK_SAMPLES] >> 29)
    cosine = COS[octant]
    sine = SIN[octant]
    i_mixed = i_values * cosine + q_values * sine
    q_mixed = q_values * cosine - i_values * sine

    # code replica: m carries before each sample, chip sequence from n - 1 on
    accumulator = state["fraction"] + increment * steps
    carries = accumulator >> 32
    half = (accumulator[:BLOCK_SAMPLES] >> 31) & 1
    before = carries[:BLOCK_SAMPLES]
    total_shifts = int(carries[BLOCK_SAMPLES])
    prn = state["prn_field"] + 1
    sequence = np.concatenate([
        np.array(state["chips"], dtype=np.int64),
        generator_output(state["g1"], state["g2"], prn, total_shifts + 1).astype(np.int64),
    ])
    value = 1 - 2 * sequence
    early = value[before + 1 + half]
    prompt = value[before + 1]
    late = value[before + half]

    products = np.stack([
        early * i_mixed, early * q_mixed,
        prompt * i_mixed, prompt * q_mixed,
        late * i_mixed, late * q_mixed,
    ])
    running = np.cumsum(products, axis=1)

    # epoch ends at the samples whose carry leaves chip 1022
    carry_samples = np.nonzero(carries[1:] != carries[:-1])[0]
    chip_index = state["chip_index"]
    epoch_ends = []
    for sample in carry_samples:
        if chip_index == 1022:
            chip_index = 0
            epoch_ends.append(int(sample))
        else:
            chip_index = (chip_index + 1) & 0x3FF

    dumps = []
    partial = list(state["sums"])
    epoch = state["epoch"]
    previous = np.zeros(6, dtype=np.int64)
    for sample in epoch_ends:
        segment = running[:, sample] - previous
        previous = running[:, sample]
        sums = [signed(partial[i] + int(segment[i]), 20) for i in range(6)]
        dumps.append({"sums": sums, "epoch": epoch, "time": ((block << 10) | sample) & ((1 << 34) - 1)})
        partial = [0] * 6
        epoch = (epoch + 1) & 0xFFFF
    segment = running[:, BLOCK_SAMPLES - 1] - previous
    partial = [(partial[i] + int(segment[i])) & SUM_MASK for i in range(6)]

    state["phase"] = int(phase[BLOCK_SAMPLES])
    state["fraction"] = int(accumulator[BLOCK_SAMPLES]) & 0xFFFFFFFF
    state["chip_index"] = chip_index
    state["chips"] = [int(sequence[total_shifts]), int(sequence[total_shifts + 1]), int(sequence[total_shifts + 2])]
    state["g1"] = advance_g1(state["g1"], total_shifts)
    state["g2"] = advance_g2(state["g2"], total_shifts)
    state["epoch"] = epoch
    state["sums"] = partial
    return pack_context(state), dumps


class Lane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.started = [False] * CHANNELS_PER_LANE
        self.late = [False] * CHANNELS_PER_LANE
        self.filter_sets = [[False, False] for _ in range(CHANNELS_PER_LANE)]
        self.previous_rates = [0] * CHANNELS_PER_LANE

    def release(self, slot):
        self.started[slot] = False
        self.late[slot] = False
        self.filter_sets[slot] = [False, False]

    def filter_write(self, slot, index):
        self.filter_sets[slot][index] = True

    def rate_word(self, slot, words, block, running):
        choice = choose_rate_set(words[4], words[5], block, *self.filter_sets[slot])
        if choice is not None:
            return words[4 + choice]

        # with no eligible set a channel keeps the rates of its previous block, and its first block takes A
        return self.previous_rates[slot] if running else words[4]

    def process_block(self, block, codes, context, enabled):
        dumps = []
        late_channels = []
        saved_channels = []
        for slot in range(CHANNELS_PER_LANE):
            if not enabled[slot] or self.late[slot]:
                continue
            channel = CHANNELS_PER_LANE * self.index + slot
            base = 8 * channel
            words = context[base:base + 8]
            running = self.started[slot]
            if not running:
                ahead = ((words[6] & BLOCK_MASK) - block) & BLOCK_MASK
                if ahead == 0:
                    self.started[slot] = True
                elif ahead < HALF_RANGE:
                    continue
                else:
                    self.late[slot] = True
                    late_channels.append(channel)
                    continue
            rate_word = self.rate_word(slot, words, block, running) & RATES_MASK
            self.previous_rates[slot] = rate_word
            saved, channel_dumps = run_block(words, codes, block, rate_word)
            context[base:base + 4] = saved
            saved_channels.append(channel)
            for dump in channel_dumps:
                dump["channel"] = channel
                dumps.append(dump)
        return dumps, late_channels, saved_channels
