"""Navigation filter model: runs the microprogram of model/nav_microcode.py cycle by cycle."""

from model import nav_microcode as mc

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK34 = (1 << 34) - 1
MASK48 = (1 << 48) - 1
MASK56 = (1 << 56) - 1
WINDOW_SAMPLES = 16368
MAX_CHANNELS = 30

LOS_BASE = (64, 128)
SLOT_BASE = 192
PARAMETER_WORDS = range(22, 32)

RD_HALF = {1: (0, "h"), 2: (0, "l"), 3: (1, "h"), 4: (1, "l"), 5: (2, "h"), 6: (2, "l")}
B_RD_HALF = {3: (0, "h"), 4: (0, "l"), 5: (1, "h"), 6: (1, "l"), 7: (2, "h"), 8: (2, "l")}
C_RD_HALF = B_RD_HALF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def reciprocal(variance):
    variance = signed(variance, 24)
    if variance <= 0:
        return 0
    if variance <= 512:
        return (1 << 23) - 1
    return (1 << 32) // variance


def update_block(window):
    """Block of the last sample of window n, counted from sample 0 without a wrap."""
    return ((WINDOW_SAMPLES * (window + 1) - 1) >> 10) & MASK24


def last_block(first_sample):
    return ((first_sample + WINDOW_SAMPLES - 1) & MASK34) >> 10


def window_offset(sample_time, first_sample):
    """Samples from the start of a window to a sample time, both taken modulo 2^34."""
    return (sample_time - first_sample) & MASK34


class ReadBeforeWrite(Exception):
    pass


DECODED = [mc.decode(word) for word in mc.ROM_WORDS]


class Engine:
    """Register-level state of the sequencer and the two lanes."""

    def __init__(self):
        self.regs = [0] * 32
        self.rd = [0, 0, 0]
        self.acc = [0, 0]
        self.res = [0, 0]
        self.recip = 0
        self.recip_next = 0
        self.kind = 0
        self.chan = 0
        self.chan_prev = 0
        self.work = 0
        self.en_snap = 0
        self.count = 0
        self.reject = False
        self.window = 0
        self.apply_block = 0
        self.los_bank = 0
        self.pipeline = []
        self.landing = []
        self.cycles = 0

    def _half(self, rd_index, half, ksw):
        if ksw and self.kind:
            half = "l" if half == "h" else "h"
        word = self.rd[rd_index]
        return signed(word >> 24 if half == "h" else word, 24)

    def _operand_a(self, f, lane):
        sel = f[lane + "asel"]
        if sel == mc.ASEL["reg"]:
            return self.regs[mc.map_register(f[lane + "aidx"], f[lane + "sig"] and self.kind)]
        if sel in RD_HALF:
            rd_index, half = RD_HALF[sel]
            return self._half(rd_index, half, f[lane + "ksw"])
        if sel == mc.ASEL["meas"]:
            field = self.rd[0] >> 16 if self.kind else self.rd[0]
            return signed(field, 16) * 2
        if sel == mc.ASEL["recip"]:
            return self.recip
        if sel == mc.ASEL["const"]:
            return signed(mc.CONSTANT_TABLE[f[lane + "aidx"] & 15], 24)
        raise ValueError(sel)

    def _operand_b(self, f, lane):
        sel = f[lane + "bsel"]
        index = f[lane + "bidx"]
        if sel == mc.BSEL["reg"]:
            register = 8 + index if index < 8 else 16 + index
            return self.regs[mc.map_register(register, f[lane + "sig"] and self.kind)]
        if sel == mc.BSEL["const"]:
            return signed(mc.CONSTANT_TABLE[index], 24)
        if sel == mc.BSEL["recip"]:
            return self.recip
        if sel in B_RD_HALF:
            rd_index, half = B_RD_HALF[sel]
            return self._half(rd_index, half, f[lane + "ksw"])
        raise ValueError(sel)

    def _addend(self, f, lane):
        sel = f[lane + "csel"]
        if sel == mc.CSEL["zero"]:
            return 0
        if sel == mc.CSEL["fb"]:
            return None
        if sel == mc.CSEL["reg"]:
            return self.regs[mc.map_register(f[lane + "cidx"], f[lane + "sig"] and self.kind)]
        rd_index, half = C_RD_HALF[sel]
        return self._half(rd_index, half, f[lane + "ksw"])

    def address(self, f):
        mode = f["amode"]
        if mode == mc.AMODE["abs"]:
            return f["abs"]
        if mode == mc.AMODE["los"]:
            return LOS_BASE[self.los_bank] | (self.chan << 1) | (f["abs"] & 1)
        if mode == mc.AMODE["slot"]:
            return SLOT_BASE | (self.chan << 1) | (self.window & 1)
        return self.count


class NavModel:
    def __init__(self, nch):
        if nch > MAX_CHANNELS:
            raise ValueError("at most 30 channels")
        self.nch = nch
        self.reset()

    # reset and initialization

    def reset(self):
        self.sram = [None] * 256
        self.engine = Engine()
        self.valid = [0, 0]
        self.completed = [0, 0]
        self.los_bank = 0
        self.los_swap_pending = False
        self.update_count = 0
        self.last_window = 0
        self.window = 0
        self.first_sample = 0
        self.last_cycles = 0
        self._run(mc.LABELS["init"], monitor=None)

    # host side

    def host_write(self, word, value):
        word &= 0xFF
        if word in PARAMETER_WORDS or self._inactive_los(word):
            self.sram[word] = value & MASK48
            return True
        return False

    def _inactive_los(self, word):
        base = LOS_BASE[1 - self.los_bank]
        return base <= word < base + 2 * MAX_CHANNELS

    def host_read(self, word):
        value = self.sram[word & 0xFF]
        return 0 if value is None else value

    def los_swap_request(self):
        self.los_swap_pending = True

    # measurements

    def rejoin(self, passed_block):
        """Start at the window that holds the first sample after the lowest passed block."""
        if passed_block is None:
            window = 0
        else:
            window = (((passed_block + 1) & MASK24) << 10) // WINDOW_SAMPLES
        self.window = window & MASK16
        self.first_sample = WINDOW_SAMPLES * window & MASK34
        return self.window

    def post_measurement(self, channel, sample_time, code, carrier, power):
        """Store one measurement of the window that holds its sample time; returns True when it raised slot_overrun.

        Windows are 16,368 samples long without end. The sample time and the
        window's first sample wrap at 2^34 and the window number at 2^16, so
        membership is decided on the offset from the window's first sample.
        """
        offset = window_offset(sample_time, self.first_sample)
        if offset < WINDOW_SAMPLES:
            window = self.window
        elif offset < 2 * WINDOW_SAMPLES:
            window = (self.window + 1) & MASK16
            offset -= WINDOW_SAMPLES
        else:
            return True
        parity = window & 1
        self.sram[SLOT_BASE | (channel << 1) | parity] = (
            ((power >> 8) & 0xFFFF) << 32 | (carrier & 0xFFFF) << 16 | (code & 0xFFFF))
        self.valid[parity] |= 1 << channel

        # an epoch that ended in the window's first three samples can be followed by another in the same window
        if offset > 2:
            self.completed[parity] |= 1 << channel
        return False

    def window_complete(self, window, enabled_mask):
        """Every enabled channel has sent a measurement of the window that ended past its third sample."""
        enabled = enabled_mask & ((1 << self.nch) - 1)
        return enabled != 0 and enabled & ~self.completed[window & 1] == 0

    def disable(self, channel):
        for parity in (0, 1):
            self.valid[parity] &= ~(1 << channel)
            self.completed[parity] &= ~(1 << channel)

    def step_window(self, window):
        """A window passed with no channel enabled."""
        self._check_window(window)
        self.valid[window & 1] = 0
        self.completed[window & 1] = 0
        self._next_window()
        self._swap()

    def _check_window(self, window):
        if window & MASK16 != self.window:
            raise ValueError(f"window {window} is not the filter's next window {self.window}")

    def _next_window(self):
        self.window = (self.window + 1) & MASK16
        self.first_sample = (self.first_sample + WINDOW_SAMPLES) & MASK34

    def _swap(self):
        if self.los_swap_pending:
            self.los_bank ^= 1
            self.los_swap_pending = False

    # update

    def run_update(self, n, enabled_mask, drop_mask, monitor):
        self._check_window(n)
        n &= MASK16
        enabled = enabled_mask & ((1 << self.nch) - 1)
        for channel in range(self.nch):
            if not enabled >> channel & 1:
                self.disable(channel)
        self._swap()
        engine = self.engine
        engine.window = n
        engine.apply_block = (last_block(self.first_sample) + 3) & MASK24
        engine.los_bank = self.los_bank
        engine.en_snap = enabled
        engine.work = enabled & ~drop_mask & self.valid[n & 1]

        # with the next window complete, the update applies no channel and goes on to the rates;
        # the hardware decides this by cycle, so it also ends the channel loop part way through
        if enabled & ~self.completed[(n + 1) & 1] == 0:
            engine.work = 0
        engine.cycles = 0
        writes = self._run(mc.LABELS["update"], monitor)
        self.last_cycles = engine.cycles
        self.valid[n & 1] = 0
        self.completed[n & 1] = 0
        self.update_count = (self.update_count + 1) & 0xFFFF
        self.last_window = n
        self._next_window()
        return writes

    def _read(self, address):
        value = self.sram[address]
        if value is None:
            raise ReadBeforeWrite(f"filter word {address} read before written")
        return value

    def _run(self, pc, monitor):
        e = self.engine
        writes = []
        apply_block = e.apply_block
        while True:
            f = DECODED[pc]
            t = e.cycles
            e.cycles += 1

            # lane issue
            for index, lane in enumerate(("a_", "b_")):
                if not f[lane + "en"]:
                    continue
                product = e._operand_a(f, lane) * e._operand_b(f, lane)
                shift = 16 if f[lane + "sh16"] else 22
                e.pipeline.append(dict(
                    lane=index, acc_at=t + 3, wb_at=t + 4, product=product,
                    addend=e._addend(f, lane), neg=f[lane + "neg"], shift=shift,
                    wr=f[lane + "wr"], dwr=f[lane + "dwr"],
                    dst=mc.map_register(f[lane + "didx"], f[lane + "sig"] and e.kind)))

            # memory
            if f["mem"] == mc.MEM["read"]:
                e.landing.append((t + 1, f["rdst"], self._read(e.address(f))))
            elif f["mem"] == mc.MEM["write"]:
                address = e.address(f)
                if f["wzero"]:
                    data = 0
                else:
                    high, low = e.res[0] & MASK24, e.res[1] & MASK24
                    if f["wswap"] ^ (f["wksw"] and e.kind):
                        high, low = low, high
                    data = high << 24 | low
                mask = (MASK48, 0xFFFFFF << 24, MASK24)[f["wmask"]]
                old = self.sram[address]
                if old is None:
                    if mask != MASK48:
                        raise ReadBeforeWrite(f"partial write of unwritten word {address}")
                    old = 0
                self.sram[address] = (old & ~mask & MASK48) | (data & mask)

            # control
            if f["recip"]:
                e.recip_next = reciprocal(e.res[0])
            next_kind = e.kind
            if f["kind"] == 1:
                next_kind = 0
            elif f["kind"] == 2:
                next_kind = 1
            if f["cload"]:
                e.count = f["abs"]
            if f["ctx"]:
                channel = e.chan_prev if f["ctxprev"] else e.chan
                code = sat(e.res[1], 16) & 0xFFFF
                value = apply_block << 40 | code << 24 | (e.res[0] & MASK24)
                writes.append((channel, 4 + (e.window & 1), value))

            # sequencing
            seq = f["seq"]
            next_pc = pc + 1
            halt = False
            if seq == mc.SEQ["jump"]:
                next_pc = f["target"]
            elif seq in (mc.SEQ["brt"], mc.SEQ["brf"]):
                cond = self._condition(f["cond"])
                if cond == (seq == mc.SEQ["brt"]):
                    next_pc = f["target"]
            elif seq == mc.SEQ["wait"]:
                if f["cond"] == mc.COND["recip"]:
                    e.recip = e.recip_next
                elif f["cond"] == mc.COND["mon"]:
                    e.reject = bool(monitor.check(e.chan, e.kind, e.regs[mc.Y] & MASK24,
                                                  e.recip & MASK24))
            elif seq == mc.SEQ["loop"]:
                if e.count != 0:
                    e.count -= 1
                    next_pc = f["target"]
            elif seq == mc.SEQ["halt"]:
                halt = True
            if f["pick"]:
                low = e.work & -e.work
                e.chan_prev = e.chan
                e.chan = low.bit_length() - 1
                e.work &= ~low
            if f["mload"]:
                e.work = e.en_snap
            e.kind = next_kind

            self._commit(t)
            pc = next_pc
            if halt:
                break
        # drain
        for _ in range(6):
            self._commit(e.cycles)
            e.cycles += 1
        e.cycles -= 6
        return writes

    def _condition(self, cond):
        e = self.engine
        if cond == mc.COND["nochan"]:
            return e.work == 0
        if cond == mc.COND["kind"]:
            return e.kind == 1
        if cond == mc.COND["reject"]:
            return e.reject
        return True

    def _commit(self, t):
        e = self.engine
        # write-back reads the accumulator before this cycle's accumulate
        for op in e.pipeline:
            if op["wb_at"] == t and op["wr"]:
                value = sat(signed(op["acc"], 56) >> op["shift"], 24)
                e.res[op["lane"]] = value
                if op["dwr"]:
                    e.regs[op["dst"]] = value
        for op in e.pipeline:
            if op["acc_at"] == t:
                lane = op["lane"]
                if op["addend"] is None:
                    base = e.acc[lane]
                else:
                    base = (op["addend"] << op["shift"]) + (1 << (op["shift"] - 1))
                product = -op["product"] if op["neg"] else op["product"]
                e.acc[lane] = signed(base + product, 56)
                op["acc"] = e.acc[lane]
        e.pipeline = [op for op in e.pipeline if op["wb_at"] > t]
        landed = [item for item in e.landing if item[0] == t]
        for _, rdst, value in landed:
            e.rd[rdst] = value
        e.landing = [item for item in e.landing if item[0] > t]

    # views for tests

    def state(self):
        return [self.engine.regs[i] for i in range(8)]

    def covariance(self):
        """Full 8 by 8 covariance from the SRAM words, as integers."""
        matrix = [[0] * 8 for _ in range(8)]
        for word, (high, low, _) in enumerate(mc.COVARIANCE_WORDS):
            value = self.sram[word] or 0
            for (i, j), field in ((high, value >> 24), (low, value)):
                matrix[i][j] = matrix[j][i] = signed(field, 24)
        return matrix
