#!/usr/bin/env python3
"""Write dump vectors and expected results for the discriminator unit test."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import reference  # noqa: E402

SUM_LIMIT = 1 << 19

# field layout of one vector line, low bit first
FIELDS = (
    ("sums", 120),
    ("time", 34),
    ("epoch", 16),
    ("channel", 5),
    ("lane", 3),
    ("enabled", 1),
    ("phase", 1),
    ("code", 16),
    ("carrier", 16),
    ("power", 24),
)


def pack(values):
    word = 0
    offset = 0
    for name, width in FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << offset
        offset += width
    return word


def random_sum(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0
    if choice < 0.10:
        return rng.choice((-SUM_LIMIT, SUM_LIMIT - 1, -1, 1))
    if choice < 0.5:
        return rng.randint(-2000, 2000)
    return rng.randint(-SUM_LIMIT, SUM_LIMIT - 1)


def corner_sums(rng):
    """Sums in the order EI, EQ, PI, PQ, LI, LQ that hit saturation, zero and sign edges."""
    cases = [
        (0, 0, 0, 0, 0, 0),
        (5, 0, 0, 7, 0, 0),
        (0, 0, 0, -7, 3, 0),
        (-SUM_LIMIT, -SUM_LIMIT, -SUM_LIMIT, -SUM_LIMIT, -SUM_LIMIT, -SUM_LIMIT),
        (SUM_LIMIT - 1, -SUM_LIMIT, 0, -SUM_LIMIT, 0, 0),
        (0, 0, -SUM_LIMIT, 0, -SUM_LIMIT, SUM_LIMIT - 1),
        (100, 0, -3, 5, 0, 100),
        (1, 1, -1, -1, 1, 1),
        (SUM_LIMIT - 1, SUM_LIMIT - 1, SUM_LIMIT - 1, SUM_LIMIT - 1, SUM_LIMIT - 2, SUM_LIMIT - 1),
        (0, 0, -5, 0, 0, 0),
    ]
    for case in cases:
        yield case
    for _ in range(10):
        base = rng.randint(-SUM_LIMIT, SUM_LIMIT - 1)
        yield (base, rng.randint(-3, 3), rng.randint(-SUM_LIMIT, SUM_LIMIT - 1), 1, -base, rng.randint(-3, 3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--dumps", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    channels = 6 * arguments.lanes
    disabled = {rng.randrange(channels) for _ in range(2)}
    reenabled = sorted({rng.randrange(channels) for _ in range(3)} - disabled)
    epoch = [rng.randrange(1 << 16) for _ in range(channels)]
    lane_time = [rng.randrange(1 << 30) for _ in range(arguments.lanes)]
    lane_time[0] = (1 << 34) - 40000
    corners = list(corner_sums(rng))

    lines = []
    counts = [0] * channels
    for index in range(arguments.dumps):
        phase = 0 if index < arguments.dumps // 2 else 1
        if index == arguments.dumps // 2:
            for channel in reenabled:
                counts[channel] = 0
        lane = rng.randrange(arguments.lanes)
        channel = 6 * lane + rng.randrange(6)
        if index < len(corners):
            sums = corners[index]
        else:
            sums = tuple(random_sum(rng) for _ in range(6))
        lane_time[lane] = (lane_time[lane] + rng.choice((1, 17, 1023, 16368, 20000))) % (1 << 34)
        epoch[channel] = (epoch[channel] + 1) % (1 << 16)
        early_i, early_q, prompt_i, prompt_q, late_i, late_q = sums
        values = {
            "sums": sum((value & 0xFFFFF) << (20 * position) for position, value in enumerate(sums)),
            "time": lane_time[lane],
            "epoch": epoch[channel],
            "channel": channel,
            "lane": lane,
            "enabled": 0 if channel in disabled else 1,
            "phase": phase,
            "code": reference.code(early_i, early_q, late_i, late_q),
            "carrier": reference.carrier(prompt_i, prompt_q),
            "power": reference.power(prompt_i, prompt_q),
        }
        if channel not in disabled:
            counts[channel] = min(counts[channel] + 1, 32)
        try:
            from model import disc as chip_disc
            assert chip_disc.measure(sums) == (values["code"], values["carrier"], values["power"]), sums
        except ImportError:
            pass
        lines.append(pack(values))

    width = sum(width for _, width in FIELDS)
    digits = (width + 3) // 4
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{line:0{digits}x}\n" for line in lines))
    reenable_mask = sum(1 << channel for channel in reenabled)
    (out.parent / (out.stem + "_counts.hex")).write_text("".join(f"{count:02x}\n" for count in counts))
    (out.parent / (out.stem + "_setup.hex")).write_text(f"{len(lines):08x}\n{reenable_mask:08x}\n"
                                                        f"{sum(1 << c for c in disabled):08x}\n")


if __name__ == "__main__":
    main()
