"""Context words of channels at zero Doppler whose code epochs end at a chosen sample of every window."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

import numpy as np  # noqa: E402

from model.lane import run_block  # noqa: E402
from model.signal import context_words  # noqa: E402

WINDOW_SAMPLES = 16368
CHANNELS = 30


def channel_words(prn, sample, start_block):
    # at zero Doppler the code advances 1/16 chip per sample, so the chip that starts at
    # 1023 - (sample + 1) / 16 ends its epoch at that sample of every window
    words = context_words(prn, 1023.0 - (sample + 1) / 16.0, 0.0, start_block)

    # the first epoch, through the model's lane
    state = list(words)
    for block in range(start_block, start_block + 17):
        state[0:4], dumps = run_block(state, np.zeros(1024, dtype=np.int64), block)
        if dumps:
            if dumps[0]["time"] % WINDOW_SAMPLES != sample:
                sys.exit(f"epoch of PRN {prn} at sample {dumps[0]['time'] % WINDOW_SAMPLES}, expected {sample}")
            return words
    sys.exit(f"no epoch of PRN {prn} in 17 blocks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", required=True,
                        help="epoch sample in the window of channel 0, 1, ..., repeated for the rest")
    parser.add_argument("--start", default="", help="CHANNEL:BLOCK for a channel with a start block ahead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    phases = [int(value) for value in args.phases.split(",")]
    starts = {}
    if args.start:
        channel, block = args.start.split(":")
        starts[int(channel)] = int(block)
    with open(args.out, "w") as handle:
        for channel in range(CHANNELS):
            words = channel_words(channel % 32 + 1, phases[channel % len(phases)], starts.get(channel, 0))
            for word in words:
                handle.write(f"{word:016x}\n")


if __name__ == "__main__":
    main()
