#!/usr/bin/env python3
"""Script and samples of the early_epoch run of the top-level testbench, from the Python model."""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT))

import gen_cases as cases  # noqa: E402
from model import barbizon as bz  # noqa: E402
from model import nav as nav_model  # noqa: E402
from model import signal  # noqa: E402
from model.lane import BLOCK_SAMPLES  # noqa: E402

WINDOW_SAMPLES = nav_model.WINDOW_SAMPLES
LANE_CHANNELS = (0, 6, 12, 18)


def epoch_satellite(prn, sample):
    """A satellite without Doppler whose epochs end at this sample of every window."""
    return cases.exact_satellite(prn, 1022, 15 - sample)


class Epochs:
    """Window and offset of every measurement that the model places."""

    def __init__(self):
        self.seen = []
        self.original = nav_model.NavModel.post_measurement

    def __enter__(self):
        seen = self.seen
        original = self.original

        def recording(nav, channel, sample_time, code, carrier, power):
            seen.append((channel, sample_time // WINDOW_SAMPLES, sample_time % WINDOW_SAMPLES))
            return original(nav, channel, sample_time, code, carrier, power)

        nav_model.NavModel.post_measurement = recording
        return self

    def __exit__(self, *exc):
        nav_model.NavModel.post_measurement = self.original

    def of(self, channel, window):
        return [offset for ch, win, offset in self.seen if ch == channel and win == window]


def expect(condition, text):
    if not condition:
        raise RuntimeError(f"early_epoch: {text}")


def stream_updates(run, channels, satellites, rates, marks):
    """Channels from block 0; each update must be done within the bound after the block of its mark."""
    cases.configure_filter(run)
    for channel, satellite in zip(channels, satellites):
        run.setup_channel(channel, satellite, 0, rates=rates.get(channel))
    run.enable(sum(1 << channel for channel in channels))
    run.new_stream(satellites)
    run.capture(True, swap=True)
    for window, sample in enumerate(marks):
        run.mark(window, sample)
    run.stream_async(cases.block_end(marks[-1] // BLOCK_SAMPLES + 2))
    for window, sample in enumerate(marks):
        run.step(f"update {window}")
        run.wait_irq(cases.IRQ_TIMEOUT)
        run.latency(window, cases.OUTSIDE_BOUND)
        if window < len(marks) - 1:
            run.wait_sample(sample + 3 * BLOCK_SAMPLES // 2)
            run.write(bz.STATUS, bz.UPDATE_DONE)
    run.fe_wait()
    run.wait(cases.SETTLE_CYCLES)
    run.read(bz.STATUS, 1)
    run.read(bz.UPDATE_COUNT, 1)
    run.compare_all(channels)


def build_early_epoch():
    run = cases.Run("early_epoch", 113)
    run.watchdog(10)

    # Channel 0 ends an epoch at sample 0 of window 0 and, at the top code rate offset, another at
    # sample 16,367. The other lanes' channels complete the window at samples 5,167 to 11,567, so
    # update 0 must wait for channel 0's second epoch and take its measurement.
    run.step("an epoch in the first three samples, then another in the same window")
    run.chip_reset()
    run.read(bz.ID)
    run.write(bz.IRQ_EN, bz.UPDATE_DONE)
    satellites = [epoch_satellite(3, 0), cases.exact_satellite(9, 700), cases.exact_satellite(17, 500),
                  cases.exact_satellite(25, 300)]
    rates = {0: signal.rate_word(0, 32767, 0)}
    with Epochs() as epochs:
        stream_updates(run, LANE_CHANNELS, satellites, rates, [cases.update_sample(0), cases.update_sample(1)])
    expect(epochs.of(0, 0) == [0, 16367], f"channel 0 epochs in window 0 at {epochs.of(0, 0)}")
    for channel, offset in zip(LANE_CHANNELS[1:], (5167, 8367, 11567)):
        expect(epochs.of(channel, 0) == [offset], f"channel {channel} epochs in window 0 at {epochs.of(channel, 0)}")
    expect(run.chip.status & bz.SLOT_OVERRUN == 0, "the model shows a slot overrun")
    expect(run.chip.nav.update_count == 2, f"the model ran {run.chip.nav.update_count} updates")

    # Epochs at samples 3 to 6 complete windows 0 to 2 in their first block, so each update must
    # be done within the bound after that block, long before the lanes pass the window's end.
    run.step("epochs at samples 3 to 6 of every window")
    run.chip_reset()
    run.read(bz.ID)
    run.write(bz.IRQ_EN, bz.UPDATE_DONE)
    satellites = [epoch_satellite(prn, sample) for prn, sample in zip((5, 12, 21, 30), range(3, 7))]
    first_block = [BLOCK_SAMPLES * ((WINDOW_SAMPLES * window + 6) // BLOCK_SAMPLES + 1) - 1 for window in range(3)]
    with Epochs() as epochs:
        stream_updates(run, LANE_CHANNELS, satellites, {}, first_block)
    for channel, offset in zip(LANE_CHANNELS, range(3, 7)):
        for window in range(3):
            expect(epochs.of(channel, window) == [offset],
                   f"channel {channel} epochs in window {window} at {epochs.of(channel, window)}")
    expect(run.chip.nav.update_count == 3, f"the model ran {run.chip.nav.update_count} updates")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, required=True, help="output folder")
    args = parser.parse_args()
    cases.CASES = args.cases.resolve()
    cases.HEADER = "// generated by tests/early_epoch/gen.py from the Python model, do not edit"
    cases.CASES.mkdir(parents=True, exist_ok=True)
    run = build_early_epoch()
    words, samples = run.save()
    print(f"early_epoch: {words} script words, {samples} samples")


if __name__ == "__main__":
    main()
