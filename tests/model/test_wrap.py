from model.barbizon import BLOCK_COUNT, CTRL, CH_EN, MONITOR_BASE, SLOT_OVERRUN, STATUS, UPDATE_COUNT, Chip
from model.lane import BLOCK_SAMPLES
from model.signal import make_samples
from tests.model.test_chip import SATELLITES, setup_channel
from tests.model.test_nav_link import write_line_of_sight

WINDOW_SAMPLES = 16368
BLOCK_WRAP = 1 << 24
SAMPLE_WRAP = 1 << 34


def run_across_wrap(first_block, blocks, channels=4, seed=31):
    """Track a few satellites from block first_block on, with the ring's count preset as if it had run that long."""
    chip = Chip(4)
    chip.write(CTRL, 1)

    # the ring has passed first_block blocks; a tracking reset makes the filter rejoin there
    chip.blocks_done = first_block
    chip.write(CTRL, 1 | 4)
    assert chip.read(BLOCK_COUNT) == first_block % BLOCK_WRAP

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


def test_windows_before_wrap():
    # the same run well before the wrap, as a reference for the check
    first_block = 5000
    blocks = 120
    chip = run_across_wrap(first_block, blocks)
    check_run(chip, first_block, blocks)
