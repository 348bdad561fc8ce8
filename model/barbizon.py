import numpy as np

from model.disc import Discriminator
from model.lane import BLOCK_SAMPLES, CHANNELS_PER_LANE, Lane
from model.spoof import SpoofMonitor

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_EN = 0x03
CH_EN = 0x04
CH_BUSY = 0x05
DROP = 0x06
LATE = 0x07
BLOCK_COUNT = 0x08
UPDATE_COUNT = 0x09
RATE_LATENCY = 0x0A
SPOOF_K = 0x0B
SPOOF_H = 0x0C
LOS_BANK = 0x0D
TIME_COUNT = 0x10
TIME_SECONDS = 0x11
TIME_PERIOD = 0x12
TIME_STEP = 0x13
TIME_RATE = 0x14
PPS_WIDTH = 0x15
TIME_LATCH = 0x16
TIME_LATCH_BLOCK = 0x17

# window bases
CONTEXT_BASE = 0x1000
HISTORY_BASE = 0x2000
FILTER_BASE = 0x3000
MONITOR_BASE = 0x4000

# status bits
OVERRUN = 1 << 0
SAMPLE_BREAK = 1 << 1
SPOOF = 1 << 2
LATE_START = 1 << 3
UPDATE_DONE = 1 << 4
HOST_ERR = 1 << 5
PPS = 1 << 6
SLOT_OVERRUN = 1 << 7
RATE_LATE = 1 << 8
STATUS_MASK = 0x1FF

# registers and bits the model cannot predict because they depend on core-clock timing
UNTIMED_BITS = {
    STATUS: PPS,
    RATE_LATENCY: 0xFFFFFFFF,
    TIME_COUNT: 0xFFFFFFFF,
    TIME_SECONDS: 0xFFFFFFFF,
    TIME_LATCH: 0xFFFFFFFF,
}

MASK32 = 0xFFFFFFFF
MASK34 = (1 << 34) - 1
WINDOW_SAMPLES = 16368


def update_block(window):
    # window n counted from sample 0 without a wrap
    return ((WINDOW_SAMPLES * (window + 1) - 1) >> 10) & 0xFFFFFF


def last_block(first_sample):
    return ((first_sample + WINDOW_SAMPLES - 1) & MASK34) >> 10


def block_reached(passed, target):
    return (passed - target) & 0xFFFFFF < 1 << 23


class Chip:
    def __init__(self, lanes=4, nav=None):
        self.lanes_count = lanes
        self.channels = CHANNELS_PER_LANE * lanes
        self.channel_mask = (1 << self.channels) - 1
        self.lanes = [Lane(index) for index in range(lanes)]
        self.context = [0] * 256
        self.context_written = [False] * 256
        self.disc = Discriminator(self.channels)
        self.monitor = SpoofMonitor(self.channels)
        if nav is None:
            from model.nav import NavModel
            nav = NavModel(self.channels)
        self.nav = nav
        self.reset()

    # resets

    def reset(self):
        self.ctrl_capture_en = 0
        self.status = 0
        self.irq_en = 0
        self.ch_en = 0
        self.late = 0
        self.time_period = 135999999
        self.time_rate = 0
        self.pps_width = 13600000
        self.time_latch_block = 0
        self.monitor.spoof_k = 0
        self.monitor.spoof_h = 0xFFFF
        self.read_hold = None
        self.write_hold = 0
        self._restart_capture()
        self._track_reset()

    def _restart_capture(self):
        self.blocks_done = 0
        self.pending = np.zeros(0, dtype=np.int64)

    def _track_reset(self):
        self.ch_en = 0
        self.late = 0
        for lane in self.lanes:
            lane.reset()
        self.disc.reset()
        self.monitor.reset()
        self.nav.reset()

        # lanes without channels pass every complete block at once; the filter
        # rejoins at the window that holds the next block's first sample, and a
        # filter without a rejoin steps through every window already passed
        self.next_window = 0
        self.next_first = 0
        passed = (self.blocks_done - 1) & 0xFFFFFF if self.blocks_done else None
        rejoin = getattr(self.nav, "rejoin", None)
        if rejoin is not None:
            self.next_window = rejoin(passed)
            self.next_first = self.nav.first_sample
        elif passed is not None:
            self._windows_due(passed)

    # registers

    @property
    def drop(self):
        return self.monitor.drop

    @property
    def ch_busy(self):
        # disabled channels are released at once, as at quiescence
        return self.ch_en

    @property
    def block_count(self):
        return self.blocks_done & 0xFFFFFF

    @property
    def irq_n(self):
        return 0 if self.status & self.irq_en else 1

    @property
    def ctrl(self):
        swap_pending = 1 if getattr(self.nav, "los_swap_pending", False) else 0
        return self.ctrl_capture_en | (swap_pending << 3)

    def _read_register(self, address):
        if address == ID:
            return 0xB1200000 + self.lanes_count
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.status
        if address == IRQ_EN:
            return self.irq_en
        if address == CH_EN:
            return self.ch_en
        if address == CH_BUSY:
            return self.ch_busy
        if address == DROP:
            return self.drop
        if address == LATE:
            return self.late
        if address == BLOCK_COUNT:
            return self.block_count
        if address == UPDATE_COUNT:
            return (self.nav.update_count & 0xFFFF) | ((self.nav.last_window & 0xFFFF) << 16)
        if address == SPOOF_K:
            return self.monitor.spoof_k
        if address == SPOOF_H:
            return self.monitor.spoof_h
        if address == LOS_BANK:
            return self.nav.los_bank & 1
        if address == TIME_PERIOD:
            return self.time_period
        if address == TIME_RATE:
            return self.time_rate
        if address == PPS_WIDTH:
            return self.pps_width
        if address == TIME_LATCH_BLOCK:
            return self.time_latch_block
        return 0

    def _write_register(self, address, data):
        if address == CTRL:
            self.ctrl_capture_en = data & 1
            if data & 2:
                self.capture_restart()
            elif data & 4:
                self.track_reset()
            if data & 8:
                self.nav.los_swap_request()
        elif address == STATUS:
            self.status &= ~data & STATUS_MASK
        elif address == IRQ_EN:
            self.irq_en = data & STATUS_MASK
        elif address == CH_EN:
            self._write_enable(data & self.channel_mask)
        elif address == SPOOF_K:
            self.monitor.spoof_k = data & 0xFFFF
        elif address == SPOOF_H:
            self.monitor.spoof_h = data & 0xFFFF
        elif address == TIME_PERIOD:
            self.time_period = data
        elif address == TIME_RATE:
            self.time_rate = data
        elif address == PPS_WIDTH:
            self.pps_width = data

    def _write_enable(self, data):
        refused = data & ~self.ch_en & self.ch_busy
        if refused:
            self.status |= HOST_ERR
        data &= ~refused
        rising = data & ~self.ch_en
        falling = self.ch_en & ~data
        for channel in range(self.channels):
            bit = 1 << channel
            lane = self.lanes[channel // CHANNELS_PER_LANE]
            if falling & bit:
                lane.release(channel % CHANNELS_PER_LANE)
                self.nav.disable(channel)
            if rising & bit:
                lane.release(channel % CHANNELS_PER_LANE)
                self.disc.enable(channel)
                self.monitor.enable(channel)
                self.late &= ~bit
        self.ch_en = data
        if falling:
            self._windows_complete()

    def capture_restart(self):
        self._restart_capture()
        self._track_reset()
        self.status |= SAMPLE_BREAK

    def track_reset(self):
        self._track_reset()

    # host access

    def write(self, address, data):
        data &= MASK32
        self.read_hold = None
        if address < 0x40:
            self._write_register(address, data)
            return
        window = self._window(address)
        if window is None or window[0] in ("history", "monitor"):
            return
        kind, word, high = window
        if not high:
            self.write_hold = data
            return
        if kind == "context":
            channel = word // 8
            if channel < self.channels and self.ch_busy >> channel & 1:
                self.status |= HOST_ERR
                return
            self.context[word] = (data << 32) | self.write_hold
            self.context_written[word] = True
        else:
            if not self.nav.host_write(word, ((data & 0xFFFF) << 32) | self.write_hold):
                self.status |= HOST_ERR

    def read(self, address):
        hold = self.read_hold
        self.read_hold = None
        if address < 0x40:
            return self._read_register(address)
        window = self._window(address)
        if window is None:
            return 0
        kind, word, high = window
        if high and hold is not None and hold[0] == (kind, word):
            return hold[1]
        value = self._sram_value(kind, word)
        if kind == "monitor":
            return value
        if not high:
            self.read_hold = ((kind, word), (value >> 32) & MASK32)
        return (value >> 32) & MASK32 if high else value & MASK32

    def _window(self, address):
        if CONTEXT_BASE <= address < CONTEXT_BASE + 0x200:
            offset = address - CONTEXT_BASE
            return "context", offset >> 1, offset & 1
        if HISTORY_BASE <= address < HISTORY_BASE + 0x800:
            offset = address - HISTORY_BASE
            if offset >> 9 >= self.disc.memories:
                return None
            return "history", offset >> 1, offset & 1
        if FILTER_BASE <= address < FILTER_BASE + 0x200:
            offset = address - FILTER_BASE
            return "filter", offset >> 1, offset & 1
        if MONITOR_BASE <= address < MONITOR_BASE + 0x100:
            return "monitor", address - MONITOR_BASE, 0
        return None

    def _sram_value(self, kind, word):
        if kind == "context":
            return self.context[word]
        if kind == "history":
            return self.disc.history[word >> 8][word & 0xFF]
        if kind == "filter":
            return self.nav.host_read(word) & ((1 << 48) - 1)
        return self.monitor.sram[word]

    def known(self, address):
        # false where a read returns SRAM contents that nothing has written
        window = self._window(address) if address >= 0x40 else None
        if window is None:
            return True
        kind, word, _ = window
        if kind == "context":
            return self.context_written[word]
        if kind == "history":
            return self.disc.written[word >> 8][word & 0xFF]
        if kind == "monitor":
            return self.monitor.written[word]
        return True

    @staticmethod
    def compare_mask(address):
        # bits of a read that the testbench can compare
        return MASK32 & ~UNTIMED_BITS.get(address, 0)

    # sample processing

    def samples(self, codes):
        if len(codes) == 0:
            return
        if not self.ctrl_capture_en:
            raise RuntimeError("ring samples arrive only while CTRL.capture_en is set")
        codes = np.asarray(codes, dtype=np.int64) & 0xF
        self.pending = np.concatenate([self.pending, codes])
        while len(self.pending) >= BLOCK_SAMPLES:
            block_codes = self.pending[:BLOCK_SAMPLES]
            self.pending = self.pending[BLOCK_SAMPLES:]
            self._process_block(block_codes)

    def _process_block(self, codes):
        block = self.blocks_done
        self.blocks_done += 1

        # the latch names the block that starts at the boundary, which is the new count
        self.time_latch_block = self.blocks_done & 0xFFFFFF

        for lane in self.lanes:
            enabled = [bool(self.ch_en >> (CHANNELS_PER_LANE * lane.index + slot) & 1)
                       for slot in range(CHANNELS_PER_LANE)]
            dumps, late_channels, saved_channels = lane.process_block(block & 0xFFFFFF, codes, self.context, enabled)
            for channel in saved_channels:
                for word in range(8 * channel, 8 * channel + 4):
                    self.context_written[word] = True
            for channel in late_channels:
                self.late |= 1 << channel
                self.status |= LATE_START
            for dump in dumps:
                measurement = self.disc.take(dump)
                if self.nav.post_measurement(measurement["channel"], measurement["time"],
                                             measurement["code"], measurement["carrier"],
                                             measurement["power"]):
                    self.status |= SLOT_OVERRUN

        self._windows_complete()
        self._windows_due(block & 0xFFFFFF)

    def _windows_complete(self):
        # update n runs once every enabled channel has completed window n
        complete = getattr(self.nav, "window_complete", None)
        if complete is None:
            return
        while self.ch_en and complete(self.next_window, self.ch_en):
            self._run_update(self.next_window)
            self._advance_window()

    def _windows_due(self, passed):
        while block_reached(passed, last_block(self.next_first)):
            if self.ch_en:
                self._run_update(self.next_window)
            else:
                self._step_window(self.next_window)
            self._advance_window()

    def _advance_window(self):
        # the number wraps at 2^16 and the first sample at 2^34, each on its own
        self.next_window = (self.next_window + 1) & 0xFFFF
        self.next_first = (self.next_first + WINDOW_SAMPLES) & MASK34

    def _step_window(self, window):
        step = getattr(self.nav, "step_window", None)
        if step is not None:
            step(window)

    def _run_update(self, window):
        dropped_before = self.monitor.drop & self.ch_en
        self.monitor.spoof_event = False
        writes = self.nav.run_update(window, self.ch_en, self.monitor.drop, self.monitor)
        for channel, word_index, value in writes:
            word = 8 * channel + word_index
            self.context[word] = value & ((1 << 64) - 1)
            self.context_written[word] = True
            self.lanes[channel // CHANNELS_PER_LANE].filter_write(channel % CHANNELS_PER_LANE, word_index - 4)
        self.monitor.update_end(dropped_before)
        if self.monitor.spoof_event:
            self.status |= SPOOF
        self.status |= UPDATE_DONE
