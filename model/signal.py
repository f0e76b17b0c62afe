import numpy as np

# DVB-T2 rotation angles of the rotated constellations, in degrees
DVB_T2_ROTATION = {4: 29.0, 16: 16.8, 64: 8.6, 256: float(np.degrees(np.arctan(1 / 16)))}


# REGISTER VALUES

def pilot_gain(amplitude):
    return int(round(4096 / amplitude))


def dx_recip(dx):
    return int(round(65536 / dx))


def reference_bits(init, length):
    bits = np.zeros(length, dtype=np.int64)
    state = init & 0x7FF
    for k in range(length):
        bits[k] = state & 1
        state = (state >> 1) | (((state ^ (state >> 2)) & 1) << 10)
    return bits


def class_map(classes):
    words = [0] * 256
    for j, value in enumerate(classes):
        words[j // 16] |= (int(value) & 3) << (2 * (j % 16))
    return words


# CONSTELLATIONS

def constellation(order, rotation_deg=0.0):
    side = int(round(np.sqrt(order)))
    if side * side != order or side < 2:
        raise ValueError(f"not a square QAM order: {order}")
    axis = np.arange(-side + 1, side, 2, dtype=np.float64)
    points = (axis[:, None] + 1j * axis[None, :]).ravel()
    points /= np.sqrt(2 * (order - 1) / 3)
    return points * np.exp(1j * np.radians(rotation_deg))


def projected_levels(order, rotation_deg=0.0):
    return np.unique(np.round(constellation(order, rotation_deg).real, 12))


def level_table(order, rotation_deg=0.0):
    levels = np.unique(np.round(projected_levels(order, rotation_deg) * 4096).astype(np.int64))
    z = np.arange(-16384, 16384)
    nearest = _nearest(z, levels)
    bins = np.clip((z >> 6) + 128, 0, 255)
    table = []
    for b in range(256):
        found, counts = np.unique(nearest[bins == b], return_counts=True)
        if len(found) > 2:
            found = np.sort(found[np.argsort(counts, kind="stable")[-2:]])
        low, high = found[0], found[-1]
        table.append(((int(high) & 0xFFFF) << 16) | (int(low) & 0xFFFF))
    return table


def check_level_table(table, order, rotation_deg=0.0):
    levels = np.unique(np.round(projected_levels(order, rotation_deg) * 4096).astype(np.int64))
    z = np.arange(-16384, 16384)
    best = np.abs(z - _nearest(z, levels))
    word = np.asarray(table, dtype=np.int64)[np.clip((z >> 6) + 128, 0, 255)]
    low = (word & 0xFFFF) - ((word & 0x8000) << 1)
    high = ((word >> 16) & 0xFFFF) - ((word & 0x80000000) >> 15)
    chosen = np.where(np.abs(z - low) <= np.abs(z - high), low, high)
    wrong = np.abs(z - chosen) != best
    bad_bins = sorted(set(np.clip((z[wrong] >> 6) + 128, 0, 255).tolist()))
    spacing = int(np.diff(levels).min()) if len(levels) > 1 else 0
    return bad_bins, spacing


def _nearest(z, levels):
    right = np.clip(np.searchsorted(levels, z), 1, len(levels) - 1)
    left = right - 1
    if len(levels) == 1:
        return np.full(len(z), levels[0])
    pick_left = np.abs(z - levels[left]) <= np.abs(z - levels[right])
    return np.where(pick_left, levels[left], levels[right])


# SIGNAL

class Symbol:

    def __init__(self, re, im, frame, number, kind, sent, channel, pilots):
        self.re = re
        self.im = im
        self.frame = frame
        self.number = number
        self.kind = kind
        self.sent = sent
        self.channel = channel
        self.pilots = pilots

    def cells(self):
        re = self.re.tolist()
        im = self.im.tolist()
        yield re[0], im[0], 1, int(self.frame)
        for k in range(1, len(re)):
            yield re[k], im[k], 0, 0

    def send(self, chip, count=None):
        cell = chip.cell
        re = self.re.tolist()
        im = self.im.tolist()
        last = len(re) if count is None else count
        cell(re[0], im[0], 1, int(self.frame))
        for k in range(1, last):
            cell(re[k], im[k], 0, 0)


class Signal:

    def __init__(self, symbol_cells=6817, dx=12, dy=2, amplitude=7 / 4, order=256,
                 rotation_deg=0.0, gain=100.0, taps=((0, 1.0, 0.0),), snr_db=None,
                 fft_size=8192, frame_len=100, frame_skip=0, frame_close=False,
                 start_amplitude=1.5, prbs_init=0x7FF, frame_pn=0, seed=1):
        self.symbol_cells = symbol_cells
        self.dx = dx
        self.dy = dy
        self.amplitude = amplitude
        self.order = order
        self.rotation_deg = rotation_deg
        self.points = constellation(order, rotation_deg)
        self.other_points = constellation(4)
        self.gain = gain
        self.snr_db = snr_db
        self.frame_len = frame_len
        self.frame_skip = frame_skip
        self.frame_close = frame_close
        self.start_amplitude = start_amplitude
        self.frame_pn = frame_pn
        self.prbs_init = prbs_init
        self.reference = reference_bits(prbs_init, symbol_cells)
        self.seed = seed

        # channel taps: delay in samples, complex gain, drift in cycles per symbol
        taps = [(float(t[0]), complex(t[1]), float(t[2]) if len(t) > 2 else 0.0) for t in taps]
        self.tap_delay = np.array([t[0] for t in taps])
        self.tap_gain = np.array([t[1] for t in taps])
        self.tap_gain /= np.sqrt(np.sum(np.abs(self.tap_gain) ** 2))
        self.tap_drift = np.array([t[2] for t in taps])
        carrier = np.arange(symbol_cells) - symbol_cells // 2
        self.steering = np.exp(-2j * np.pi * np.outer(self.tap_delay, carrier) / fft_size)

    def register_values(self):
        return {
            "SYMBOL_CELLS": self.symbol_cells,
            "PILOT": self.dx | (0x100 if self.dy == 4 else 0),
            "DX_RECIP": dx_recip(self.dx),
            "PILOT_GAIN": pilot_gain(self.amplitude),
            "PRBS_INIT": self.prbs_init,
            "FRAME_PN": self.frame_pn,
            "FRAME": self.frame_len | self.frame_skip << 16 | int(self.frame_close) << 20,
        }

    def channel(self, n):
        gains = self.tap_gain * np.exp(2j * np.pi * self.tap_drift * n)
        return (gains[:, None] * self.steering).sum(axis=0)

    def true_mer_db(self, n=0):
        return 10 * np.log10(np.abs(self.channel(n)) ** 2) + self.snr_db

    def symbol(self, n):
        cells = self.symbol_cells
        k = np.arange(cells)
        random = np.random.default_rng([self.seed, n])
        number = n % self.frame_len
        reference = self.reference ^ ((self.frame_pn >> (number % 32)) & 1)
        if number < self.frame_skip:
            kind = "start"
            pilots = k % 3 == 0
            sent = random.choice(self.other_points, cells)
            sent[pilots] = self.start_amplitude * (1 - 2 * reference[pilots])
        elif self.frame_close and number == self.frame_len - 1:
            kind = "close"
            pilots = k % self.dx == 0
            sent = random.choice(self.other_points, cells)
            sent[pilots] = self.start_amplitude * (1 - 2 * reference[pilots])
        else:
            kind = "normal"
            pilots = (k % self.dx == 0) & ((k // self.dx) % self.dy == number % self.dy)
            sent = random.choice(self.points, cells)
            sent[pilots] = self.amplitude * (1 - 2 * reference[pilots])

        channel = self.channel(n)
        received = self.gain * channel * sent
        if self.snr_db is not None:
            sigma = self.gain * 10 ** (-self.snr_db / 20) / np.sqrt(2)
            received = received + sigma * (random.standard_normal(cells)
                                           + 1j * random.standard_normal(cells))
        re = np.clip(np.round(received.real), -512, 511).astype(np.int64)
        im = np.clip(np.round(received.imag), -512, 511).astype(np.int64)
        return Symbol(re, im, number == 0, number, kind, sent, channel, pilots)
