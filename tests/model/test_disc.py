from model.disc import (Discriminator, carrier_discriminator, code_discriminator, history_location,
                        history_word, measure, power_measure)

MAX20 = (1 << 19) - 1
MIN20 = -(1 << 19)


def test_code_hand_cases():
    # E = 25, L = 9: 32768 * 16 / 34 = 15420.2
    assert code_discriminator(3, 4, 3, 0) == 15420
    # E = 9, L = 25 rounds toward zero as well
    assert code_discriminator(3, 0, 0, 5) == -15420
    assert code_discriminator(0, 0, 0, 0) == 0
    assert code_discriminator(5, 5, 5, -5) == 0
    # E only saturates at +32767, L only reaches -32768 exactly
    assert code_discriminator(7, 0, 0, 0) == 32767
    assert code_discriminator(0, 0, 0, -7) == -32768
    # E = 2, L = 1: 32768 / 3 = 10922.67
    assert code_discriminator(1, 1, 1, 0) == 10922
    assert code_discriminator(1, 0, 1, 1) == -10922


def test_carrier_hand_cases():
    # 32768 * 1 / 4 = 8192, sign of PI flips it
    assert carrier_discriminator(3, 1) == 8192
    assert carrier_discriminator(-3, 1) == -8192
    assert carrier_discriminator(-3, -1) == 8192
    # 32768 * 2 / 3 = 21845.33 and -21845.33
    assert carrier_discriminator(1, 2) == 21845
    assert carrier_discriminator(1, -2) == -21845
    # sign(0) = +1 and saturation at both ends
    assert carrier_discriminator(0, 5) == 32767
    assert carrier_discriminator(0, -5) == -32768
    assert carrier_discriminator(0, 0) == 0
    assert carrier_discriminator(7, 0) == 0


def test_power_hand_cases():
    assert power_measure(16, 0) == 1
    assert power_measure(15, 5) == 0
    assert power_measure(-1000, 3000) == (1000 ** 2 + 3000 ** 2) // 256
    assert power_measure(MIN20, MIN20) == (1 << 24) - 1
    assert power_measure(MAX20, 0) == (1 << 24) - 1
    assert power_measure(65535, 0) == (65535 ** 2) >> 8


def test_extremes_stay_in_range():
    for sums in ([MIN20, MIN20, MIN20, MIN20, 0, 0], [0, 0, MAX20, MIN20, MIN20, MAX20],
                 [MAX20, 1, 1, MAX20, MAX20, MAX20]):
        code, carrier, power = measure(sums)
        assert -32768 <= code <= 32767
        assert -32768 <= carrier <= 32767
        assert 0 <= power < 1 << 24
    assert measure([0, 0, MIN20, 0, 0, 0])[1] == 0
    assert measure([0, 0, MAX20, MIN20, 0, 0])[1] == -16384


def test_history_word_and_address():
    assert history_word(-1, 0x1234, 0xABCDEF, 0x1FF) == 0xFFFF_1234_ABCDEF_FF
    assert history_word(-32768, -2, 1, 0) == 0x8000_FFFE_000001_00
    assert history_location(0, 0) == (0, 0)
    assert history_location(9, 33) == (1, 32 + 1)
    assert history_location(23, 31) == (2, 7 * 32 + 31)
    assert history_location(29, 64) == (3, 5 * 32)


def test_count_and_time():
    disc = Discriminator(24)
    for epoch in range(40):
        measurement = disc.take({"channel": 10, "sums": [4, 0, 16, 0, 0, 4], "epoch": epoch,
                                 "time": 16368 * 3 + epoch})
    assert disc.count[10] == 32
    assert measurement["time"] == 16368 * 3 + 39
    assert disc.history[1][64 + 39 % 32] & 0xFF == 39
    assert measurement == {"channel": 10, "time": 16368 * 3 + 39, "code": 0, "carrier": 0, "power": 1}
    disc.enable(10)
    assert disc.count[10] == 0
    measurement = disc.take({"channel": 10, "sums": [0] * 6, "epoch": 0, "time": (1 << 34) - 1})
    assert measurement["time"] == (1 << 34) - 1
    assert disc.count[10] == 1
