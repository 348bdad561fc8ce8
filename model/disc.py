HISTORY_DEPTH = 32


def divide_truncated(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def code_discriminator(early_i, early_q, late_i, late_q):
    early = early_i * early_i + early_q * early_q
    late = late_i * late_i + late_q * late_q
    if early + late == 0:
        return 0
    return saturate(divide_truncated((early - late) << 15, early + late), 16)


def carrier_discriminator(prompt_i, prompt_q):
    denominator = abs(prompt_i) + abs(prompt_q)
    if denominator == 0:
        return 0
    sign = -1 if prompt_i < 0 else 1
    return saturate(divide_truncated((prompt_q * sign) << 15, denominator), 16)


def power_measure(prompt_i, prompt_q):
    return min((prompt_i * prompt_i + prompt_q * prompt_q) >> 8, (1 << 24) - 1)


def measure(sums):
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = sums
    return (code_discriminator(early_i, early_q, late_i, late_q),
            carrier_discriminator(prompt_i, prompt_q),
            power_measure(prompt_i, prompt_q))


def history_word(code, carrier, power, epoch):
    return ((code & 0xFFFF) << 48) | ((carrier & 0xFFFF) << 32) | ((power & 0xFFFFFF) << 8) | (epoch & 0xFF)


def history_location(channel, epoch):
    return channel // 8, 32 * (channel % 8) + (epoch % HISTORY_DEPTH)


class Discriminator:
    def __init__(self, channels):
        self.channels = channels
        self.memories = (channels + 7) // 8
        self.history = [[0] * 256 for _ in range(self.memories)]
        self.written = [[False] * 256 for _ in range(self.memories)]
        self.reset()

    def reset(self):
        self.count = [0] * self.channels

    def enable(self, channel):
        self.count[channel] = 0

    def take(self, dump):
        channel = dump["channel"]
        code, carrier, power = measure(dump["sums"])
        memory, word = history_location(channel, dump["epoch"])
        self.history[memory][word] = history_word(code, carrier, power, dump["epoch"])
        self.written[memory][word] = True
        self.count[channel] = min(self.count[channel] + 1, HISTORY_DEPTH)
        return {"channel": channel, "time": dump["time"], "code": code, "carrier": carrier, "power": power}
