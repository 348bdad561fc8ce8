"""Discriminator arithmetic as the specification states it, written apart from the chip model."""

def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def saturate16(value):
    return max(-32768, min(32767, value))


def code(early_i, early_q, late_i, late_q):
    early = early_i ** 2 + early_q ** 2
    late = late_i ** 2 + late_q ** 2
    if early + late == 0:
        return 0
    return saturate16(truncate_divide(2 ** 15 * (early - late), early + late))


def carrier(prompt_i, prompt_q):
    denominator = abs(prompt_i) + abs(prompt_q)
    if denominator == 0:
        return 0
    sign = -1 if prompt_i < 0 else 1
    return saturate16(truncate_divide(2 ** 15 * prompt_q * sign, denominator))


def power(prompt_i, prompt_q):
    return min((prompt_i ** 2 + prompt_q ** 2) // 256, 2 ** 24 - 1)


def history_word(code_value, carrier_value, power_value, epoch):
    return ((code_value & 0xFFFF) << 48) | ((carrier_value & 0xFFFF) << 32) | (power_value << 8) | (epoch & 0xFF)


def history_place(channel, epoch):
    return channel // 8, 32 * (channel % 8) + epoch % 32
