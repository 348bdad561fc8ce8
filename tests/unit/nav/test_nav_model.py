"""Filter model against a floating-point Kalman filter with the same equations."""

import random
import sys

import numpy as np

from model import nav_microcode as mc
from model.nav import LOS_BASE, NavModel, signed

Q16 = 1 << 16
Q22 = 1 << 22
P_STATE = mc.P_STATE
V_STATE = mc.V_STATE


class Monitor:
    def __init__(self, reject=()):
        self.calls = []
        self.reject = set(reject)

    def check(self, channel, kind, innovation, recip):
        self.calls.append((channel, kind, innovation, recip))
        return (len(self.calls) - 1) in self.reject


def parameter(model, word):
    value = model.sram[word]
    return signed(value >> 24, 24), signed(value, 24)


class FloatFilter:
    def __init__(self, model):
        self.x = np.array([signed(v, 24) / Q16 for v in model.state()], dtype=float)
        self.P = np.array(model.covariance(), dtype=float) / Q16

    def predict(self, model):
        f_pos, f_clock = (v / Q22 for v in parameter(model, mc.WORD_TRANSITION))
        F = np.eye(8)
        for k in range(4):
            F[P_STATE[k], V_STATE[k]] = f_clock if k == 3 else f_pos
        Q = np.zeros(8)
        for k in range(4):
            q_p, q_v = parameter(model, mc.WORD_Q + k)
            Q[P_STATE[k]] = q_p / Q16
            Q[V_STATE[k]] = q_v / Q16
        self.x = F @ self.x
        self.P = F @ self.P @ F.T + np.diag(Q)

    def scalar(self, model, los, measurement, kind):
        e = list(los[:3]) + [1.0]
        h = np.zeros(8)
        states = P_STATE if kind == 0 else V_STATE
        for k in range(4):
            h[states[k]] = e[k]
        r = parameter(model, mc.WORD_R)[kind] / Q16
        scale = parameter(model, mc.WORD_SCALE)[kind] / Q22
        y = measurement * 2 / Q16 * scale - h @ self.x
        ph = self.P @ h
        s = h @ ph + r
        gain = ph / s
        self.x = self.x + gain * y
        self.P = self.P - np.outer(gain, ph)
        return y, s


def setup(model, channels, seed, transition=(0, 0)):
    rng = random.Random(seed)
    los = {}
    for channel in range(channels):
        vector = np.array([rng.uniform(-1, 1) for _ in range(3)])
        vector /= np.linalg.norm(vector)
        terms = [int(round(v * Q22)) for v in vector]
        doppler = rng.randint(-1300000, 1300000)
        for bank in (0, 1):
            base = LOS_BASE[bank]
            model.sram[base + 2 * channel] = (terms[0] & 0xFFFFFF) << 24 | (terms[1] & 0xFFFFFF)
            model.sram[base + 2 * channel + 1] = (terms[2] & 0xFFFFFF) << 24 | (doppler & 0xFFFFFF)
        los[channel] = (vector, terms, doppler)
    if transition != (0, 0):
        assert model.host_write(mc.WORD_TRANSITION,
                                (transition[0] & 0xFFFFFF) << 24 | (transition[1] & 0xFFFFFF))
    return los


def run_case(channels, updates, seed, transition=(0, 0), reject=(), tolerance=2e-3):
    model = NavModel(channels)
    los = setup(model, channels, seed, transition)
    rng = random.Random(seed + 1)
    reference = FloatFilter(model)
    monitor = Monitor(reject)
    worst = 0.0
    for n in range(updates):
        measurements = {}
        for channel in range(channels):
            code = rng.randint(-3000, 3000)
            carrier = rng.randint(-3000, 3000)
            assert not model.post_measurement(channel, 16368 * n + 100 + channel, code, carrier, 1 << 20)
            measurements[channel] = (code, carrier)
        first_call = len(monitor.calls)
        writes = model.run_update(n, (1 << channels) - 1, 0, monitor)

        reference.predict(model)
        calls = monitor.calls[first_call:]
        position = 0
        for channel in range(channels):
            vector = los[channel][1]
            terms = [t / Q22 for t in vector]
            for kind in (0, 1):
                y_model = signed(calls[position][2], 24) / Q16
                rejected = (first_call + position) in monitor.reject
                position += 1
                # the rejected update and the rest of the channel are not applied
                if rejected:
                    break
                y, s = reference.scalar(model, terms, measurements[channel][kind], kind)
                assert abs(y - y_model) < tolerance * max(1.0, abs(y)), (n, channel, kind, y, y_model)
        assert position == len(calls), (position, len(calls))

        x_model = np.array([signed(v, 24) / Q16 for v in model.state()])
        p_model = np.array(model.covariance(), dtype=float) / Q16
        error = max(np.max(np.abs(x_model - reference.x)), np.max(np.abs(p_model - reference.P)))
        worst = max(worst, error)
        assert error < tolerance, (n, error, x_model, reference.x)

        # keep is 1.0 by default, so the reference carries on from the model's own state
        reference.x = x_model
        reference.P = p_model

        assert len(writes) == channels
        for channel, word, value in writes:
            assert word == 4 + (n & 1)
            carrier = signed(value, 24)
            vector, terms, doppler = los[channel]
            velocity = x_model[[3, 4, 5]] * Q16 * 268435 / Q22
            drift = x_model[7] * Q16 * 268435 / Q22
            expected = doppler + np.dot(np.array(terms) / Q22, velocity) + drift
            assert abs(carrier - expected) <= 3, (channel, carrier, expected)
            code = signed(value >> 24, 16)
            assert abs(code - carrier * 681 / 2 ** 20) <= 3, (channel, code, carrier)
            assert value >> 40 == ((16368 * (n + 1) - 1) >> 10) + 3
    return model, worst


def test_init_defaults():
    model = NavModel(24)
    assert model.sram[0] == 16384 << 24 | 4096
    assert model.sram[26] == 655 << 24 | 655
    assert all(word is not None for word in model.sram)
    assert model.host_write(26, 1) and not model.host_write(0, 1) and not model.host_write(200, 1)
    assert model.host_write(128, 5) and not model.host_write(64, 5)


def test_updates_default():
    model, worst = run_case(6, 4, seed=3)
    print(f"default parameters: worst error {worst:.2e}")


def test_updates_transition():
    model, worst = run_case(4, 3, seed=5, transition=(int(0.01 * Q22), int(0.02 * Q22)))
    print(f"with transition terms: worst error {worst:.2e}")


def test_rejects():
    run_case(5, 2, seed=7, reject=(2, 5, 9))


def test_cycle_count():
    model = NavModel(24)
    setup(model, 24, seed=11)
    for channel in range(24):
        model.post_measurement(channel, 100, 100, -100, 1 << 20)
    model.run_update(0, (1 << 24) - 1, 0, Monitor())
    print(f"FIGURE nav_update_cycles_24 {model.last_cycles}")
    assert model.last_cycles < 8000


def main():
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
