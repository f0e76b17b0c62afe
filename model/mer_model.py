from functools import lru_cache

import numpy as np

# REGISTER ADDRESSES
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
EVENTS = 0x03
IRQ_ENABLE = 0x04
WINDOW_START = 0x05
SYMBOL_CELLS = 0x06
PILOT = 0x07
DX_RECIP = 0x08
PILOT_GAIN = 0x09
PRBS_INIT = 0x0A
FRAME_PN = 0x0B
FRAME = 0x0C
PERIOD = 0x0D
CHAN_SHIFT = 0x0E

RESET_VALUES = {
    ID: 0xC3E50100,
    CONTROL: 0,
    IRQ_ENABLE: 0,
    WINDOW_START: 0,
    SYMBOL_CELLS: 6817,
    PILOT: 0x0C,
    DX_RECIP: 5461,
    PILOT_GAIN: 3072,
    PRBS_INIT: 0x7FF,
    FRAME_PN: 0,
    FRAME: 0x00064,
    PERIOD: 100,
    CHAN_SHIFT: 4,
}

WRITE_MASKS = {
    CONTROL: 0x3,
    IRQ_ENABLE: 0x3F,
    WINDOW_START: 0x7FFF,
    SYMBOL_CELLS: 0x7FFF,
    PILOT: 0x13F,
    DX_RECIP: 0xFFFF,
    PILOT_GAIN: 0xFFFF,
    PRBS_INIT: 0x7FF,
    FRAME_PN: 0xFFFFFFFF,
    FRAME: 0x170FFF,
    PERIOD: 0xFFFF,
    CHAN_SHIFT: 0xF,
}

HISTORY_REGISTERS = range(WINDOW_START, FRAME + 1)

# CONTROL AND STATUS BITS
RUN = 1 << 0
HOLD = 1 << 1

HELD = 1 << 0
FRAME_LOCKED = 1 << 1
READOUT_ACTIVE = 1 << 2
SWEEP_ACTIVE = 1 << 3
BIST_ACTIVE = 1 << 4
STATUS_TABLES_STALE = 1 << 5

# EVENTS BITS
READOUT_DONE = 1 << 0
READOUT_ABANDONED = 1 << 1
PERIOD_RESTARTED = 1 << 2
BIST_DONE = 1 << 3
FIFO_OVERFLOW = 1 << 4
TABLES_STALE = 1 << 5

HEADER_MARK = 0xC3E5
ERROR_LIMIT = (1 << 32) - 1
ENERGY_LIMIT = (1 << 24) - 1
PILOT_WORDS = 2048


# DATAPATH

def saturate(bits, x):
    limit = 1 << (bits - 1)
    return np.clip(x, -limit, limit - 1)


def signed16(x):
    x = np.asarray(x, dtype=np.int64) & 0xFFFF
    return x - ((x & 0x8000) << 1)


@lru_cache(maxsize=8)
def reference_bits(init, length=32768):
    bits = np.zeros(length, dtype=np.int64)
    state = init & 0x7FF
    for k in range(length):
        bits[k] = state & 1
        state = (state >> 1) | (((state ^ (state >> 2)) & 1) << 10)
    bits.flags.writeable = False
    return bits


def pilot_estimate(y, sign, gain):
    return saturate(16, (sign * np.asarray(y, dtype=np.int64) * gain) >> 6)


def time_interpolate(newer, older, new, age, dy):
    newer = np.asarray(newer, dtype=np.int64)
    older = np.asarray(older, dtype=np.int64)
    if dy == 4:
        fresh = age == 0
        first = np.where(fresh, newer, older)
        second = np.where(fresh, new, newer)
        weight = np.where(fresh, 1, age + 1)
        return first + (((second - first) * weight) >> 2)
    return older + (((newer - older) * (1 - age)) >> 1)


def frequency_interpolate(left, right, offset, recip):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    return saturate(16, left + (((right - left) * (offset * recip)) >> 16))


def equalize(y, h):
    y_re, y_im = (np.asarray(v, dtype=np.int64) for v in y)
    h_re, h_im = (np.asarray(v, dtype=np.int64) for v in h)
    num_re = y_re * h_re + y_im * h_im
    num_im = y_im * h_re - y_re * h_im
    den = np.maximum(h_re * h_re + h_im * h_im, 256)
    n = np.frexp(den.astype(np.float64))[1].astype(np.int64) - 1
    mantissa = den >> (n - 7)
    recip = 4194304 // mantissa
    z_re = saturate(15, (num_re * recip) >> (n - 3))
    z_im = saturate(15, (num_im * recip) >> (n - 3))
    return z_re, z_im


def slice_error(z, table):
    z = np.asarray(z, dtype=np.int64)
    word = np.asarray(table, dtype=np.int64)[np.clip((z >> 6) + 128, 0, 255)]
    low = signed16(word)
    high = signed16(word >> 16)
    chosen = np.where(np.abs(z - low) <= np.abs(z - high), low, high)
    return z - chosen


def error_energy(z_re, z_im, table):
    e_re = slice_error(z_re, table)
    e_im = slice_error(z_im, table)
    return np.minimum((e_re * e_re + e_im * e_im) >> 8, ENERGY_LIMIT)


def channel_average(average, h, shift):
    average = np.asarray(average, dtype=np.int64)
    return average + ((np.asarray(h, dtype=np.int64) - average) >> shift)


# ACTIVE CONFIGURATION

class Config:

    def __init__(self, registers, carriers):
        self.start = registers[WINDOW_START]
        self.symbol_cells = registers[SYMBOL_CELLS]
        self.dx = registers[PILOT] & 0x3F
        self.dy = 4 if registers[PILOT] & 0x100 else 2
        self.recip = registers[DX_RECIP]
        self.gain = registers[PILOT_GAIN]
        self.reference = reference_bits(registers[PRBS_INIT])
        self.frame_pn = registers[FRAME_PN]
        self.frame_len = registers[FRAME] & 0xFFF
        self.frame_skip = (registers[FRAME] >> 16) & 0x7
        self.frame_close = bool(registers[FRAME] & 0x100000)
        self.end = self.start + carriers
        self.first_column = self.start // self.dx
        self.last_column = -(-self.end // self.dx)
        self.threshold = 7 if self.dy == 4 else 4


# CHIP

# The model is untimed. It rests on these orderings:
# - A register or table write between two cells is seen in stream order. Writes to
#   0x05 to 0x0C and table writes take effect at the next symbol mark.
# - A readout runs at the symbol start where the period is complete, that symbol is
#   not taken, and the readout ends before the next symbol mark reaches the core.
# - The sweep ends before the next taken symbol (symbols of at least 256 cells).
# - HELD follows HOLD and TABLES_STALE at once. FIFO_OVERFLOW, BIST_ACTIVE,
#   READOUT_ACTIVE and SWEEP_ACTIVE are not modelled and read 0.

class Chip:

    def __init__(self, carriers=4096):
        self.carriers = carriers
        self.readouts = []
        self.classes = np.zeros(256, dtype=np.int64)
        self.levels = np.zeros(256, dtype=np.int64)
        self.history = np.zeros((3, 2, carriers), dtype=np.int64)
        self.pilot_newer = np.zeros((2, PILOT_WORDS), dtype=np.int64)
        self.pilot_older = np.zeros((2, PILOT_WORDS), dtype=np.int64)
        self.error = np.zeros(carriers, dtype=np.int64)
        self.average = np.zeros((2, carriers), dtype=np.int64)
        self.chip_reset()

    # RESETS AND TEST

    def chip_reset(self):
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.active = Config(self.registers, self.carriers)
        self.config_break = False
        self.events = TABLES_STALE
        self.locked = False
        self.symbol = 0
        self.clean = 0
        self.countable = False
        self.writes_pilots = False
        self.take = False
        self.first = False
        self.carrier = 0
        self.buffer_re = []
        self.buffer_im = []
        self.pending = None
        self.number = 0
        self.restarted = False
        self.undo = None
        self._sweep()

    def fe_reset(self):
        self._flush()
        self.locked = False
        self._abandon()

    def abandon_readout(self):
        self._flush()
        # The readout was modelled as done at its mark, so READOUT_DONE is undone.
        # Its number stays used, so the host sees the gap.
        if self.undo is not None:
            self.readouts.pop()
            _, done = self.undo
            self.events = (self.events & ~READOUT_DONE) | done
            self.undo = None
        self.events |= READOUT_ABANDONED
        self._abandon()

    def bist_end(self):
        self._flush()
        for memory in (self.history, self.pilot_newer, self.pilot_older, self.classes, self.levels):
            memory[...] = 0
        self.events |= TABLES_STALE | BIST_DONE
        self._abandon()

    # HOST ACCESS

    def write_reg(self, address, value):
        self._flush()
        if address == EVENTS:
            self.events &= ~value & 0x3F
        elif address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
            if address in HISTORY_REGISTERS:
                self.config_break = True
        elif address not in (ID, STATUS):
            raise ValueError(f"no register at 0x{address:02x}")

    def read_reg(self, address):
        if address == STATUS:
            status = (self.count & 0xFFFF) << 16
            if self.registers[CONTROL] & HOLD or self.events & TABLES_STALE:
                status |= HELD
            if self.locked:
                status |= FRAME_LOCKED
            if self.events & TABLES_STALE:
                status |= STATUS_TABLES_STALE
            return status
        if address == EVENTS:
            return self.events
        if address in self.registers:
            return self.registers[address]
        raise ValueError(f"no register at 0x{address:02x}")

    def write_class(self, word, value):
        self._flush()
        self.classes[word] = value & 0xFFFFFFFF
        self.config_break = True

    def write_level(self, word, value):
        self._flush()
        self.levels[word] = value & 0xFFFFFFFF
        self.config_break = True

    def read_class(self, word):
        return int(self.classes[word])

    def read_level(self, word):
        return int(self.levels[word])

    @property
    def irq(self):
        return bool(self.events & self.registers[IRQ_ENABLE])

    # CELL STREAM

    def cell(self, re, im, symbol, frame):
        # A frame mark is a symbol mark too, even without fe_symbol
        if symbol or frame:
            self._symbol_mark(bool(frame))
        elif self.locked and self.carrier == self.active.symbol_cells:
            self._flush()
            self.locked = False
            self._abandon()
        self.buffer_re.append(re)
        self.buffer_im.append(im)
        self.carrier += 1

    def _symbol_mark(self, frame):
        self._flush()
        self.undo = None
        config = self.active
        broken = False

        # length and frame checks, only while locked
        if self.locked:
            if self.carrier != config.symbol_cells:
                broken = True
            else:
                if self.countable:
                    self.clean += 1
                broken = frame != (self.symbol + 1 == config.frame_len)
        # A break taken where an unlocked tracker relocks abandons nothing more:
        # the period was abandoned when lock was lost, or is empty after a reset.
        restart = broken
        if self.config_break:
            self.active = Config(self.registers, self.carriers)
            self.config_break = False
            restart = self.locked
        if broken:
            self.locked = False
        if frame:
            self.locked = True
            self.symbol = 0
            self.clean = 0
        elif self.locked:
            self.symbol += 1

        # A break wins over a readout due at the same mark, because the last
        # taken symbol may be the broken one.
        readout = False
        if restart:
            self._abandon()
        elif self.count and self.count >= self.registers[PERIOD]:
            self._readout()
            readout = True
        self._begin_symbol(readout)

    def _begin_symbol(self, readout):
        config = self.active
        self.carrier = 0
        self.pending = None
        special = self.symbol < config.frame_skip or (
            config.frame_close and self.symbol == config.frame_len - 1)
        if special:
            self.clean = 0
        self.writes_pilots = self.locked and not special
        self.countable = self.writes_pilots
        self.take = bool(self.writes_pilots and self.clean >= config.threshold
                         and self.registers[CONTROL] & RUN and not readout
                         and self.count < self.registers[PERIOD])
        self.sign = (config.frame_pn >> (self.symbol % 32)) & 1
        if self.take:
            self.count += 1
            self.phases[(self.symbol - 3) % config.dy] += 1
            self.first = self.count == 1
            columns = config.last_column - config.first_column + 1
            self.estimate = np.zeros((2, columns), dtype=np.int64)
            self.have = np.zeros(columns, dtype=bool)

    # PERIODS

    def _sweep(self):
        self.error[...] = 0
        self.average[...] = 0
        self.count = 0
        self.phases = [0, 0, 0, 0]

    def _abandon(self):
        self.clean = 0
        self.countable = False
        self.take = False
        self.pending = None
        self._sweep()
        self.events |= PERIOD_RESTARTED
        self.restarted = True

    def _readout(self):
        config = self.active
        header = [
            HEADER_MARK,
            (self.number & 0xFF) << 8 | (config.dy == 4) << 1 | int(self.restarted),
            config.start & 0xFFFF,
            self.count & 0xFFFF,
        ] + [phase & 0xFFFF for phase in self.phases]
        body = np.stack((self.error >> 16, self.error & 0xFFFF,
                         self.average[0] & 0xFFFF, self.average[1] & 0xFFFF), axis=1)
        words = header + body.ravel().tolist()
        readout = [(word, False) for word in words]
        readout[-1] = (words[-1], True)
        self.readouts.append(readout)
        self.undo = (self.number, self.events & READOUT_DONE)
        self.number += 1
        self.restarted = False
        self.events |= READOUT_DONE
        self._sweep()

    # PIPELINE

    def _flush(self):
        if not self.buffer_re:
            return
        first = self.carrier - len(self.buffer_re)
        re = np.array(self.buffer_re, dtype=np.int64)
        im = np.array(self.buffer_im, dtype=np.int64)
        self.buffer_re = []
        self.buffer_im = []
        if self.locked:
            self._process(first, re, im)

    def _process(self, first, re, im):
        config = self.active
        last = first + len(re)

        # pilot columns
        low = max(-(-first // config.dx), config.first_column)
        high = min((last - 1) // config.dx, config.last_column)
        if low <= high:
            column = np.arange(low, high + 1)
            index = column * config.dx - first
            slot = column - config.first_column
            age = (self.symbol - column) % config.dy
            y = np.stack((re[index], im[index]))
            pilot = age == 0
            newer = self.pilot_newer[:, slot]
            older = self.pilot_older[:, slot]
            estimate = newer
            if self.writes_pilots:
                sign = 1 - 2 * (config.reference[column * config.dx] ^ self.sign)
                estimate = pilot_estimate(y, sign, config.gain)
            if self.take:
                self.estimate[:, slot] = time_interpolate(newer, older, estimate, age, config.dy)
                self.have[slot] = True
            if self.writes_pilots:
                written = slot[pilot]
                self.pilot_older[:, written] = newer[:, pilot]
                self.pilot_newer[:, written] = estimate[:, pilot]

        # cell history
        low = max(first, config.start)
        high = min(last, config.end)
        if low < high:
            part = slice(low - first, high - first)
            window = slice(low - config.start, high - config.start)
            delayed = self.history[2][:, window].copy()
            self.history[2][:, window] = self.history[1][:, window]
            self.history[1][:, window] = self.history[0][:, window]
            self.history[0][0, window] = re[part]
            self.history[0][1, window] = im[part]
            if self.take:
                carrier = np.arange(low, high)
                j = carrier - config.start
                cell_class = (self.classes[j >> 4] >> (2 * (j & 15))) & 3
                cells = (carrier, delayed, cell_class)
                if self.pending is not None:
                    cells = tuple(np.concatenate((old, new), axis=-1)
                                  for old, new in zip(self.pending, cells))
                self.pending = cells

        if self.take and self.pending is not None:
            self._equalize_ready()

    def _equalize_ready(self):
        config = self.active
        carrier, delayed, cell_class = self.pending
        column = carrier // config.dx
        offset = carrier - column * config.dx
        slot = column - config.first_column
        edge = (column + 1) * config.dx >= config.symbol_cells
        # A cell on a column is equalized at once and does not wait for the next column.
        ready = (offset == 0) | edge | self.have[slot + 1]
        if not ready.all():
            waiting = ~ready
            self.pending = (carrier[waiting], delayed[:, waiting], cell_class[waiting])
            carrier, delayed, cell_class = carrier[ready], delayed[:, ready], cell_class[ready]
            column, offset, slot, edge = column[ready], offset[ready], slot[ready], edge[ready]
        else:
            self.pending = None
        if not len(carrier):
            return

        # frequency interpolation
        left = self.estimate[:, slot]
        right = np.where(edge, left, self.estimate[:, slot + 1])
        h = frequency_interpolate(left, right, offset, config.recip)

        # error energy
        j = carrier - config.start
        delayed_pilot = (offset == 0) & (column % config.dy == (self.symbol - 3) % config.dy)
        data = (cell_class == 1) & ~delayed_pilot
        if data.any():
            z_re, z_im = equalize(delayed[:, data], h[:, data])
            energy = error_energy(z_re, z_im, self.levels)
            self.error[j[data]] = np.minimum(self.error[j[data]] + energy, ERROR_LIMIT)

        # channel average
        tracked = (cell_class == 1) | (cell_class == 2)
        if tracked.any():
            target = j[tracked]
            if self.first:
                self.average[:, target] = h[:, tracked]
            else:
                shift = self.registers[CHAN_SHIFT]
                self.average[:, target] = channel_average(self.average[:, target], h[:, tracked], shift)


# READOUT DECODING

def decode_readout(readout):
    words = np.array([word for word, _ in readout], dtype=np.int64)
    body = words[8:].reshape(-1, 4)
    return {
        "number": int(words[1] >> 8),
        "dy4": bool(words[1] & 2),
        "restarted": bool(words[1] & 1),
        "start": int(words[2]),
        "count": int(words[3]),
        "phases": [int(x) for x in words[4:8]],
        "error": (body[:, 0] << 16) | body[:, 1],
        "average": signed16(body[:, 2:4].T),
    }
