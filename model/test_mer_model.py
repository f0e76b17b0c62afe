import importlib.util
import os

import numpy as np
import pytest

import mer_model as mm

# The file is loaded by path because pytest has already imported the standard signal module.
_spec = importlib.util.spec_from_file_location(
    "mer_signal", os.path.join(os.path.dirname(__file__), "signal.py"))
sg = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(sg)

ECHOES = ((0, 1.0), (7, 0.3j), (19, 0.15))


# HELPERS

def program(chip, signal, period, start=0, classes=None, run=True):
    for name, value in signal.register_values().items():
        chip.write_reg(getattr(mm, name), value)
    chip.write_reg(mm.WINDOW_START, start)
    chip.write_reg(mm.PERIOD, period)
    for word, value in enumerate(sg.level_table(signal.order, signal.rotation_deg)):
        chip.write_level(word, value)
    if classes is None:
        classes = [1] * chip.carriers
    for word, value in enumerate(sg.class_map(classes)):
        chip.write_class(word, value)
    chip.write_reg(mm.EVENTS, mm.TABLES_STALE)
    chip.write_reg(mm.CONTROL, mm.RUN if run else 0)


def send(chip, signal, numbers):
    symbols = {}
    for n in numbers:
        symbols[n] = signal.symbol(n)
        symbols[n].send(chip)
    return symbols


def taken(chip):
    return chip.read_reg(mm.STATUS) >> 16


def data_cells(readout, signal, start, carriers):
    k = start + np.arange(carriers)
    phases = np.array(readout["phases"])
    on_column = k % signal.dx == 0
    return np.where(on_column, readout["count"] - phases[(k // signal.dx) % signal.dy], readout["count"])


def window_mer(readout, signal, start=0, carriers=4096, select=True):
    cells = data_cells(readout, signal, start, carriers)
    chosen = (start + np.arange(carriers) < signal.symbol_cells) & select
    return 10 * np.log10(cells[chosen].sum() * 65536.0 / readout["error"][chosen].sum())


def true_mer(signal, start=0, carriers=4096):
    noise = 10 ** (-signal.true_mer_db()[start:start + carriers] / 10)
    return -10 * np.log10(noise.mean())


def measure(order, rotation, snr, dx=12, dy=2, amplitude=7 / 4, period=16, gain=180.0, seed=5):
    signal = sg.Signal(dx=dx, dy=dy, amplitude=amplitude, order=order, rotation_deg=rotation,
                       gain=gain, snr_db=snr, taps=ECHOES, seed=seed)
    chip = mm.Chip()
    program(chip, signal, period)
    first = 4 if dy == 2 else 7
    send(chip, signal, range(first + period + 1))
    assert len(chip.readouts) == 1
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["count"] == period
    return window_mer(readout, signal), true_mer(signal)


# FORMULAS

def test_reference_sequence():
    bits = mm.reference_bits(0x7FF)
    assert bits[:22].tolist() == [1] * 11 + [0] * 9 + [1, 1]
    assert bits[22] == 0
    assert mm.reference_bits(0x001)[:12].tolist() == [1] + [0] * 10 + [1]


def test_pilot_estimate():
    assert mm.pilot_estimate([100, -50], -1, 3072).tolist() == [-4800, 2400]
    assert mm.pilot_estimate([511, -512], 1, 65535).tolist() == [32767, -32768]
    assert mm.pilot_estimate([-3, 3], 1, 4096).tolist() == [-192, 192]


def test_time_interpolation():
    ages = np.array([0, 1, 2, 3])
    assert mm.time_interpolate(-20, 100, 60, ages, 4).tolist() == [0, 40, 10, -20]
    assert mm.time_interpolate(-21, 100, 0, np.array([0, 1]), 2).tolist() == [39, 100]
    assert mm.time_interpolate(0, -1, 0, np.array([0]), 2).tolist() == [-1]


def test_frequency_interpolation():
    assert mm.frequency_interpolate(1000, -1000, np.array([0, 5, 11]), 5461).tolist() == [1000, 166, -834]
    assert mm.frequency_interpolate(-7, 7, np.array([1]), 21845).tolist() == [-3]


def test_equalizer():
    z = mm.equalize(([100], [0]), ([6400], [0]))
    assert (z[0].tolist(), z[1].tolist()) == ([4102], [0])
    z = mm.equalize(([0], [50]), ([0], [-3200]))
    assert (z[0].tolist(), z[1].tolist()) == ([-4103], [0])
    z = mm.equalize(([1, 511], [0, 0]), ([10, 10], [0, 0]))
    assert z[0].tolist() == [10240, 16383]
    z = mm.equalize(([-300], [0]), ([0], [100]))
    assert (z[0].tolist(), z[1].tolist()) == ([0], [16383])


def test_slicer_and_energy():
    table = np.zeros(256, dtype=np.int64)
    table[192] = (4300 << 16) | 4000
    table[63] = ((-3900 & 0xFFFF) << 16) | (-4200 & 0xFFFF)
    table[255] = 0x80008000
    assert mm.slice_error([4102, 4150, 4159, -4103], table).tolist() == [102, 150, -141, 97]
    assert mm.slice_error([-16384, 16383], table).tolist() == [-16384, 49151]
    assert mm.error_energy([4102], [-4103], table).tolist() == [77]
    assert mm.error_energy([16383], [16383], table).tolist() == [(1 << 24) - 1]


def test_channel_average():
    assert mm.channel_average([100, 100], [-100, 131], 4).tolist() == [87, 101]
    assert mm.channel_average([5], [-5], 0).tolist() == [-5]


def test_register_helpers():
    assert sg.pilot_gain(4 / 3) == 3072
    assert sg.pilot_gain(7 / 4) == 2341
    assert sg.dx_recip(12) == 5461
    assert sg.dx_recip(3) == 21845
    words = sg.class_map([1, 2, 3, 0] + [0] * 12 + [2])
    assert words[0] == 0b00111001 and words[1] == 2 and len(words) == 256


def test_level_tables():
    qpsk = sg.level_table(4)
    assert qpsk[128] == ((2896 << 16) | (-2896 & 0xFFFF))
    assert qpsk[200] == ((2896 << 16) | 2896)
    for order in (4, 16, 64, 256):
        assert sg.check_level_table(sg.level_table(order), order) == ([], {4: 5792, 16: 2590, 64: 1264, 256: 628}[order])
    for order in (4, 16, 64):
        rotation = sg.DVB_T2_ROTATION[order]
        bad, spacing = sg.check_level_table(sg.level_table(order, rotation), order, rotation)
        assert bad == [] and spacing >= 64
    rotation = sg.DVB_T2_ROTATION[256]
    bad, spacing = sg.check_level_table(sg.level_table(256, rotation), 256, rotation)
    assert spacing == 39 and len(bad) > 0


# REGISTERS

def test_register_reset_and_events():
    chip = mm.Chip()
    assert chip.read_reg(mm.ID) == 0xC3E50100
    assert chip.read_reg(mm.EVENTS) == mm.TABLES_STALE
    assert chip.read_reg(mm.STATUS) == mm.HELD | mm.STATUS_TABLES_STALE
    assert [chip.read_reg(a) for a in range(5, 15)] == [0, 6817, 0x0C, 5461, 3072, 0x7FF, 0, 0x64, 100, 4]
    chip.write_reg(mm.FRAME, 0xFFFFFFFF)
    assert chip.read_reg(mm.FRAME) == 0x170FFF
    chip.write_reg(mm.ID, 0)
    assert chip.read_reg(mm.ID) == 0xC3E50100
    chip.write_reg(mm.IRQ_ENABLE, mm.TABLES_STALE)
    assert chip.irq
    chip.write_reg(mm.EVENTS, mm.READOUT_DONE)
    assert chip.events == mm.TABLES_STALE
    chip.write_reg(mm.EVENTS, mm.TABLES_STALE)
    assert chip.events == 0 and not chip.irq
    chip.write_reg(mm.CONTROL, mm.HOLD)
    assert chip.read_reg(mm.STATUS) == mm.HELD
    chip.write_reg(mm.WINDOW_START, 7)
    chip.core_reset()
    assert chip.read_reg(mm.WINDOW_START) == 0 and chip.events == mm.TABLES_STALE


# END TO END

@pytest.mark.parametrize("snr", [30, 35])
def test_mer_256qam(snr):
    model, true = measure(256, 0.0, snr)
    assert abs(model - true) < 1.0


def test_mer_pp_dy4():
    model, true = measure(256, 0.0, 30, dx=24, dy=4, amplitude=7 / 3, period=10, gain=140.0)
    assert abs(model - true) < 1.0


@pytest.mark.parametrize("snr", [30, 35])
def test_mer_rotated_qpsk(snr):
    model, true = measure(4, sg.DVB_T2_ROTATION[4], snr)
    assert abs(model - true) < 1.0


@pytest.mark.xfail(strict=True, reason="the projected levels of rotated 256-QAM lie 39 LSB apart, "
                                       "so per-dimension slicing cannot see 30 to 35 dB of noise")
@pytest.mark.parametrize("snr", [30, 35])
def test_mer_rotated_256qam(snr):
    model, true = measure(256, sg.DVB_T2_ROTATION[256], snr)
    assert abs(model - true) < 1.0


def expected_sums(signal, symbols, start, carriers, takes, shift=4):
    dx, dy, cells = signal.dx, signal.dy, signal.symbol_cells
    gain = sg.pilot_gain(signal.amplitude)
    reference = mm.reference_bits(signal.prbs_init)
    columns = np.arange(-(-cells // dx))
    estimates = {}
    for l, symbol in symbols.items():
        k = columns * dx
        sign = 1 - 2 * (reference[k] ^ ((signal.frame_pn >> (l % 32)) & 1))
        estimates[l] = mm.pilot_estimate(np.stack((symbol.re[k], symbol.im[k])), sign, gain)
    levels = np.array(sg.level_table(signal.order, signal.rotation_deg))
    k = np.arange(start, min(start + carriers, cells))
    column, offset = k // dx, k % dx
    error = np.zeros(carriers, dtype=np.int64)
    average = np.zeros((2, carriers), dtype=np.int64)
    for index, l in enumerate(takes):
        d = l - 3
        newest = d - (d - columns) % dy
        weight = d - newest
        h0 = np.stack([estimates[n][:, c] for c, n in zip(columns, newest)], axis=1)
        h1 = np.stack([estimates[n + dy][:, c] if w else estimates[n][:, c]
                       for c, n, w in zip(columns, newest, weight)], axis=1)
        at_symbol = h0 + (((h1 - h0) * weight) >> (dy // 2))
        right = np.minimum(column + 1, len(columns) - 1)
        h = np.where((column + 1) * dx >= cells, at_symbol[:, column],
                     mm.frequency_interpolate(at_symbol[:, column], at_symbol[:, right], offset, sg.dx_recip(dx)))
        y = np.stack((symbols[d].re[k], symbols[d].im[k]))
        z = mm.equalize(y, h)
        energy = mm.error_energy(z[0], z[1], levels)
        pilot = (offset == 0) & (column % dy == d % dy)
        j = k - start
        error[j] += np.where(pilot, 0, energy)
        average[:, j] = h if index == 0 else mm.channel_average(average[:, j], h, shift)
    return error, average


@pytest.mark.parametrize("dx, dy, amplitude, start, cells", [
    (12, 2, 7 / 4, 2900, 6810),
    (24, 4, 7 / 3, 0, 6817),
])
def test_bit_exact_against_direct_form(dx, dy, amplitude, start, cells):
    signal = sg.Signal(symbol_cells=cells, dx=dx, dy=dy, amplitude=amplitude, snr_db=25,
                       taps=ECHOES, frame_pn=0x5A5A1234, seed=9)
    chip = mm.Chip()
    program(chip, signal, period=4, start=start)
    first = 4 if dy == 2 else 7
    symbols = send(chip, signal, range(first + 5))
    readout = mm.decode_readout(chip.readouts[0])
    error, average = expected_sums(signal, symbols, start, 4096, range(first, first + 4))
    assert readout["start"] == start and readout["dy4"] == (dy == 4)
    assert np.array_equal(readout["error"], error)
    assert np.array_equal(readout["average"], average)


def test_classes_and_delayed_pilots():
    signal = sg.Signal(symbol_cells=1200, snr_db=30, taps=ECHOES, seed=2)
    classes = [1, 2, 0, 3] * 300
    chip = mm.Chip()
    program(chip, signal, period=8, classes=classes)
    send(chip, signal, range(13))
    readout = mm.decode_readout(chip.readouts[0])
    kind = np.array(classes[:1200])
    assert (readout["error"][:1200][kind != 1] == 0).all()
    assert (readout["average"][:, :1200][:, (kind == 0) | (kind == 3)] == 0).all()
    assert (np.abs(readout["average"][:, :1200][:, kind == 2]).sum(axis=0) != 0).all()
    assert (readout["error"][1200:] == 0).all() and (readout["average"][:, 1200:] == 0).all()
    column = np.arange(4096) % 12 == 0
    data = np.array(classes + [0] * (4096 - len(classes))) == 1
    on_column = window_mer(readout, signal, select=data & column)
    off_column = window_mer(readout, signal, select=data & ~column)
    assert abs(on_column - off_column) < 1.0


# TAKE RULES

@pytest.mark.parametrize("dy, first", [(2, 4), (4, 7)])
def test_take_threshold(dy, first):
    signal = sg.Signal(symbol_cells=600, dy=dy, seed=1)
    chip = mm.Chip()
    program(chip, signal, period=100)
    counts = []
    for n in range(first + 3):
        signal.symbol(n).send(chip)
        counts.append(taken(chip))
    assert counts == [0] * first + [1, 2, 3]


def test_run_bit():
    signal = sg.Signal(symbol_cells=600, seed=1)
    chip = mm.Chip()
    program(chip, signal, period=100, run=False)
    send(chip, signal, range(8))
    assert taken(chip) == 0
    chip.write_reg(mm.CONTROL, mm.RUN)
    send(chip, signal, range(8, 10))
    assert taken(chip) == 2


def test_skipped_and_closing_symbols():
    signal = sg.Signal(frame_len=12, frame_skip=2, frame_close=True, snr_db=30, taps=ECHOES, seed=4)
    chip = mm.Chip()
    program(chip, signal, period=10)
    counts = []
    for n in range(24):
        signal.symbol(n).send(chip)
        counts.append(taken(chip))
    assert counts[:12] == [0] * 6 + [1, 2, 3, 4, 5, 5]
    assert counts[12:23] == [5] * 6 + [6, 7, 8, 9, 10]
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["count"] == 10 and readout["phases"] == [4, 6, 0, 0]
    assert counts[23] == 0
    assert abs(window_mer(readout, signal) - true_mer(signal)) < 1.0


# HISTORY BREAKS

def test_core_reset_mid_stream():
    signal = sg.Signal(frame_len=10, snr_db=35, taps=ECHOES, seed=6)
    chip = mm.Chip()
    program(chip, signal, period=6)
    send(chip, signal, range(5))
    signal.symbol(5).send(chip, count=3000)
    chip.core_reset()
    assert chip.read_reg(mm.STATUS) & mm.FRAME_LOCKED == 0
    program(chip, signal, period=6)
    counts = []
    for n in range(6, 21):
        signal.symbol(n).send(chip)
        counts.append(taken(chip))
    assert counts[:8] == [0] * 8 and counts[8:14] == [1, 2, 3, 4, 5, 6]
    assert len(chip.readouts) == 1
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["number"] == 0 and readout["count"] == 6
    assert abs(window_mer(readout, signal) - true_mer(signal)) < 1.0


def test_window_move_mid_period():
    signal = sg.Signal(frame_len=40, snr_db=35, taps=ECHOES, seed=7)
    chip = mm.Chip()
    program(chip, signal, period=10)
    send(chip, signal, range(8))
    chip.write_reg(mm.EVENTS, 0x3F)
    signal.symbol(8).send(chip, count=100)
    chip.write_reg(mm.WINDOW_START, 4096)
    assert taken(chip) == 5
    symbol = signal.symbol(8)
    for k in range(100, signal.symbol_cells):
        chip.cell(symbol.re[k], symbol.im[k], 0, 0)
    assert chip.events == 0
    signal.symbol(9).send(chip)
    assert chip.events == mm.PERIOD_RESTARTED and taken(chip) == 0
    counts = []
    for n in range(10, 24):
        signal.symbol(n).send(chip)
        counts.append(taken(chip))
    assert counts[:3] == [0, 0, 0] and counts[3] == 1 and counts[12] == 10
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["start"] == 4096 and readout["restarted"] and readout["count"] == 10
    assert (readout["error"][2721:] == 0).all()
    assert abs(window_mer(readout, signal, start=4096) - true_mer(signal, start=4096)) < 1.0


def test_write_at_period_end_abandons():
    signal = sg.Signal(symbol_cells=600, seed=3)
    chip = mm.Chip()
    program(chip, signal, period=2)
    send(chip, signal, range(6))
    assert taken(chip) == 2
    chip.write_reg(mm.PILOT_GAIN, 3072)
    send(chip, signal, range(6, 7))
    assert chip.readouts == [] and chip.events & mm.PERIOD_RESTARTED


def test_early_and_missing_marks():
    signal = sg.Signal(frame_len=20, snr_db=30, seed=8)
    chip = mm.Chip()
    program(chip, signal, period=30)
    send(chip, signal, range(7))
    chip.write_reg(mm.EVENTS, 0x3F)
    signal.symbol(7).send(chip, count=3000)
    signal.symbol(8).send(chip)
    assert chip.events == mm.PERIOD_RESTARTED and taken(chip) == 0
    assert chip.read_reg(mm.STATUS) & mm.FRAME_LOCKED == 0
    send(chip, signal, range(9, 26))
    assert taken(chip) == 2
    chip.write_reg(mm.EVENTS, 0x3F)
    symbol = signal.symbol(26)
    symbol.send(chip)
    chip.cell(1, 1, 0, 0)
    assert chip.events == mm.PERIOD_RESTARTED and taken(chip) == 0
    send(chip, signal, range(27, 40))
    assert taken(chip) == 0
    send(chip, signal, range(40, 45))
    assert taken(chip) == 1


def test_unexpected_frame_mark():
    signal = sg.Signal(symbol_cells=600, frame_len=20, seed=8)
    chip = mm.Chip()
    program(chip, signal, period=30)
    send(chip, signal, range(7))
    assert taken(chip) == 3
    send(chip, signal, range(20, 25))
    assert taken(chip) == 1 and chip.events & mm.PERIOD_RESTARTED
    assert chip.read_reg(mm.STATUS) & mm.FRAME_LOCKED


def test_abandoned_readout():
    signal = sg.Signal(frame_len=30, snr_db=30, seed=10)
    chip = mm.Chip()
    program(chip, signal, period=3)
    send(chip, signal, range(8))
    assert len(chip.readouts) == 1
    chip.write_reg(mm.EVENTS, 0x3F)
    chip.fe_reset()
    chip.abandon_readout()
    assert chip.readouts == []
    assert chip.events == mm.READOUT_ABANDONED | mm.PERIOD_RESTARTED
    send(chip, signal, range(30, 38))
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["number"] == 1 and readout["restarted"] and readout["count"] == 3
    send(chip, signal, range(38, 42))
    assert mm.decode_readout(chip.readouts[1])["number"] == 2


def test_bist_end():
    signal = sg.Signal(frame_len=30, snr_db=30, taps=ECHOES, seed=11)
    chip = mm.Chip()
    program(chip, signal, period=4)
    send(chip, signal, range(6))
    signal.symbol(6).send(chip, count=2000)
    chip.write_reg(mm.CONTROL, mm.RUN | mm.HOLD)
    chip.bist_end()
    assert chip.events & (mm.BIST_DONE | mm.TABLES_STALE | mm.PERIOD_RESTARTED) == 0x2C
    assert chip.read_level(128) == 0 and chip.read_class(0) == 0 and taken(chip) == 0
    program(chip, signal, period=4)
    symbol = signal.symbol(6)
    for k in range(2000, signal.symbol_cells):
        chip.cell(symbol.re[k], symbol.im[k], 0, 0)
    send(chip, signal, range(7, 16))
    readout = mm.decode_readout(chip.readouts[0])
    assert readout["count"] == 4
    assert abs(window_mer(readout, signal) - true_mer(signal)) < 1.0
