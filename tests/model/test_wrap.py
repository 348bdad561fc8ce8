from model.barbizon import BLOCK_COUNT, CTRL, CH_EN, MONITOR_BASE, SLOT_OVERRUN, STATUS, UPDATE_COUNT, Chip
from model.lane import BLOCK_SAMPLES
from model.nav import NavModel
from model.signal import make_samples
from tests.model.test_chip import SATELLITES, setup_channel
from tests.model.test_nav_link import write_line_of_sight

WINDOW_SAMPLES = 16368
BLOCK_WRAP = 1 << 24
SAMPLE_WRAP = 1 << 34


def run_across_wrap(first_block, blocks, channels=4, seed=31, continuous=False):
    """Track a few satellites from block first_block on, with the ring's count preset as if it had run that long."""
    chip = Chip(4)
    chip.write(CTRL, 1)

    # the ring has passed first_block blocks; a tracking reset makes the filter rejoin there
    chip.blocks_done = first_block
    chip.write(CTRL, 1 | 4)
    assert chip.read(BLOCK_COUNT) == first_block % BLOCK_WRAP

    # or the filter has counted windows from sample 0 without a reset, so after a wrap
    # its windows no longer start at multiples of 16368 in the sample time
    if continuous:
        window = BLOCK_SAMPLES * first_block // WINDOW_SAMPLES
        chip.nav.window = chip.next_window = window & 0xFFFF
        chip.nav.first_sample = chip.next_first = WINDOW_SAMPLES * window % SAMPLE_WRAP

    satellites = SATELLITES[:channels]
    start = BLOCK_SAMPLES * first_block
    codes = make_samples(BLOCK_SAMPLES * blocks, satellites, seed=seed, start_sample=start)
    chip.samples(codes[:BLOCK_SAMPLES])
    for channel, satellite in enumerate(satellites):
        setup_channel(chip, channel, satellite, first_block + 2)
        write_line_of_sight(chip, 1, channel, satellite)
    chip.write(CTRL, 1 | 8)
    chip.write(CH_EN, (1 << channels) - 1)
    chip.samples(codes[BLOCK_SAMPLES:])
    return chip


def last_block(window):
    return (WINDOW_SAMPLES * (window + 1) - 1) // BLOCK_SAMPLES


def check_run(chip, first_block, blocks, channels=4):
    # the filter rejoins at the window of the first sample after the passed blocks and steps
    # through the windows that end in the first block, which passes before any channel is enabled
    first = BLOCK_SAMPLES * first_block // WINDOW_SAMPLES
    while last_block(first) <= first_block:
        first += 1
    last = BLOCK_SAMPLES * (first_block + blocks) // WINDOW_SAMPLES - 1

    assert not chip.read(STATUS) & SLOT_OVERRUN, "measurements dropped as slot overruns"
    count = chip.read(UPDATE_COUNT) & 0xFFFF
    window = chip.read(UPDATE_COUNT) >> 16
    assert count in (last - first + 1, last - first + 2), (count, first, last)
    assert window == (first + count - 1) & 0xFFFF, (window, first, count)

    # every update but the first took a measurement of each channel
    for channel in range(channels):
        measured = chip.read(MONITOR_BASE + 8 * channel + 5)
        assert measured >= count - 1, (channel, measured, count)


def test_windows_across_sample_wrap():
    # the ring count passes 2^34 samples in the third window after the rejoin
    first_block = BLOCK_WRAP - 40
    blocks = 120
    chip = run_across_wrap(first_block, blocks)
    assert chip.read(BLOCK_COUNT) == (first_block + blocks) % BLOCK_WRAP
    check_run(chip, first_block, blocks)


def test_windows_across_second_sample_wrap():
    # 2^34 is not a multiple of 16368, so the second wrap falls at another point of a window
    first_block = 2 * BLOCK_WRAP - 40
    blocks = 120
    chip = run_across_wrap(first_block, blocks, continuous=True)
    assert chip.nav.first_sample % WINDOW_SAMPLES != 0
    check_run(chip, first_block, blocks)


def test_membership_rule():
    # window 65535 starts 10 samples before the wrap of the sample time
    nav = NavModel(4)
    nav.window = 0xFFFF
    nav.first_sample = SAMPLE_WRAP - 10
    cases = [
        (SAMPLE_WRAP - 11, None, None),
        (SAMPLE_WRAP - 10, 0xFFFF, True),
        (SAMPLE_WRAP - 8, 0xFFFF, True),
        (SAMPLE_WRAP - 7, 0xFFFF, False),
        (0, 0xFFFF, False),
        (WINDOW_SAMPLES - 11, 0xFFFF, False),
        (WINDOW_SAMPLES - 10, 0, True),
        (WINDOW_SAMPLES - 7, 0, False),
        (2 * WINDOW_SAMPLES - 11, 0, False),
        (2 * WINDOW_SAMPLES - 10, None, None),
    ]
    for channel, (sample, window, early) in enumerate(cases):
        nav.valid = [0, 0]
        nav.completed = [0, 0]
        overrun = nav.post_measurement(channel % 4, sample, 1, 2, 3 << 8)
        assert overrun == (window is None), (sample, overrun)
        if window is not None:
            parity = window & 1
            assert nav.valid == [1 << (channel % 4) if p == parity else 0 for p in (0, 1)], (sample, nav.valid)
            assert bool(nav.completed[parity]) == (not early), (sample, nav.completed)

    # the window number and the first sample advance together past both wraps
    nav.step_window(0xFFFF)
    assert nav.window == 0 and nav.first_sample == WINDOW_SAMPLES - 10


def test_windows_before_wrap():
    # the same run well before the wrap, as a reference for the check
    first_block = 5000
    blocks = 120
    chip = run_across_wrap(first_block, blocks)
    check_run(chip, first_block, blocks)
