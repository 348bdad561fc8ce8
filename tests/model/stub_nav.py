from model.signal import rate_word

FILTER_WORDS = 256


class StubNav:
    """Filter stand-in with the filter model's interface and simple rules.

    Parameters are words 0 to 63 (writable); every other word is refused.
    Each update checks every eligible channel with the code and carrier
    measurements as innovations and writes a rate word that records n.
    """

    def __init__(self, nch, write_rates=True):
        self.nch = nch
        self.write_rates = write_rates
        self.sram = [0] * FILTER_WORDS
        self.calls = []
        self.steps = []
        self.reset()

    def reset(self):
        self.sram = [0] * FILTER_WORDS
        self.slots = [[None, None] for _ in range(self.nch)]
        self.update_count = 0
        self.last_window = 0
        self.los_bank = 0
        self.los_swap_pending = False

    def host_write(self, word, value):
        if word >= 64:
            return False
        self.sram[word] = value
        return True

    def host_read(self, word):
        return self.sram[word]

    def los_swap_request(self):
        self.los_bank ^= 1

    def post_measurement(self, channel, sample_time, code, carrier, power):
        window = sample_time // 16368
        slot = self.slots[channel]
        old = slot[window % 2]
        slot[window % 2] = (window, code, carrier, power)
        return old is not None and old[0] != window

    def step_window(self, window):
        self.steps.append(window)

    def disable(self, channel):
        self.slots[channel] = [None, None]

    def run_update(self, n, enabled_mask, drop_mask, monitor):
        self.calls.append((n, enabled_mask, drop_mask))
        writes = []
        for channel in range(self.nch):
            if not enabled_mask >> channel & 1:
                continue
            measurement = self.slots[channel][n % 2]
            if measurement is not None and measurement[0] == n and not drop_mask >> channel & 1:
                self.slots[channel][n % 2] = None
                if not monitor.check(channel, 0, measurement[1] << 8, 1 << 16):
                    monitor.check(channel, 1, measurement[2] << 8, 1 << 16)
            if self.write_rates:
                writes.append((channel, 4 + n % 2, rate_word(n, channel, ((16368 * (n + 1) - 1) >> 10) + 3)))
        self.update_count += 1
        self.last_window = n
        return writes
