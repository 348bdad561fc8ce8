import random
import time

import numpy as np

from model.disc import measure
from model.lane import Lane, choose_rate_set, run_block
from model.signal import context_words, make_samples, rate_word
from tests.model.reference import run_block_scalar


def random_context(generator, near_epoch=False):
    phase = generator.getrandbits(32)
    fraction = generator.getrandbits(32)
    chip_index = generator.choice([1022, 1021, 1015, 1000, 1023]) if near_epoch else generator.randrange(1023)
    g1 = generator.choice([0, 0x3FF, generator.randrange(1, 1024)])
    g2 = generator.choice([0, 0x3FF, generator.randrange(1, 1024)])
    word1 = (chip_index | (generator.getrandbits(3) << 10) | (g1 << 13) | (g2 << 23)
             | (generator.randrange(32) << 33) | (generator.getrandbits(16) << 38))
    word2 = generator.getrandbits(60)
    word3 = generator.getrandbits(60)
    block = generator.randrange(1 << 24)
    set_a = rate_word(generator.randrange(-(1 << 23), 1 << 23), generator.randrange(-(1 << 15), 1 << 15),
                      (block + generator.randrange(-5, 5)) & 0xFFFFFF)
    set_b = rate_word(generator.randrange(-(1 << 23), 1 << 23), generator.randrange(-(1 << 15), 1 << 15),
                      (block + generator.randrange(-5, 5)) & 0xFFFFFF)
    return [phase | (fraction << 32), word1, word2, word3, set_a, set_b, block, 0], block


def test_vector_lane_matches_sample_by_sample():
    generator = random.Random(11)
    codes_generator = np.random.default_rng(3)
    compared = 0
    for trial in range(24):
        words, block = random_context(generator, near_epoch=trial % 2 == 0)
        codes = codes_generator.integers(0, 16, 1024)
        saved, dumps = run_block(words, codes, block)
        saved_reference, dumps_reference = run_block_scalar(words, codes.tolist(), block)
        assert saved == saved_reference, (trial, [hex(w) for w in saved], [hex(w) for w in saved_reference])
        assert len(dumps) == len(dumps_reference)
        for dump, expected in zip(dumps, dumps_reference):
            assert dump["sums"] == expected["sums"]
            assert dump["epoch"] == expected["epoch"]
            assert dump["time"] == expected["time"]
            compared += 1
    assert compared >= 6, compared


def test_epoch_seen_in_both_models():
    generator = random.Random(5)
    seen = 0
    for trial in range(20):
        words, block = random_context(generator, near_epoch=True)
        _, dumps = run_block(words, np.zeros(1024, dtype=np.int64), block)
        seen += len(dumps)
    assert seen >= 10


def test_rate_set_choice():
    def word(apply_block):
        return rate_word(0, 0, apply_block)
    assert choose_rate_set(word(10), word(12), 12) == 1
    assert choose_rate_set(word(12), word(10), 12) == 0
    assert choose_rate_set(word(10), word(10), 12) == 0
    assert choose_rate_set(word(13), word(12), 12) == 1
    assert choose_rate_set(word(13), word(14), 12) is None
    assert choose_rate_set(word(0xFFFFFE), word(5), 1) == 0
    assert choose_rate_set(word(0xFFFFFE), word(1), 1) == 1
    assert choose_rate_set(word(1 << 23), word(0), 0) == 1
    assert choose_rate_set(word(0), word((1 << 23) + 1), (1 << 23)) is None

    # a filter set beats the host's initial set when both are eligible, on a tie as well
    assert choose_rate_set(word(34), word(34), 34, False, True) == 1
    assert choose_rate_set(word(35), word(34), 35, False, True) == 1
    assert choose_rate_set(word(33), word(35), 35, True, False) == 0
    assert choose_rate_set(word(50), word(34), 40, False, True) == 1
    assert choose_rate_set(word(36), word(34), 35, True, False) == 1
    assert choose_rate_set(word(18), word(34), 40, True, True) == 1


def test_rate_sets_across_updates():
    """Update n replaces update n - 2's set while blocks before b(n - 1) + 3 are still to be loaded."""
    lane = Lane(0)
    context = [0] * 256
    codes = np.zeros(1024, dtype=np.int64)
    enabled = [True] + [False] * 5

    def run(block):
        before = context[4], context[5]
        lane.process_block(block, codes, context, enabled)
        return before

    def carrier_of(block):
        # the carrier phase advances by 1024 times the carrier rate in a block
        phase = context[0] & 0xFFFFFFFF
        run(block)
        return ((context[0] & 0xFFFFFFFF) - phase) % (1 << 32) // 1024

    context[0:8] = context_words(3, 10.0, 0.0, start_block=30)
    context[4] = context[5] = rate_word(100, 0, 30)
    assert carrier_of(30) == 100

    # update 1 (b = 31) writes set B, which applies from 34
    context[5] = rate_word(200, 0, 34)
    lane.filter_write(0, 1)
    assert [carrier_of(block) for block in (31, 32, 33, 34)] == [100, 100, 100, 200]

    # update 2 (b = 47) writes set A over the host's set during block 47
    context[4] = rate_word(300, 0, 50)
    lane.filter_write(0, 0)
    assert [carrier_of(block) for block in (48, 49, 50)] == [200, 200, 300]

    # update 4 replaces update 2's set with the lanes still short of b(3) + 3 = 66
    context[5] = rate_word(400, 0, 66)
    lane.filter_write(0, 1)
    assert [carrier_of(block) for block in range(51, 64)] == [300] * 13
    context[4] = rate_word(500, 0, 82)
    lane.filter_write(0, 0)
    assert [carrier_of(block) for block in (64, 65, 66, 81, 82)] == [300, 300, 400, 400, 500]

    # the host's initial set loses to a filter set whose apply block is at or before the start block
    lane.release(0)
    context[0:8] = context_words(3, 10.0, 0.0, start_block=90)
    context[4] = context[5] = rate_word(100, 0, 90)
    context[5] = rate_word(600, 0, 90)
    lane.filter_write(0, 1)
    assert carrier_of(90) == 600
    lane.release(0)
    context[4] = context[5] = rate_word(100, 0, 91)
    context[6] = 91
    context[5] = rate_word(700, 0, 90)
    lane.filter_write(0, 1)
    assert [carrier_of(block) for block in (91, 92)] == [700, 700]


def clean_channel(prn, code_phase, doppler, start_block, blocks, cn0=70.0, seed=2, replica_offset=0.0):
    satellites = [{"prn": prn, "code_phase_chips": code_phase, "doppler_hz": doppler, "cn0_dbhz": cn0}]
    codes = np.array(make_samples(1024 * (start_block + blocks), satellites, seed))
    words = context_words(prn, code_phase + replica_offset, doppler, start_block)
    dumps = []
    for block in range(start_block, start_block + blocks):
        saved, block_dumps = run_block(words, codes[1024 * block:1024 * (block + 1)], block)
        words[0:4] = saved
        dumps += block_dumps
    return dumps


def test_clean_signal_correlates():
    dumps = clean_channel(prn=7, code_phase=313.4, doppler=2100.0, start_block=2, blocks=40)
    assert len(dumps) == 2
    for dump in dumps[1:]:
        early_i, early_q, prompt_i, prompt_q, late_i, late_q = dump["sums"]
        prompt = np.hypot(prompt_i, prompt_q)
        assert abs(prompt_i) > 8 * abs(prompt_q), dump
        assert prompt > 1.5 * np.hypot(early_i, early_q)
        assert prompt > 1.5 * np.hypot(late_i, late_q)
        code, carrier, power = measure(dump["sums"])
        assert abs(code) < 4000, code
        assert abs(carrier) < 4000, carrier
        assert power > 100000


def test_misaligned_signal_does_not_correlate():
    dumps = clean_channel(prn=7, code_phase=313.4, doppler=2100.0, start_block=2, blocks=40)
    aligned = measure(dumps[-1]["sums"])[2]
    satellites = [{"prn": 7, "code_phase_chips": 313.4, "doppler_hz": 2100.0, "cn0_dbhz": 70.0}]
    codes = np.array(make_samples(1024 * 42, satellites, 2))
    words = context_words(7, 313.4 + 40.0, 2100.0, 2)
    powers = []
    for block in range(2, 42):
        saved, block_dumps = run_block(words, codes[1024 * block:1024 * (block + 1)], block)
        words[0:4] = saved
        powers += [measure(d["sums"])[2] for d in block_dumps]
    assert powers and max(powers) * 20 < aligned


def test_early_late_follow_code_offset():
    # a replica late by a quarter chip sees more power in its early arm
    lagging = clean_channel(prn=12, code_phase=500.0, doppler=0.0, start_block=1, blocks=36, replica_offset=-0.25)
    leading = clean_channel(prn=12, code_phase=500.0, doppler=0.0, start_block=1, blocks=36, replica_offset=0.25)
    code_lagging = measure(lagging[-1]["sums"])[0]
    code_leading = measure(leading[-1]["sums"])[0]
    assert code_lagging > 4000, code_lagging
    assert code_leading < -4000, code_leading


def test_start_block_and_late():
    lane = Lane(1)
    context = [0] * 256
    words = context_words(3, 10.0, 0.0, start_block=5)
    context[48:56] = words
    codes = np.zeros(1024, dtype=np.int64)
    enabled = [True, False, False, False, False, False]
    for block in (3, 4):
        dumps, late, saved = lane.process_block(block, codes, context, enabled)
        assert saved == [] and late == []
    dumps, late, saved = lane.process_block(5, codes, context, enabled)
    assert saved == [6] and late == []
    assert context[49] != words[1]

    lane = Lane(1)
    context[48:56] = words
    dumps, late, saved = lane.process_block(6, codes, context, enabled)
    assert late == [6] and saved == []
    dumps, late, saved = lane.process_block(7, codes, context, enabled)
    assert late == [] and saved == []
    lane.release(0)
    dumps, late, saved = lane.process_block(8, codes, context, enabled)
    assert late == [6]

    # start block far behind in serial order counts as passed
    lane = Lane(0)
    context[0:8] = context_words(3, 10.0, 0.0, start_block=0xFFFFF0)
    dumps, late, saved = lane.process_block(0x000005, codes, context, enabled)
    assert late == [0]
    lane = Lane(0)
    context[0:8] = context_words(3, 10.0, 0.0, start_block=0x000004)
    dumps, late, saved = lane.process_block(0xFFFFF0, codes, context, enabled)
    assert late == [] and saved == []


def test_lane_speed():
    codes = np.random.default_rng(1).integers(0, 16, 1024 * 40)
    context = [0] * 256
    lanes = [Lane(index) for index in range(4)]
    for channel in range(24):
        context[8 * channel:8 * channel + 8] = context_words(channel + 1, 30.0 * channel, 100.0 * channel, 0)
    start = time.time()
    for block in range(40):
        for lane in lanes:
            lane.process_block(block, codes[1024 * block:1024 * (block + 1)], context, [True] * 6)
    elapsed = time.time() - start
    assert elapsed < 10.0, elapsed
