#!/usr/bin/env python3
import argparse
import importlib.util
import shutil
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def load(name, path):
    # model/signal.py would be hidden by the standard library's signal module
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


model = load("mer_model", ROOT / "model" / "mer_model.py")
signal = load("mer_signal", ROOT / "model" / "signal.py")

CARRIERS = 4096
READOUT_WORDS = 8 + 4 * CARRIERS

# BENCH ACTION CODES
RING = 0x01
POLL_REG = 0x02
WAIT_READOUTS = 0x03
WAIT_WORDS = 0x04
CHIP_RESET = 0x05
TAP_RESET = 0x06
WAIT_CORE = 0x07
TAP_IR = 0x08
TAP_DR = 0x09
TAP_POLL = 0x0A
BIST_RUN = 0x0B
IRQ = 0x0C
THROUGHPUT = 0x0D
JOIN = 0x0E
END = 0x0F
TIME_MARK = 0x10
HOLD = 0x11
TEST_PINS = 0x12
CORE_CLOCK = 0x13
STALL = 0x14
IGNORE_HOLD = 0x15
FE_CLOCK = 0x16

PAUSE = 1 << 8
CONCURRENT = 1 << 9
EARLY = 1 << 10

# RING OPERATIONS AND STATUS
WRITE_REG = 1
READ_REG = 2
WRITE_CLASS = 3
READ_CLASS = 4
WRITE_LEVEL = 5
READ_LEVEL = 6
RESET = 7

OK = 0
PENDING = 1
CORE_IN_RESET = 2
REFUSED_RESET = 3
REFUSED_NOT_HELD = 4
BAD_COMMAND = 5

# Expected tag of a ring response, when it is not the frame's own
TAG_GIVEN = 1 << 40

# TAP
IR_BYPASS = 0b1111
IR_IDCODE = 0b0010
IR_BIST_CONTROL = 0b1000
IR_BIST_STATUS = 0b1001
IDCODE = 0x0C3E5001
ALL_MACROS = (1 << 14) - 1
LEVEL_MACRO = 1 << 12
CLASS_MACRO = 1 << 13
BIST_DONE = 1 << 14
BIST_RUNNING = 1 << 15
BIST_REFUSED = 1 << 16
BIST_PASS = 1 << 17

REGISTER_NAMES = {
    model.ID: "ID", model.CONTROL: "CONTROL", model.STATUS: "STATUS", model.EVENTS: "EVENTS",
    model.IRQ_ENABLE: "IRQ_ENABLE", model.WINDOW_START: "WINDOW_START", model.SYMBOL_CELLS: "SYMBOL_CELLS",
    model.PILOT: "PILOT", model.DX_RECIP: "DX_RECIP", model.PILOT_GAIN: "PILOT_GAIN", model.PRBS_INIT: "PRBS_INIT",
    model.FRAME_PN: "FRAME_PN", model.FRAME: "FRAME", model.PERIOD: "PERIOD", model.CHAN_SHIFT: "CHAN_SHIFT",
}

# Ring frame, with the load and one frame of slack, in ns
FRAME_NS = 66 * 80.0

# Result words that a readout sends after a wait for words ends and before a
# soft reset loaded next acts, over the frame's 64 shift edges and its load
RESET_LEAD_WORDS = 142

# Cells of every symbol outside the processing range
OUTSIDE_CELLS = 80

# Test pins of the TEST_PINS action and of a chip reset
TEST_MODE = 1 << 0
SCAN_EN = 1 << 1
PINS_IN_RESET = 1 << 8


class Case:

    # Level bins that taken data cells reach, from a first pass through the
    # model. Only these are loaded, because a ring frame costs about 5 us of
    # simulation and a full table is 256 of them.
    level_bins = None

    def __init__(self, name, fe_period_ps=36456):
        self.name = name
        self.fe_period_ps = fe_period_ps
        self.chip = model.Chip(CARRIERS)
        self.cells = []
        self.actions = []
        self.tag = 0
        self.awaiting = False
        self.compared = None
        self.frames = 0
        self.crossings = 0
        self.polled = False
        self.extra_ns = 0.0
        self.waited_words = 0
        self.level_words = 256

    # STREAM

    def send(self, sig, first, count=1, cells=None, wait=True, tail=0):
        """Symbols first to first + count - 1 of sig, the first cells of one, or from cell tail on."""
        for n in range(first, first + count):
            symbol = sig.symbol(n)
            if self.awaiting and wait and not (n == first and tail):
                self.wait_readout()
            before = len(self.chip.readouts)
            length = len(symbol.re) if cells is None else cells
            for k, (re, im, mark, frame) in enumerate(symbol.cells()):
                if k == length:
                    break
                if n == first and k < tail:
                    continue
                self.chip.cell(re, im, mark, frame)
                self.cells.append(frame << 21 | mark << 20 | (re & 0x3FF) << 10 | (im & 0x3FF))
                if k == 0:
                    self.check_outside(n, len(symbol.re))
            if len(self.chip.readouts) > before:
                self.awaiting = True

    def check_outside(self, n, length):
        """The cells before the first and after the last processed cell of a tracked symbol."""
        if not self.chip.locked:
            return
        config = self.chip.active
        first = config.first_column * config.dx
        last_column = min(config.last_column * config.dx, (length - 1) // config.dx * config.dx)
        last = max(min(config.end, length) - 1, last_column)
        outside = first + length - 1 - last
        if outside < OUTSIDE_CELLS:
            raise RuntimeError(f"{self.name}: symbol {n} has {outside} cells outside the processing range, "
                               f"fewer than {OUTSIDE_CELLS}")

    def queue_cells(self, sig, n, count, tail=0):
        """count cells of symbol n from cell tail on, for the chip alone, which a reset is to drop."""
        for k, (re, im, mark, frame) in enumerate(sig.symbol(n).cells()):
            if tail <= k < tail + count:
                self.cells.append(frame << 21 | mark << 20 | (re & 0x3FF) << 10 | (im & 0x3FF))

    def queue_marks(self, count):
        """Cells that all carry a frame mark, for the chip alone: a reset is to drop them."""
        random = np.random.default_rng([len(self.cells), count])
        for re, im in random.integers(-300, 300, size=(count, 2)).tolist():
            self.cells.append(1 << 21 | 1 << 20 | (re & 0x3FF) << 10 | (im & 0x3FF))

    def during_readout(self, words):
        """Wait until the running readout has sent some words; it goes on to the end."""
        self.act(WAIT_WORDS, count=words, pause=True, comment=f"readout has sent {words} words")

    def wait_readout(self):
        self.act(WAIT_READOUTS, count=len(self.chip.readouts), pause=True, comment="readout ends first")
        self.awaiting = False
        self.waited_words += READOUT_WORDS

    def cut_readout(self, words):
        """Wait until the running readout has sent some words; a reset is to cut it."""
        self.act(WAIT_WORDS, count=words, pause=True, comment=f"readout has sent {words} words")
        self.awaiting = False
        self.waited_words += words

    @property
    def next_cell(self):
        return len(self.cells)

    # BENCH ACTIONS

    def act(self, code, arg=0, value=0, count=0, mask=0, status=0, pause=False, concurrent=False, early=0,
            comment=""):
        word = code | count << 16 | status << 12 | (mask & 0xFFFFFFFF) << 32
        word |= PAUSE if pause else 0
        word |= CONCURRENT if concurrent else 0
        if early:
            word |= EARLY | early << 16
        self.actions.append((self.next_cell, word, arg & (2**64 - 1), value & (2**64 - 1), comment))

    def frame(self, op, address=0, data=0, status=OK, mask=0, value=0, pause=True, concurrent=False, early=0,
              tag=None, comment=""):
        """A ring frame; tag is the one its response slot is to carry, where that is another frame's."""
        self.tag = (self.tag + 1) & 0xFF
        word = op << 60 | self.tag << 48 | (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF)
        self.frames += 1
        if WRITE_REG <= op <= READ_LEVEL and status != CORE_IN_RESET:
            self.crossings += 1
        value &= 0xFFFFFFFF
        if tag is not None:
            value |= TAG_GIVEN | tag << 32
        self.act(RING, word, value, mask=mask, status=status, pause=pause, concurrent=concurrent,
                 early=early and -(-early * 36456 // self.fe_period_ps), comment=comment)
        return self.tag

    def write(self, address, data, status=OK, model_too=True, **options):
        if status == OK and address != model.ID and model_too:
            self.chip.write_reg(address, data)
        comment = options.pop("comment", f"write {REGISTER_NAMES.get(address, hex(address))} 0x{data:x}")
        return self.frame(WRITE_REG, address, data, status=status, comment=comment, **options)

    def read(self, address, mask=0xFFFFFFFF, value=None, status=OK, **options):
        if value is None:
            value = self.chip.read_reg(address) if status == OK else 0
        comment = options.pop("comment", f"read {REGISTER_NAMES.get(address, hex(address))}")
        return self.frame(READ_REG, address, mask=mask, value=value, status=status, comment=comment, **options)

    def clear_events(self, bits, mask=0x3F, comment=""):
        """Write 1 to some EVENTS bits, then read them cleared and the others kept."""
        self.write(model.EVENTS, bits, comment=comment or f"clear EVENTS 0x{bits:02x}")
        self.read(model.EVENTS, mask=mask, comment="the bits written are clear, the others kept")
        self.irq(self.chip.irq)

    def poll(self, address, mask, value, tries=20, comment=""):
        self.frames += 6
        self.polled = True
        self.act(POLL_REG, address, value, count=tries, mask=mask, pause=True,
                 comment=comment or f"poll {REGISTER_NAMES.get(address, hex(address))}")

    def check(self, address, mask, comment=""):
        """A read compared at once, not when later frames bring its response out."""
        self.poll(address, mask, self.chip.read_reg(address), tries=1, comment=comment)

    def hold(self):
        self.write(model.CONTROL, model.RUN | model.HOLD, comment="hold the pipeline")
        self.poll(model.STATUS, model.HELD, model.HELD, comment="wait for HELD")

    def soft_reset(self, core=False, fe=False, **options):
        if core:
            self.chip.core_reset()
            self.crossings = 0
            self.polled = False
        if fe:
            self.chip.fe_reset()
        bits = int(core) | int(fe) << 1
        self.frame(RESET, data=bits, comment=options.pop("comment", f"soft reset bits {bits:02b}"), **options)

    def chip_reset(self, pins=None, comment="rst_n"):
        """pins, if given, are applied to the test pins while rst_n is low."""
        self.chip.chip_reset()
        self.crossings = 0
        self.polled = False
        value = 0 if pins is None else PINS_IN_RESET | pins
        self.act(CHIP_RESET, 400, value, pause=True, comment=comment)

    def make_crossings(self, parity, **options):
        """One READ of ID if needed, so the count of commands since the last handshake reset has this parity."""
        if self.polled:
            raise RuntimeError(f"{self.name}: a poll since the last reset leaves the count of commands open")
        if self.crossings % 2 != parity:
            self.read(model.ID, comment="read ID for the parity of commands crossed", **options)

    def tap_ir(self, instruction, concurrent=False, comment=""):
        self.extra_ns += 12 * 100.0
        self.act(TAP_IR, instruction, concurrent=concurrent, comment=comment or f"instruction {instruction:04b}")

    def tap_dr(self, length, data=0, mask=0, value=0, concurrent=False, comment=""):
        self.extra_ns += (length + 6) * 100.0
        self.act(TAP_DR, data, value, count=length, mask=mask, concurrent=concurrent,
                 comment=comment or f"data register, {length} bits")

    def tap_poll(self, length, mask, value, tries=60, comment=""):
        self.extra_ns += 4 * (length + 6) * 100.0
        self.act(TAP_POLL, tries << 32, value, count=length, mask=mask,
                 comment=comment or f"poll data register for 0x{value:x}")

    def bist_start(self, select=ALL_MACROS, concurrent=False, comment="start BIST"):
        self.tap_ir(IR_BIST_CONTROL, concurrent=concurrent)
        self.tap_dr(16, 1 << 14 | select, concurrent=concurrent, comment=comment)

    def wait_core(self, cycles, comment=""):
        self.extra_ns += cycles * 9.943
        self.act(WAIT_CORE, cycles, pause=True, comment=comment or f"wait {cycles} core cycles")

    def irq(self, level, comment=""):
        self.act(IRQ, count=int(level), comment=comment or f"irq is {int(level)}")

    def fe_hold(self, level, comment=""):
        self.act(HOLD, count=int(level), comment=comment or f"fe_hold is {int(level)}")

    def join(self):
        self.act(JOIN, pause=True, comment="transfers after the reset are done")

    def test_pins(self, pins, comment=""):
        self.act(TEST_PINS, pins, pause=True, comment=comment or f"test_mode {pins & 1}, scan_en {pins >> 1 & 1}")

    def core_clock(self, running, comment=""):
        self.act(CORE_CLOCK, count=int(running), pause=True,
                 comment=comment or f"core_clk {'runs' if running else 'stops'}")

    def stall(self, resume, comment=""):
        """The stream runs until fe_hold stops it, and the cells not sent before resume are dropped."""
        self.act(STALL, resume, comment=comment or f"fe_hold stops the stream; resume at cell {resume}")

    def ignore_hold(self, count, comment=""):
        self.act(IGNORE_HOLD, count=count, comment=comment or f"the FPGA ignores fe_hold for {count} cells")

    def fe_clock(self, running, delay_ns=0, concurrent=False, comment=""):
        """fe_clk stops or runs again, delay_ns after the action starts."""
        self.extra_ns += delay_ns
        self.act(FE_CLOCK, delay_ns, count=int(running), pause=not concurrent, concurrent=concurrent,
                 comment=comment or f"fe_clk {'runs' if running else 'stops'}")

    def bist_end(self, select=ALL_MACROS):
        """The model's end of BIST, which clears every macro, less the tables left out of the run."""
        classes = self.chip.classes.copy()
        levels = self.chip.levels.copy()
        self.chip.bist_end()
        if not select & LEVEL_MACRO:
            self.chip.levels[...] = levels
        if not select & CLASS_MACRO:
            self.chip.classes[...] = classes

    # HOST SEQUENCES

    def configure(self, sig, start=0, period=2, chan_shift=4, irq_enable=0, pause=True, levels=True):
        """Registers, tables and the start of accumulation, as after a reset.

        Without pause the stream goes on meanwhile: the cells wait in the FIFO
        behind TABLES_STALE, and the writes take effect at the first mark.
        """
        values = {model.WINDOW_START: start, model.PERIOD: period, model.CHAN_SHIFT: chan_shift,
                  model.IRQ_ENABLE: irq_enable}
        for name, data in sig.register_values().items():
            values[getattr(model, name)] = data
        for address, data in sorted(values.items()):
            self.write(address, data, pause=pause)
        self.load_tables(sig, start, pause, levels)
        self.write(model.EVENTS, 0x3F, pause=pause, comment="clear the events and TABLES_STALE")
        self.write(model.CONTROL, model.RUN, pause=pause)

    def load_tables(self, sig, start, pause=True, levels=True):
        # Every 50th carrier is tracked for the channel alone, every 97th skipped.
        j = np.arange(CARRIERS)
        classes = np.ones(CARRIERS, dtype=np.int64)
        classes[j % 50 == 7] = 2
        classes[j % 97 == 3] = 0
        words = signal.class_map(classes)
        used = -(-min(CARRIERS, max(0, sig.symbol_cells - start)) // 16)
        for word in range(used):
            self.chip.write_class(word, words[word])
            self.frame(WRITE_CLASS, word, words[word], pause=pause, comment=f"class word {word}")
        table = signal.level_table(sig.order, sig.rotation_deg)
        bins = range(256) if Case.level_bins is None else sorted(Case.level_bins)
        bins = bins if levels else []
        for word in bins:
            self.chip.write_level(word, table[word])
            self.frame(WRITE_LEVEL, word, table[word], pause=pause, comment=f"level word {word}")

    # FILES

    def settle(self):
        if self.awaiting:
            self.wait_readout()
        self.read(model.EVENTS, mask=model.FIFO_OVERFLOW, value=0, comment="no cell was dropped")

    def end(self):
        self.act(END, pause=True, comment="end")

    def finish(self):
        self.settle()
        self.end()

    def readouts(self):
        readouts = self.chip.readouts
        return readouts if self.compared is None else readouts[:self.compared]

    def estimate_us(self):
        fe = self.fe_period_ps / 1000.0
        ns = (len(self.cells) + self.waited_words) * fe + self.frames * FRAME_NS + self.extra_ns
        return ns / 1000.0

    def save(self):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        readouts = self.readouts()
        watchdog = int(1.5 * self.estimate_us()) + 1000
        (folder / "settings.hex").write_text(f"{self.fe_period_ps:08x} // fe_clk period in ps\n"
                                             f"{watchdog:08x} // watchdog in us\n")
        (folder / "cells.hex").write_text("".join(f"{cell:06x}\n" for cell in self.cells))
        lines = [f"{trigger:08x} {word:016x} {arg:016x} {value:016x} // {comment}\n"
                 for trigger, word, arg, value, comment in self.actions]
        (folder / "actions.hex").write_text("".join(lines))
        words = [f"{int(last) << 16 | word:05x}\n" for readout in readouts for word, last in readout]
        (folder / "expect.hex").write_text("".join(words))
        print(f"{self.name}: {len(self.cells)} cells, {len(self.actions)} actions, {self.frames} ring frames "
              f"({self.level_words} level words), {len(readouts)} readouts, about {self.estimate_us():.0f} us")


# RUNS

def workload():
    """Sustained 8K traffic at the interface rate, with one readout."""
    case = Case("workload")
    sig = signal.Signal(symbol_cells=6817, dx=12, dy=2, amplitude=7 / 4, order=64,
                        rotation_deg=signal.DVB_T2_ROTATION[64], gain=100.0,
                        taps=((0, 1.0), (9, 0.3 + 0.2j, 0.01)), snr_db=32, seed=11)
    case.configure(sig, start=0, period=2)
    case.act(TIME_MARK, count=0, comment="sustained traffic starts")
    case.send(sig, 0, 10, wait=False)
    case.act(TIME_MARK, count=1, comment="sustained traffic ends")

    # The model takes the symbols sent during the readout, the chip does not.
    case.compared = 1
    case.awaiting = False
    case.act(WAIT_READOUTS, count=1, pause=True, comment="first readout")
    case.finish()
    return case


def throughput():
    """Cells offered faster than the core takes them, so fe_hold throttles the port, with a readout compared."""
    case = Case("throughput", fe_period_ps=16000)
    sig = signal.Signal(symbol_cells=512, dx=3, dy=2, amplitude=4 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (6, 0.3 - 0.2j, 0.01)), snr_db=30, seed=21)

    # The readout comes after the counting window, so that it does not stop the stream there.
    case.configure(sig, start=96, period=23)
    case.act(THROUGHPUT, 3000, 20000, concurrent=True, comment="count cells over 20000 core cycles")
    case.send(sig, 0, 28)
    case.join()
    case.finish()
    return case


def bist():
    """TAP registers, BIST refused and accepted, tables reloaded, BIST on a subset, traffic resumed."""
    case = Case("bist")
    sig = signal.Signal(symbol_cells=512, dx=6, dy=2, amplitude=4 / 3, order=4,
                        rotation_deg=signal.DVB_T2_ROTATION[4], gain=100.0,
                        taps=((0, 1.0), (3, 0.4j, 0.02)), snr_db=28, seed=31)

    # TAP registers, sampled as a tester does
    case.tap_dr(32, mask=0xFFFFFFFF, value=IDCODE, comment="IDCODE after Test-Logic-Reset")
    case.tap_ir(IR_BYPASS)
    case.tap_dr(9, 0x1A5, mask=0x1FF, value=0x14A, comment="BYPASS delays by one bit and captures 0")
    case.tap_ir(0b0000, comment="EXTEST selects BYPASS")
    case.tap_dr(4, 0b1011, mask=0xF, value=0b0110, comment="one-bit register")
    case.tap_ir(IR_IDCODE)
    case.tap_dr(32, mask=0xFFFFFFFF, value=IDCODE, comment="IDCODE")

    # reset values
    for address in sorted(model.RESET_VALUES):
        case.read(address, comment=f"{REGISTER_NAMES.get(address, hex(address))} after rst_n")
    case.read(model.STATUS, mask=0xFFFF0000 | model.HELD | model.STATUS_TABLES_STALE | model.BIST_ACTIVE)
    case.read(model.EVENTS)
    case.write(model.ID, 0, status=BAD_COMMAND, comment="ID is read-only")
    case.read(0x1F, mask=0, status=BAD_COMMAND, comment="no register at 0x1F")
    case.frame(READ_LEVEL, 5, mask=0, comment="tables are read while held")

    case.configure(sig, start=96, period=3, irq_enable=model.BIST_DONE | model.READOUT_DONE)
    case.frame(WRITE_LEVEL, 9, 0, status=REFUSED_NOT_HELD, comment="no table write while cells flow")
    case.send(sig, 0, 6)

    # refused while cells flow
    case.bist_start(comment="start BIST without hold")
    case.tap_ir(IR_BIST_STATUS)
    case.tap_poll(18, BIST_REFUSED | BIST_RUNNING, BIST_REFUSED, comment="refused, not running")
    case.read(model.STATUS, mask=model.BIST_ACTIVE, value=0, comment="no BIST")
    case.send(sig, 6, 1)

    # accepted while held, with the period complete
    case.hold()
    case.act(BIST_RUN, ALL_MACROS, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True,
             comment="BIST on all 14 macros")
    case.bist_end()
    case.irq(1, comment="irq from BIST_DONE")
    case.read(model.EVENTS, comment="BIST_DONE, TABLES_STALE and PERIOD_RESTARTED")
    case.read(model.STATUS, mask=0xFFFF0000 | model.HELD | model.STATUS_TABLES_STALE | model.BIST_ACTIVE,
              comment="the period is abandoned")
    case.write(model.CONTROL, model.RUN, comment="release HOLD, TABLES_STALE keeps the pipeline")
    case.read(model.STATUS, mask=model.HELD | model.STATUS_TABLES_STALE | model.BIST_ACTIVE)
    case.frame(READ_LEVEL, 40, mask=0xFFFFFFFF, value=0, comment="BIST leaves the level table at zero")

    # reload and resume
    case.load_tables(sig, 96)
    case.frame(READ_CLASS, 1, mask=0xFFFFFFFF, value=case.chip.read_class(1), comment="class word 1 reads back")
    case.clear_events(model.BIST_DONE, comment="clear BIST_DONE alone")
    case.clear_events(model.TABLES_STALE | model.PERIOD_RESTARTED, comment="clear TABLES_STALE and PERIOD_RESTARTED")
    case.send(sig, 7, 9)
    case.wait_readout()
    case.irq(1, comment="irq from READOUT_DONE")
    case.read(model.EVENTS, mask=0x3F)
    case.clear_events(model.READOUT_DONE, comment="clear READOUT_DONE alone")
    case.send(sig, 16, 2)

    # A run without the tables keeps them, and reports on its own macros alone.
    # The period is complete, and no table write breaks the history here.
    subset = ALL_MACROS & ~(LEVEL_MACRO | CLASS_MACRO)
    case.hold()
    case.act(BIST_RUN, subset, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True,
             comment="BIST without the level table and class map")
    case.bist_end(subset)
    case.irq(1, comment="irq from BIST_DONE")
    for word in (0, 1, 7):
        case.frame(READ_CLASS, word, mask=0xFFFFFFFF, value=case.chip.read_class(word),
                   comment=f"class word {word} kept")
    used = int(np.flatnonzero(case.chip.levels)[0])
    case.frame(READ_LEVEL, used, mask=0xFFFFFFFF, value=case.chip.read_level(used), comment=f"level word {used} kept")
    case.read(model.STATUS, mask=0xFFFF0000, comment="the period is abandoned")
    case.clear_events(model.BIST_DONE | model.PERIOD_RESTARTED, comment="clear BIST_DONE and PERIOD_RESTARTED")
    case.clear_events(model.TABLES_STALE, comment="clear TABLES_STALE alone")
    case.write(model.CONTROL, model.RUN)
    case.send(sig, 18, 8)
    case.wait_readout()
    case.read(model.EVENTS, mask=0x3F)
    case.finish()
    return case


def reset_chip():
    """rst_n in mid-traffic and during BIST, with a transfer on every port at once after it; scan shift."""
    case = Case("reset_chip")
    sig = signal.Signal(symbol_cells=384, dx=8, dy=2, amplitude=7 / 3, order=4, gain=110.0,
                        taps=((0, 1.0), (2, 0.2 - 0.3j)), snr_db=34, frame_len=20, seed=41)
    case.configure(sig, start=80, period=2)
    case.send(sig, 0, 5)
    case.send(sig, 5, cells=200)

    # mid-traffic: the first cell after fe_hold falls is the frame mark
    case.chip_reset()
    case.read(model.ID, concurrent=True, pause=False, comment="ring frame at once")
    case.bist_start(concurrent=True, comment="TAP command at once")
    case.configure(sig, start=80, period=2, pause=False)
    case.join()
    case.tap_ir(IR_BIST_STATUS)
    case.tap_poll(18, BIST_REFUSED | BIST_RUNNING | BIST_DONE, BIST_REFUSED, comment="BIST refused after rst_n")
    case.send(sig, 20, 7)
    case.wait_readout()

    # during a BIST run started through the TAP
    case.hold()
    case.bist_start()
    case.wait_core(3000, comment="BIST runs")
    case.read(model.STATUS, mask=model.BIST_ACTIVE, value=model.BIST_ACTIVE, comment="BIST running")
    case.chip_reset(comment="rst_n during BIST")
    case.read(model.ID, concurrent=True, pause=False, comment="ring frame at once")
    case.tap_dr(18, concurrent=True, comment="TAP scan at once")
    case.configure(sig, start=80, period=2, pause=False)
    case.join()
    case.tap_poll(18, BIST_RUNNING, 0, comment="the run stopped")
    case.send(sig, 40, 7)
    case.wait_readout()
    case.read(model.STATUS, mask=model.BIST_ACTIVE, value=0, comment="no BIST")
    case.read(model.EVENTS, mask=model.BIST_DONE, comment="no BIST_DONE")
    case.settle()

    # Table writes made while the chains shift must not land. The chains of a
    # scan-inserted netlist scramble every register here, so nothing is compared
    # until rst_n, which is asserted before scan_en falls.
    used = int(np.flatnonzero(case.chip.levels)[0])
    case.hold()
    case.test_pins(TEST_MODE | SCAN_EN, comment="scan shift")
    case.frame(WRITE_CLASS, 2, ~case.chip.read_class(2), comment="class word 2 while shifting")
    case.frame(WRITE_LEVEL, used, ~case.chip.read_level(used), comment=f"level word {used} while shifting")
    case.wait_core(200)
    case.chip_reset(pins=0, comment="rst_n, then scan_en and test_mode fall")
    case.poll(model.STATUS, model.HELD, model.HELD, comment="held after rst_n")
    case.frame(READ_CLASS, 2, mask=0xFFFFFFFF, value=case.chip.read_class(2), comment="class word 2 kept")
    case.frame(READ_LEVEL, used, mask=0xFFFFFFFF, value=case.chip.read_level(used), comment=f"level word {used} kept")
    case.end()
    return case



# CASES OF THE OWN BENCH BUILDS
# Run only by make bench-macros, with tb/mer_sram_check.sv bound into every
# SRAM wrapper, and by make bench-observe; the sign-off bench does not run them.

def scan_macros():
    """The bank sweep, traffic and a BIST start while scan_en and test_mode are high, every macro pin watched."""
    case = Case("scan_macros")
    sig = signal.Signal(symbol_cells=384, dx=8, dy=2, amplitude=7 / 3, order=4, gain=110.0,
                        taps=((0, 1.0), (2, 0.2 - 0.3j)), snr_db=34, frame_len=20, seed=43)

    # rst_n ends in shift, so the sweep of both accumulator banks runs there
    case.chip_reset(pins=TEST_MODE | SCAN_EN, comment="rst_n released in scan shift: the bank sweep runs")
    case.bist_start(comment="BIST start in shift")
    case.wait_core(3000, comment="sweep and BIST time in shift")
    case.chip_reset(pins=0, comment="rst_n, then scan_en and test_mode fall")

    # traffic into the accumulators when shift begins; no period ends in it
    case.configure(sig, start=80, period=8)
    case.send(sig, 0, 2)
    case.test_pins(TEST_MODE | SCAN_EN, comment="scan shift in mid-traffic")
    case.send(sig, 2, 2)
    case.wait_core(2000, comment="traffic in shift")
    case.chip_reset(pins=0, comment="rst_n, then scan_en and test_mode fall")
    case.poll(model.STATUS, model.HELD, model.HELD, comment="held after rst_n")
    case.end()
    return case


def bist_collars():
    """With +read_fault: read bit 0 of every macro stuck at 0, and BIST reports all 14 macros failing."""
    case = Case("bist_collars")
    case.hold()
    case.act(BIST_RUN, ALL_MACROS, BIST_DONE | ALL_MACROS, mask=0x3FFFF, pause=True,
             comment="BIST on all 14 macros, each with a stuck read bit")
    case.bist_end()
    case.end()
    return case


def capture_macros():
    """Traffic, a readout, the bank sweep, reset requests and BIST while test_mode is high and scan_en low."""
    case = Case("capture_macros")
    sig = signal.Signal(symbol_cells=384, dx=8, dy=2, amplitude=7 / 3, order=4, gain=110.0,
                        taps=((0, 1.0), (2, 0.2 - 0.3j)), snr_db=34, frame_len=20, seed=47)

    # rst_n ends in capture, so the sweep of both accumulator banks runs there
    case.chip_reset(pins=TEST_MODE, comment="rst_n released in capture mode: the bank sweep runs")
    case.configure(sig, start=80, period=2)
    case.send(sig, 0, 7)
    case.wait_readout()

    # The synchronizers take rst_n alone in test mode, so these requests reset nothing.
    case.frame(RESET, data=0b01, comment="core soft reset bit, held off by test_mode")
    case.frame(RESET, data=0b10, comment="front-end soft reset bit alone")
    case.frame(RESET, data=0b00, comment="soft reset bits cleared")
    case.act(TAP_RESET, 1000, comment="tap_trst_n, held off by test_mode")

    case.hold()
    case.act(BIST_RUN, ALL_MACROS, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True,
             comment="BIST on all 14 macros in capture mode")
    case.bist_end()
    case.chip_reset(pins=0, comment="rst_n, then test_mode falls")
    case.poll(model.STATUS, model.HELD, model.HELD, comment="held after rst_n")
    case.end()
    return case

def reset_tap():
    """tap_trst_n alone, in mid-traffic and during a BIST run."""
    case = Case("reset_tap")
    # A weak signal keeps |H|^2 near 2^20, where its low bits reach the equalizer's reciprocal.
    sig = signal.Signal(symbol_cells=400, dx=4, dy=2, amplitude=4 / 3, order=16, gain=15.0,
                        taps=((0, 1.0), (5, 0.25 + 0.1j, 0.03)), snr_db=33, frame_len=30, seed=51)
    case.configure(sig, start=80, period=2)
    case.send(sig, 0, 3)
    case.send(sig, 3, cells=100)

    # traffic goes on through the TAP reset
    case.act(TAP_RESET, 300, comment="tap_trst_n")
    case.tap_dr(32, mask=0xFFFFFFFF, value=IDCODE, concurrent=True, comment="IDCODE at once")
    case.read(model.ID, concurrent=True, pause=False, comment="ring frame at once")
    case.send(sig, 3, 4, tail=100)
    case.wait_readout()

    # a run in progress completes and reports again
    case.hold()
    case.bist_start()
    case.tap_dr(16, mask=0xFFFF, value=1 << 14 | ALL_MACROS, comment="Capture-DR reads the start's word")
    case.wait_core(1780, comment="BIST runs")
    case.act(TAP_RESET, 300, comment="tap_trst_n during BIST")
    case.tap_dr(32, mask=0xFFFFFFFF, value=IDCODE, comment="IDCODE at once")
    case.tap_ir(IR_BIST_CONTROL)
    case.tap_dr(16, mask=0xFFFF, value=0, comment="Capture-DR reads 0 until the next start")
    case.tap_ir(IR_BIST_STATUS)
    case.tap_poll(18, 0x3FFFF, BIST_PASS | BIST_DONE, tries=200, comment="the run completes and passes")
    case.chip.bist_end()
    case.read(model.EVENTS, mask=model.BIST_DONE | model.TABLES_STALE)
    case.load_tables(sig, 80)
    case.write(model.EVENTS, 0x3F, comment="clear the events and TABLES_STALE")
    case.wait_core(12000, comment="time for a second run")
    case.read(model.EVENTS, mask=model.BIST_DONE, comment="no second BIST")
    case.read(model.STATUS, mask=model.BIST_ACTIVE, value=0)
    case.write(model.CONTROL, model.RUN)
    case.send(sig, 30, 7)
    case.wait_readout()
    case.finish()
    return case


def reset_tap_start():
    """tap_trst_n with a BIST start on its way to the core, then a start that runs."""
    case = Case("reset_tap_start")
    subset = ALL_MACROS & ~(LEVEL_MACRO | CLASS_MACRO)
    case.hold()

    # core_clk stops to keep the start on its way
    case.core_clock(False)
    case.bist_start(subset, comment="start BIST with core_clk stopped")
    case.act(TAP_RESET, 300, comment="tap_trst_n with the start in flight")
    case.core_clock(True)
    case.wait_core(100)
    case.read(model.STATUS, mask=model.BIST_ACTIVE, value=0, comment="the start was dropped")
    case.tap_ir(IR_BIST_CONTROL)
    case.tap_dr(16, mask=0xFFFF, value=0, comment="Capture-DR reads 0 until the next start")

    # the next start runs
    case.act(BIST_RUN, subset, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True, comment="BIST after tap_trst_n")
    case.bist_end(subset)
    case.read(model.EVENTS, mask=model.BIST_DONE)
    case.end()
    return case


def reset_core():
    """Core soft reset during symbol 21 with Dy = 4, and during a readout."""
    case = Case("reset_core")
    sig = signal.Signal(symbol_cells=448, dx=4, dy=4, amplitude=7 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (3, -0.2 + 0.2j, 0.02)), snr_db=31, frame_len=32, seed=61)
    case.configure(sig, start=80, period=20)
    case.send(sig, 0, 21)
    case.send(sig, 21, cells=150)

    # An odd count of crossed commands leaves the request toggle at 1.
    case.make_crossings(0, pause=False)
    case.write(model.IRQ_ENABLE, 0x3F, pause=False, comment="last command before the reset")
    case.send(sig, 21, cells=300, tail=150)
    case.soft_reset(core=True, early=150, comment="core soft reset in symbol 21")
    case.read(model.ID, status=CORE_IN_RESET, comment="ring frame during the reset")
    case.fe_hold(1, comment="no cell is taken during the reset")
    case.bist_start(comment="TAP command during the reset")
    case.soft_reset(comment="release")
    case.read(model.IRQ_ENABLE, pause=False, comment="at once: IRQ_ENABLE not written again")
    case.tap_ir(IR_BIST_STATUS, concurrent=True)
    case.tap_dr(18, mask=BIST_REFUSED | BIST_RUNNING, value=BIST_REFUSED, concurrent=True,
                comment="TAP scan at once: the start was refused")
    case.irq(0, comment="no irq from a replayed IRQ_ENABLE")
    case.configure(sig, start=80, period=3, pause=False)
    case.join()

    # Nothing is taken before the next frame mark.
    case.send(sig, 21, tail=300)
    case.send(sig, 22, 10)
    case.read(model.STATUS, mask=model.FRAME_LOCKED, comment="not locked before the frame mark")
    case.send(sig, 32, 1)
    case.read(model.STATUS, mask=model.FRAME_LOCKED, comment="locked")
    case.send(sig, 33, 10)

    # in mid-readout
    case.cut_readout(3000)
    case.chip.abandon_readout()
    case.soft_reset(core=True, comment="core soft reset in mid-readout")
    case.soft_reset(comment="release")
    case.read(model.ID, pause=False, comment="ring frame at once")
    case.configure(sig, start=80, period=3, pause=False)
    case.send(sig, 64, 11)
    case.settle()

    # The cell FIFO is filled with frame marks behind HOLD. After a core reset
    # no cell is sent, so the tracker can only lock on what the FIFO kept.
    case.hold()
    case.stall(case.next_cell + 32)
    case.queue_marks(32)
    case.fe_hold(1, comment="the cell FIFO is full")
    case.soft_reset(core=True, comment="core soft reset with the cell FIFO full")
    case.soft_reset(comment="release")
    case.write(model.EVENTS, model.TABLES_STALE, comment="clear TABLES_STALE, the pipeline runs")
    case.wait_core(1000)
    case.read(model.STATUS, mask=model.FRAME_LOCKED | model.HELD, value=0, comment="no frame mark was left behind")
    case.fe_hold(0, comment="both FIFO sides are empty")

    # A frame loaded while a command is pending is not executed, and its slot
    # keeps the pending response. core_clk stops to keep the command pending.
    case.write(model.IRQ_ENABLE, model.FIFO_OVERFLOW)
    case.core_clock(False)
    pending = case.read(model.IRQ_ENABLE, mask=0, status=PENDING, comment="pending while core_clk stands")
    case.write(model.IRQ_ENABLE, 0x3F, model_too=False, mask=0xFFFFFFFF, value=model.FIFO_OVERFLOW, tag=pending,
               comment="loaded too soon, so not executed")
    case.core_clock(True)
    case.read(model.IRQ_ENABLE, comment="IRQ_ENABLE was not written")

    # In capture mode the reset synchronizers follow rst_n alone, so the core
    # soft reset bit acts only when test_mode falls, with the command in flight.
    case.test_pins(TEST_MODE, comment="capture mode")
    case.soft_reset(core=True, comment="core soft reset bit, held off by test_mode")
    case.core_clock(False)
    case.read(model.ID, mask=0, status=REFUSED_RESET, comment="in flight when the core enters reset")
    case.test_pins(0, comment="mission mode: the core enters reset")
    case.read(model.ID, status=CORE_IN_RESET, comment="loaded during the reset")
    case.core_clock(True)
    case.soft_reset(comment="release")
    case.end()
    return case


def reset_fe():
    """Front-end soft reset in mid-traffic, in mid-readout and in a readout's last words."""
    case = Case("reset_fe")
    sig = signal.Signal(symbol_cells=512, dx=6, dy=2, amplitude=4 / 3, order=64, gain=95.0,
                        taps=((0, 1.0), (4, 0.3, 0.01)), snr_db=35, frame_len=20, seed=71)
    case.configure(sig, start=96, period=2, irq_enable=model.READOUT_ABANDONED)
    case.send(sig, 0, 4)
    case.send(sig, 4, cells=300)

    # mid-traffic: the first cell after fe_hold falls is the frame mark
    case.soft_reset(fe=True, early=150, comment="front-end soft reset in mid-symbol")
    case.read(model.ID, comment="the ring works during the reset")
    case.fe_hold(1, comment="no cell is taken during the reset")
    case.soft_reset(comment="release")
    case.read(model.ID, pause=False, concurrent=True, comment="ring frame at once")
    case.tap_dr(32, concurrent=True, comment="TAP scan at once")
    case.send(sig, 20, 7)

    # mid-readout: abandoned, swept, and the next readout is consistent
    case.send(sig, 27, 3)
    case.cut_readout(5000)
    case.chip.abandon_readout()
    case.soft_reset(fe=True, comment="front-end soft reset in mid-readout")
    case.soft_reset(comment="release")
    case.irq(1, comment="irq from READOUT_ABANDONED")
    case.read(model.EVENTS, mask=model.READOUT_ABANDONED | model.READOUT_DONE | model.PERIOD_RESTARTED)
    case.clear_events(model.READOUT_ABANDONED, comment="clear READOUT_ABANDONED alone")
    case.clear_events(model.PERIOD_RESTARTED, comment="clear PERIOD_RESTARTED alone")
    case.write(model.EVENTS, 0x3F)
    case.send(sig, 40, 7)
    case.settle()

    # The FPGA overruns the cell FIFO with frame marks behind HOLD. After a
    # front-end reset the tracker can only lock on what the FIFO kept. The
    # symbol begun first leaves the read pointer off a multiple of 32, where a
    # read side that kept its pointer would see no word.
    case.send(sig, 47, cells=5)
    case.hold()
    case.ignore_hold(32)
    case.queue_marks(32)
    case.read(model.EVENTS, mask=model.FIFO_OVERFLOW, value=model.FIFO_OVERFLOW, comment="cells were dropped")
    case.soft_reset(fe=True, comment="front-end soft reset with the cell FIFO full")
    case.soft_reset(comment="release")
    case.write(model.CONTROL, model.RUN, comment="release HOLD")
    case.wait_core(1000)
    case.read(model.STATUS, mask=model.FRAME_LOCKED | model.HELD, value=0, comment="no frame mark was left behind")
    case.clear_events(model.FIFO_OVERFLOW, comment="clear FIFO_OVERFLOW alone")

    # Front-end soft resets in the last words of readouts, some of them while
    # every word left is already in the result FIFO or the port register.
    # The load falls on a ring_clk edge, so the count of words that never
    # appear may be one more or less than the one named.
    short = signal.Signal(symbol_cells=240, dx=8, dy=2, amplitude=4 / 3, order=64, gain=95.0,
                          taps=((0, 1.0), (4, 0.3, 0.01)), snr_db=35, frame_len=24, seed=72)
    for name, data in short.register_values().items():
        case.write(getattr(model, name), data)
    case.write(model.PERIOD, 1)
    case.write(model.EVENTS, 0x3F)
    for frame, missing in enumerate((2, 8, 14, 20)):
        case.send(short, 24 * frame, 6)
        case.cut_readout(READOUT_WORDS - missing - RESET_LEAD_WORDS)
        case.chip.abandon_readout()
        case.soft_reset(fe=True, comment=f"front-end soft reset {missing} words before the end of the readout")
        case.soft_reset(comment="release")
        case.check(model.EVENTS, model.READOUT_ABANDONED | model.READOUT_DONE, comment="abandoned, not done")
        case.write(model.EVENTS, 0x3F)

    # With fe_clk stopped the last word waits in the result FIFO, and exactly
    # one word is missing.
    case.send(short, 96, 6)
    case.cut_readout(READOUT_WORDS - 1)
    case.chip.abandon_readout()
    case.fe_clock(False)
    case.soft_reset(fe=True, comment="front-end soft reset with the last word waiting, fe_clk stopped")
    case.fe_clock(True)
    case.soft_reset(comment="release")
    case.check(model.EVENTS, model.READOUT_ABANDONED | model.READOUT_DONE, comment="abandoned, not done")
    case.write(model.EVENTS, 0x3F)
    case.send(short, 120, 7)
    case.finish()
    return case


def phases():
    """Dy = 4 periods with unequal pilot-phase counts, back to back and after restarts by host writes and BIST."""
    case = Case("phases")
    sig = signal.Signal(symbol_cells=320, dx=4, dy=4, amplitude=4 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (5, 0.25 - 0.2j, 0.02)), snr_db=31, frame_len=100, seed=111)
    values = dict(sig.register_values(), WINDOW_START=80)

    # six symbols: two each of phases 0 and 1, one each of 2 and 3
    case.configure(sig, start=80, period=6)
    case.send(sig, 0, 15)

    # The next period follows the readout without a break, so its counts
    # (two each of phases 3 and 0) show whether the readout cleared them.
    case.send(sig, 15, 7)

    # A rewrite of a history register breaks the period at the mark where the
    # stream waits. Each of the four reaches its mark after a different number
    # of core cycles.
    symbol = 22
    for name in ("PILOT_GAIN", "FRAME_PN", "PRBS_INIT", "WINDOW_START"):
        while case.chip.count == 0:
            case.send(sig, symbol)
            symbol += 1
        case.write(getattr(model, name), values[name], comment=f"rewrite {name} in mid-period")
        case.send(sig, symbol)
        symbol += 1
        case.read(model.EVENTS, mask=model.PERIOD_RESTARTED, comment="the period restarted")
        case.clear_events(model.PERIOD_RESTARTED, comment="clear PERIOD_RESTARTED")

    # The end of a BIST run without the tables breaks the history at the next
    # mark, and u_acc alone abandons the period.
    case.hold()
    subset = ALL_MACROS & ~(LEVEL_MACRO | CLASS_MACRO)
    case.act(BIST_RUN, subset, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True, comment="BIST without the tables")
    case.bist_end(subset)
    case.clear_events(model.BIST_DONE | model.PERIOD_RESTARTED | model.TABLES_STALE,
                      comment="clear BIST_DONE, PERIOD_RESTARTED and TABLES_STALE")
    case.write(model.PERIOD, 5)
    case.write(model.CONTROL, model.RUN)
    case.send(sig, symbol, 2)
    case.read(model.EVENTS, mask=model.PERIOD_RESTARTED, comment="no restart at the first mark after BIST")

    # five symbols: two of one phase, one each of the others
    case.send(sig, symbol + 2, 12)
    case.finish()
    return case


def reset_fifo():
    """Every FIFO side reset in traffic, with the other clock stopped where it would hide a kept pointer."""
    case = Case("reset_fifo")
    sig = signal.Signal(symbol_cells=288, dx=8, dy=2, amplitude=7 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (3, 0.2 - 0.1j, 0.01)), snr_db=32, frame_len=8, seed=101)
    # no readout before the first reset
    case.configure(sig, start=80, period=20)
    case.send(sig, 0, 8)
    case.send(sig, 8, cells=14)

    # Core soft reset in mid-traffic, a few cells after a frame mark. A cell
    # FIFO write side that kept its pointer would hand the mark on again.
    # After every reset below the stream runs again before fe_hold falls, so
    # that a cell is presented in the first fe_clk cycle with fe_hold low.
    case.soft_reset(core=True, early=150, comment="core soft reset after a frame mark")
    case.read(model.ID, status=CORE_IN_RESET, comment="ring frame during the reset")
    case.fe_hold(1, comment="no cell is taken during the reset")
    case.soft_reset(pause=False, concurrent=True, comment="release")
    case.read(model.ID, pause=False, concurrent=True, comment="ring frame at once")
    case.configure(sig, start=80, period=2, pause=False)
    case.send(sig, 8, cells=60, tail=14)
    case.join()
    case.read(model.STATUS, mask=model.FRAME_LOCKED, comment="not locked before the next frame mark")
    case.send(sig, 8, tail=60)
    case.send(sig, 9, 14)

    # Core soft reset in mid-readout with fe_clk stopped. A result FIFO read
    # side that kept its pointer would send stale words once fe_clk runs. The
    # cut at 610 words leaves that pointer near the start of its 32-word lap,
    # where it has the most stale words to send.
    case.cut_readout(610)
    case.chip.abandon_readout()
    case.fe_clock(False)
    case.soft_reset(core=True, comment="core soft reset in mid-readout, fe_clk stopped")
    case.read(model.ID, status=CORE_IN_RESET, comment="ring frame during the reset")
    case.fe_clock(True, delay_ns=7000, concurrent=True, comment="fe_clk runs once the reset is released")
    case.soft_reset(pause=False, concurrent=True, comment="release")
    case.read(model.ID, pause=False, concurrent=True, comment="ring frame at once")
    case.configure(sig, start=80, period=2, pause=False)

    # The 296 cells after the reset leave the cell FIFO's read pointer at 8, so
    # a pointer kept through the next reset would read all 16 words again.
    case.send(sig, 22, tail=276)
    case.send(sig, 23, cells=284)
    case.join()

    # Front-end soft reset with core_clk stopped and a frame mark waiting in
    # the cell FIFO. A read side that kept its pointer would take the mark.
    case.wait_core(50, comment="the cell FIFO drains")
    case.core_clock(False)
    case.stall(case.next_cell + 32, comment="cells wait in the cell FIFO")
    case.queue_cells(sig, 23, 4, tail=284)
    case.queue_cells(sig, 24, 28)
    case.soft_reset(fe=True, comment="front-end soft reset, core_clk stopped")
    case.fe_hold(1, comment="no cell is taken during the reset")
    case.soft_reset(comment="release")
    case.core_clock(True)
    case.read(model.STATUS, mask=model.FRAME_LOCKED, pause=False, concurrent=True,
              comment="at once: the waiting frame mark was dropped")
    case.send(sig, 24, tail=28)
    case.join()
    case.send(sig, 25, 14)

    # Front-end soft reset in mid-readout. A result FIFO write side that kept
    # its pointer would send stale words after the reset. The stream resumes
    # with a frame mark, so the cell taken in the first cycle decides where the
    # tracker locks.
    case.cut_readout(700)
    case.chip.abandon_readout()
    case.soft_reset(fe=True, comment="front-end soft reset in mid-readout")
    case.read(model.ID, comment="the ring works during the reset")
    case.fe_hold(1, comment="no cell is taken during the reset")
    case.soft_reset(pause=False, concurrent=True, comment="release")
    case.read(model.ID, pause=False, concurrent=True, comment="ring frame at once")
    case.send(sig, 40, 1)
    case.join()
    case.read(model.STATUS, mask=model.FRAME_LOCKED, comment="locked at the frame mark")
    case.read(model.EVENTS, mask=model.READOUT_ABANDONED | model.PERIOD_RESTARTED)
    case.clear_events(model.READOUT_ABANDONED | model.PERIOD_RESTARTED, comment="clear the events")
    case.send(sig, 41, 6)
    case.finish()
    return case


def breaks():
    """Breaks in a taken symbol before its first window cell is accumulated: front-end reset, early marks, BIST."""
    case = Case("breaks")
    sig = signal.Signal(symbol_cells=360, dx=8, dy=2, amplitude=4 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (3, 0.2 - 0.1j, 0.01)), snr_db=32, frame_len=36, seed=121)
    taken = 0xFFFF0000 | model.FRAME_LOCKED | model.HELD

    # Window start 308 lies between the columns 304 and 312, so the first
    # window cell of a symbol waits in the frequency interpolator until cell
    # 312 arrives. Each cut below falls after cell 309 of a taken symbol.
    case.configure(sig, start=308, period=5)
    case.send(sig, 0, 6)

    # front-end soft reset
    case.send(sig, 6, cells=310)
    case.soft_reset(fe=True, comment="front-end soft reset after cell 309 of taken symbol 6")
    case.soft_reset(comment="release")
    case.send(sig, 36, 3)
    case.send(sig, 39, cells=340)
    case.check(model.STATUS, taken, comment="l = 3 after the frame mark: nothing taken")
    case.send(sig, 39, tail=340)
    case.send(sig, 40, 9)

    # early frame mark
    case.send(sig, 49, cells=310)
    case.send(sig, 72, 3)
    case.send(sig, 75, cells=340)
    case.check(model.STATUS, taken, comment="l = 3 after the early frame mark: nothing taken")
    case.send(sig, 75, tail=340)
    case.send(sig, 76, 2)

    # early symbol mark, frame mark two symbols later
    case.send(sig, 78, cells=310)
    case.send(sig, 106, 5)
    case.send(sig, 111, cells=340)
    case.check(model.STATUS, taken, comment="l = 3 after the early symbol mark: nothing taken")
    case.send(sig, 111, tail=340)

    # New symbol length, frame and period, with the class words that the
    # longer window needs. Level words are those loaded above.
    sig = signal.Signal(symbol_cells=400, dx=8, dy=2, amplitude=4 / 3, order=16, gain=100.0,
                        taps=((0, 1.0), (5, 0.1 + 0.25j, 0.01)), snr_db=32, frame_len=60, seed=122)
    case.hold()
    case.configure(sig, start=200, period=3, levels=False)
    case.send(sig, 0, 5)

    # BIST on every macro but the tables, held while symbol 5 arrives
    select = ALL_MACROS & ~(LEVEL_MACRO | CLASS_MACRO)
    case.send(sig, 5, cells=90)
    case.hold()
    case.act(BIST_RUN, select, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True, comment="BIST in symbol 5")
    case.bist_end(select)
    case.write(model.EVENTS, 0x3F, comment="clear the events and TABLES_STALE")
    case.write(model.CONTROL, model.RUN)
    case.send(sig, 5, cells=240, tail=90)
    case.check(model.STATUS, taken, comment="symbol 5 is not taken after BIST")
    case.send(sig, 5, tail=240)
    case.send(sig, 6, 8)

    # BIST with the first window cell waiting for its right column
    case.wait_readout()
    case.write(model.WINDOW_START, 308)
    case.send(sig, 14, 5)
    case.send(sig, 19, cells=310)
    case.hold()
    case.act(BIST_RUN, select, BIST_PASS | BIST_DONE, mask=0x3FFFF, pause=True,
             comment="BIST with cell 308 of symbol 19 waiting")
    case.bist_end(select)
    case.write(model.EVENTS, 0x3F, comment="clear the events and TABLES_STALE")
    case.write(model.CONTROL, model.RUN)
    case.send(sig, 19, cells=340, tail=310)
    case.check(model.STATUS, taken, comment="symbol 19 is not taken after BIST")
    case.send(sig, 19, tail=340)
    case.send(sig, 20, 8)
    case.finish()
    return case


def window():
    """Dx = 24 and 32 at both window edges, a second pass moved to in mid-period."""
    case = Case("window")
    sig24 = signal.Signal(symbol_cells=4224, dx=24, dy=2, amplitude=7 / 3, order=16, gain=100.0,
                          taps=((0, 1.0), (20, 0.2 + 0.1j, 0.01)), snr_db=30, seed=81)
    sig32 = signal.Signal(symbol_cells=4224, dx=32, dy=2, amplitude=7 / 3, order=16, gain=100.0,
                          taps=((0, 1.0), (20, 0.2 + 0.1j, 0.01)), snr_db=30, seed=82)

    # first pass: columns 0 and 4128 lie outside the window 13 to 4108
    case.configure(sig24, start=13, period=2)
    case.send(sig24, 0, 8)

    # second pass, moved to while the period has one symbol
    case.write(model.WINDOW_START, 4109, comment="second pass, in mid-period")
    case.send(sig24, 8, 7)

    # the pilot pattern changes
    case.wait_readout()
    case.write(model.WINDOW_START, 13)
    for name in ("PILOT", "DX_RECIP"):
        case.write(getattr(model, name), sig32.register_values()[name])
    case.send(sig32, 15, 7)
    case.finish()
    return case


def frame():
    """P2-like frame-start symbols and a closing symbol, with Dy = 4."""
    case = Case("frame")
    sig = signal.Signal(symbol_cells=480, dx=3, dy=4, amplitude=4 / 3, order=4,
                        rotation_deg=signal.DVB_T2_ROTATION[4], gain=100.0,
                        taps=((0, 1.0), (6, 0.3j, 0.01)), snr_db=30, frame_len=15, frame_skip=2,
                        frame_close=True, start_amplitude=1.5, seed=91)

    # nothing is taken or read while PERIOD is 0
    case.configure(sig, start=96, period=0)
    case.send(sig, 0, 10)
    case.read(model.STATUS, mask=0xFFFF0000 | model.READOUT_ACTIVE, comment="no symbol taken")
    case.write(model.PERIOD, 8)
    case.send(sig, 10, 18)
    case.read(model.STATUS, mask=0xFFFF0000 | model.READOUT_ACTIVE, comment="the period is complete")

    # HOLD set during the readout stops the cells alone
    case.send(sig, 28)
    case.during_readout(2000)
    case.read(model.STATUS, mask=model.READOUT_ACTIVE, value=model.READOUT_ACTIVE)
    case.write(model.CONTROL, model.RUN | model.HOLD, comment="HOLD during the readout")
    case.poll(model.STATUS, model.HELD | model.READOUT_ACTIVE, model.HELD | model.READOUT_ACTIVE,
              comment="held, and the readout goes on")
    case.wait_readout()
    case.read(model.STATUS, mask=0xFFFF0000 | model.HELD | model.READOUT_ACTIVE, comment="read out and held")
    case.write(model.CONTROL, model.RUN)
    case.finish()
    return case


RUNS = {
    "workload": workload,
    "throughput": throughput,
    "bist": bist,
    "reset_chip": reset_chip,
    "reset_tap": reset_tap,
    "reset_core": reset_core,
    "reset_fe": reset_fe,
    "window": window,
    "frame": frame,
    "phases": phases,
    "reset_fifo": reset_fifo,
    "reset_tap_start": reset_tap_start,
    "breaks": breaks,
    "scan_macros": scan_macros,
    "bist_collars": bist_collars,
    "capture_macros": capture_macros,
}


def build(run):
    """Two passes: the first finds the level bins in use, the second writes the case."""
    recorded = set()
    energy = model.error_energy

    def recording(z_re, z_im, table):
        for z in (z_re, z_im):
            recorded.update(np.clip((np.asarray(z) >> 6) + 128, 0, 255).tolist())
        return energy(z_re, z_im, table)

    Case.level_bins = None
    model.error_energy = recording
    try:
        full = run()
    finally:
        model.error_energy = energy
    Case.level_bins = {b for used in recorded for b in range(max(used - 1, 0), min(used + 2, 256))}
    case = run()
    case.level_words = len(Case.level_bins)
    Case.level_bins = None
    if [r for r in case.readouts()] != [r for r in full.readouts()]:
        raise RuntimeError(f"{case.name}: the level bins found in the first pass are not enough")
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    options = parser.parse_args()
    for name in options.names or RUNS:
        build(RUNS[name]).save()


if __name__ == "__main__":
    main()
