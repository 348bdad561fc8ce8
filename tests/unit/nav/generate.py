"""Vectors for the filter testbench, with expected results from model/nav.py."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import nav_microcode as mc  # noqa: E402
from model.nav import LOS_BASE, MASK16, MASK24, MASK34, WINDOW_SAMPLES, NavModel, last_block  # noqa: E402

(OP_END, OP_HOSTW, OP_MEAS, OP_UPDATE, OP_HOSTR, OP_SWAP, OP_CHEN, OP_IDLE, OP_DROP, OP_GRANT_DELAY,
 OP_RESET) = range(11)

# measurement flags
EARLY = 2
TRIGGER = 4

# update flags
EXPECT = 1
BY_CHANNELS = 2
CHANNELS = 24


class Recorder:
    def __init__(self, rng, reject_rate):
        self.calls = []
        self.rng = rng
        self.reject_rate = reject_rate

    def check(self, channel, kind, innovation, recip):
        reject = self.rng.random() < self.reject_rate
        self.calls.append((channel, kind, innovation & 0xFFFFFF, recip & 0xFFFFFF, int(reject)))
        return reject


def record(op, a=0, b=0, c=0, d=0, e=0):
    return (op << 184) | (a << 168) | (b << 144) | (c << 96) | (d << 48) | e


def los_words(rng):
    terms = [rng.randint(-(1 << 22), (1 << 22) - 1) for _ in range(3)]
    doppler = rng.randint(-1300000, 1300000)
    return [((terms[0] & 0xFFFFFF) << 24) | (terms[1] & 0xFFFFFF),
            ((terms[2] & 0xFFFFFF) << 24) | (doppler & 0xFFFFFF)]


def generate(seed, windows, channels, clean=False):
    rng = random.Random(seed)
    model = NavModel(CHANNELS)
    monitor = Recorder(rng, 0.0 if clean else 0.04)
    commands = []
    ctx = []

    def host_write(word, value):
        accepted = model.host_write(word, value)
        commands.append(record(OP_HOSTW, word, 0 if accepted else 1, value))

    # parameters with transition and steering terms, refused writes
    host_write(mc.WORD_TRANSITION, (int(0.01 * (1 << 22)) << 24) | int(0.02 * (1 << 22)))
    host_write(mc.WORD_STEER, (26240 << 24) | int(0.9 * (1 << 22)))
    host_write(mc.WORD_R, (900 << 24) | 700)
    host_write(3, 12345)
    host_write(mc.WORD_X, 1)
    host_write(LOS_BASE[0], 7)

    # both line-of-sight banks: bank 1 now, then bank 0 after a swap in an empty window
    for channel in range(CHANNELS):
        for index, word in enumerate(los_words(rng)):
            host_write(LOS_BASE[1] + 2 * channel + index, word)
    model.los_swap_request()
    commands.append(record(OP_SWAP))
    block = last_block(model.first_sample)
    commands.append(record(OP_UPDATE, 0, block, 0, 0, block << 24))
    model.step_window(0)
    for channel in range(CHANNELS):
        for index, word in enumerate(los_words(rng)):
            host_write(LOS_BASE[0] + 2 * channel + index, word)

    enabled = (1 << channels) - 1
    commands.append(record(OP_CHEN, c=enabled))
    drop = 0

    def post(channel, window, code, carrier, power, early=False):
        # a sample time in the window, within its first three samples when early, modulo 2^34
        distance = (window - model.window + (1 << 15)) % (1 << 16) - (1 << 15)
        offset = rng.randint(0, 2) if early else rng.randint(3, WINDOW_SAMPLES - 1)
        sample = (model.first_sample + WINDOW_SAMPLES * distance + offset) & MASK34
        complete_before = model.window_complete(model.window, enabled)
        overrun = model.post_measurement(channel, sample, code, carrier, power)
        flags = int(overrun) | (EARLY if early else 0) | sample << 8
        if not complete_before and model.window_complete(model.window, enabled):
            flags |= TRIGGER
        commands.append(record(OP_MEAS, channel, window & MASK24, (code & 0xFFFF) << 16 | (carrier & 0xFFFF),
                               power, flags))

    def update(n, by_channels, after):
        block = last_block(model.first_sample)
        writes = model.run_update(n, enabled, drop, monitor)
        for channel, word, value in writes:
            ctx.append((8 * channel + word, value))
        flags = EXPECT | (BY_CHANNELS if by_channels else 0)
        commands.append(record(OP_UPDATE, 0, block, enabled, drop,
                               (after & MASK24) << 24 | (n & MASK16) << 8 | flags))

    # channels whose measurement of the next window came ahead, and is final
    ahead = set()
    for n in range(1, 1 + windows):
        # by channels or by the lanes passing, with a blocking channel that sends
        # nothing or only an early measurement; window 2 completes with the lanes still
        # short of block b(1) + 2 and starts its update at once
        lanes_short = not clean and n == 2
        by_channels = clean or lanes_short or rng.random() < 0.5
        waiting = [channel for channel in range(channels) if channel not in ahead]
        blocker = None if by_channels else rng.choice(waiting)
        blocker_early = rng.random() < 0.5
        disable_test = not clean and n == 3
        if disable_test:
            by_channels = False
            blocker = None
        # before window 2 the lanes stop at block b(1) + 1
        after = last_block(model.first_sample) + (1 if not clean and n == 1 else 2)
        if n == 3:
            drop = 1 << 2
        commands.append(record(OP_DROP, d=drop))
        if n == windows - 1:
            model.los_swap_request()
            commands.append(record(OP_SWAP))
        if n == 4 and not clean:
            # the next rate word waits past the latency range
            commands.append(record(OP_GRANT_DELAY, c=70000))

        order = waiting
        rng.shuffle(order)
        if disable_test:
            # a completed channel that is disabled and enabled again must complete anew
            channel = order.pop(0)
            post(channel, n, rng.randint(-4000, 4000), rng.randint(-4000, 4000), 99)
            model.disable(channel)
            commands.append(record(OP_CHEN, c=enabled & ~(1 << channel)))
            commands.append(record(OP_CHEN, c=enabled))
        for channel in order:
            if channel == blocker and not blocker_early:
                continue
            repeats = 2 if rng.random() < 0.1 else 1
            if channel == blocker:
                repeats = 1
            for index in range(repeats):
                code = rng.randint(-4000, 4000)
                carrier = rng.randint(-4000, 4000)
                power = rng.randint(0, (1 << 24) - 1)
                early = index < repeats - 1 or channel == blocker
                post(channel, n, code, carrier, power, early)
        if rng.random() < 0.5:
            channel = rng.randrange(channels)
            post(channel, n + 3, 5, 5, 5)
        ahead = set(rng.sample(range(channels), 3))
        for channel in sorted(ahead):
            post(channel, n + 1, rng.randint(-4000, 4000), rng.randint(-4000, 4000), 77)
        update(n, by_channels, after)

    if not clean:
        # reset with the lanes far ahead: the filter rejoins at the current window
        passed = 200000 + rng.randrange(20000)
        commands.append(record(OP_RESET, 0, passed))
        model.reset()
        n = model.rejoin(passed)
        drop = 0
        commands.append(record(OP_CHEN, c=enabled))
        for channel in range(channels):
            post(channel, n, rng.randint(-4000, 4000), rng.randint(-4000, 4000), 55)
        update(n, True, last_block(model.first_sample) + 2)

        # reset with the lanes just before the wrap of the block count, so the sample time
        # wraps in the fourth window, 16 samples after its start
        passed = (1 << 24) - 40
        commands.append(record(OP_RESET, 0, passed))
        model.reset()
        model.rejoin(passed)
        commands.append(record(OP_CHEN, c=enabled))
        for index in range(5):
            n = model.window
            early_channel = index % channels
            post(early_channel, n, rng.randint(-4000, 4000), rng.randint(-4000, 4000), 66, early=True)
            for channel in range(channels):
                post(channel, n, rng.randint(-4000, 4000), rng.randint(-4000, 4000), 55)
            update(n, True, last_block(model.first_sample) + 2)

    for word in list(range(0, 32)) + [64, 65, 127, 128, 129, 192, 193]:
        commands.append(record(OP_HOSTR, word, 0, model.host_read(word)))
    commands.append(record(OP_END, c=len(monitor.calls), d=len(ctx)))
    return commands, monitor.calls, ctx, model


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=4)
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--clean", action="store_true", help="every measurement, no rejects")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    commands, calls, ctx, model = generate(args.seed, args.windows, args.channels, args.clean)
    write_hex(args.out + "_commands.hex", commands, 48)
    write_hex(args.out + "_monitor.hex",
              [(c << 88) | (k << 80) | (y << 56) | (r << 32) | j for c, k, y, r, j in calls], 24)
    write_hex(args.out + "_context.hex", [(a << 64) | v for a, v in ctx], 18)
    print(f"{len(commands)} commands, {len(calls)} monitor calls, {len(ctx)} context writes, "
          f"last update {model.last_cycles} cycles without waits")


if __name__ == "__main__":
    main()
