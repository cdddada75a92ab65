#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes bench commands, stimulus and expected pixels
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import carry_save
import cdp_model as m

# -----------------------------------------------------------------------------
# Bench operations
# -----------------------------------------------------------------------------

OP_RING = 0x01
OP_RING_EITHER = 0x02
OP_RING_SEND = 0x03
OP_RING_EXPECT = 0x04
OP_RING_QUIET = 0x05
OP_RING_POLL = 0x06
OP_RING_FLUSH = 0x07
OP_RING_COLLECT = 0x08
OP_RING_SAME = 0x09
OP_EXPECT = 0x10
OP_PLAY = 0x11
OP_PLAY_WAIT = 0x12
OP_WAIT_RING = 0x21
OP_WAIT_NS = 0x22
OP_RESET = 0x30
OP_RESET_LATER = 0x31
OP_TICK_CLOCK = 0x40
OP_CLOCK_HOLD = 0x41
OP_SCAN_MODE = 0x42
OP_STEP_STD = 0x43
OP_RANDOM = 0x50
OP_LABEL = 0x70
OP_WATCHDOG = 0x71
OP_FIGURES = 0x80
OP_END = 0xFF

PLAY_BACKGROUND = 1 << 1
PLAY_NOW = 1 << 2
PLAY_FIGURES = 1 << 3
PLAY_BROADCAST = 1 << 4

RESET_CORE = 1
RESET_RING = 2

# Core cycles after rst_n rises in which the column bus is still ignored, from
# the two-stage release of the reset synchronizer
CORE_RELEASE_CYCLES = 2

FAST_PS = 1000
RESET_MIN_PS = 40000

RING_DONE = 1 << 30
RING_ERROR = 1 << 31
FRAME_ALL = 0xFFFFFFFF
FRAME_FLAGS = 0xFFFF0000

LEVEL_NAMES = ["top", "P0", "P1", "P2", "P3"]
REGISTER_NAMES = {
    m.REG_ID: "ID", m.REG_MODE: "MODE", m.REG_SCRATCH: "SCRATCH", m.REG_LINES: "LINES",
    m.REG_PEDESTAL: "PEDESTAL", m.REG_BLACK_CTRL: "BLACK_CTRL",
    m.REG_BLACK_MANUAL: "BLACK_MANUAL", m.REG_BLACK_MEASURED: "BLACK_MEASURED",
    m.REG_STATUS: "STATUS", m.REG_TABLE_VALID: "TABLE_VALID", m.REG_LINE_COUNT: "LINE_COUNT",
    m.REG_CAL_CTRL: "CAL_CTRL", m.REG_CAL_SELECT: "CAL_SELECT", m.REG_CAL_FRAMES: "CAL_FRAMES",
    m.REG_CAL_BASE: "CAL_BASE", m.REG_CAL_THRESHOLD: "CAL_THRESHOLD",
    m.REG_CAL_STATUS: "CAL_STATUS", m.REG_CAL_BAD_COLUMNS: "CAL_BAD_COLUMNS",
    m.REG_HIST_ADDR: "HIST_ADDR", m.REG_HIST_DATA: "HIST_DATA",
}


def ring_frame(write, level, address, data=0, done=0, error=0):
    return ((error << 31) | (done << 30) | (write << 29) | ((level & 7) << 26)
            | ((address & 0xFF) << 16) | (data & 0xFFFF))


def served(frame, data=None):
    """The frame as the target node returns it: hop 0, done, and read data."""
    frame = (frame & ~(7 << 26)) | RING_DONE
    if data is not None:
        frame = (frame & ~0xFFFF) | (data & 0xFFFF)
    return frame


def register_name(address):
    return REGISTER_NAMES.get(address, "%02X" % address)


# -----------------------------------------------------------------------------
# Column bus traffic
# -----------------------------------------------------------------------------

def idle(count):
    return [(0, None)] * count


class Scene:
    """Lane words of one partition's lines."""

    def __init__(self, lanes, mode, rng):
        self.lanes = lanes
        self.mode = mode
        self.rng = rng
        self.steps = -(-m.COLUMNS // lanes)

    def coarse_max(self):
        return 63 if self.mode == m.STANDARD else 31

    def fine_max(self):
        return 127 if self.mode == m.STANDARD else 63

    def random_pair(self, column, ob_count, overrange_rate):
        rng = self.rng
        reset = m.make_code(rng.randint(0, 1), rng.randint(0, self.fine_max()), self.mode)
        if column < ob_count:
            _, coarse, fine = m.split_code(reset, self.mode)
            fine = min(fine + rng.randint(0, 12), self.fine_max())
            signal = m.make_code(coarse, fine, self.mode)
        else:
            signal = m.make_code(rng.randint(0, self.coarse_max()),
                                 rng.randint(0, self.fine_max()), self.mode)
        if rng.random() < overrange_rate:
            if rng.random() < 0.5:
                signal |= 0x8000
            else:
                reset |= 0x8000
        return reset, signal

    def line(self, frame_start=False, line_start=True, ob_count=0, overrange_rate=0.01,
             steps=None, pairs=None, gap=0):
        """Cycles of one line; pairs(column) may override the lane words."""
        cycles = []
        for k in range(self.steps if steps is None else steps):
            resets = []
            signals = []
            for lane in range(self.lanes):
                column = self.lanes * k + lane
                pair = None
                if column >= m.COLUMNS:
                    pair = (0, 0)
                elif pairs is not None:
                    pair = pairs(column)
                if pair is None:
                    pair = self.random_pair(column, ob_count, overrange_rate)
                resets.append(pair[0])
                signals.append(pair[1])
            ctrl = m.CTRL_VALID
            if k == 0 and line_start:
                ctrl |= m.CTRL_LINE_START
                if frame_start:
                    ctrl |= m.CTRL_FRAME_START
            cycles.append((ctrl, resets))
            cycles.append((m.CTRL_VALID | m.CTRL_SIGNAL, signals))
            cycles.extend(idle(gap))
        return cycles

    def frame(self, lines, **options):
        cycles = []
        for number in range(lines):
            cycles.extend(self.line(frame_start=(number == 0), **options))
        return cycles


class FlatField:
    """Flat-field fine codes: each column spans its own fine range."""

    def __init__(self, lanes, mode, seed, lines):
        self.lanes = lanes
        self.mode = mode
        self.lines = lines
        self.rng = random.Random(seed)
        step = m.step_size(mode)
        width = m.bin_width(mode)
        fine_top = (64 if mode == m.FAST else 128) - 1
        self.ranges = []
        self.orders = []
        for column in range(m.COLUMNS):
            gain = self.rng.uniform(0.82, 1.18)
            shift = self.rng.uniform(-0.15, 0.15) * step
            low = int(round(step / 2 + shift))
            high = int(round(low + gain * step)) - 1
            low = max(low, width + 1)
            high = min(high, fine_top - width - 1)
            self.ranges.append((low, high))
            order = list(range(2 * lines))
            self.rng.shuffle(order)
            self.orders.append(order)
        self.overrange = set()

    def fine(self, column, sample):
        low, high = self.ranges[column]
        count = 2 * self.lines
        position = self.orders[column][sample]
        return low + (position * (high - low) + (count - 1) // 2) // (count - 1)

    def cycles(self, scene, frame_start=True):
        cycles = []
        coarse_max = scene.coarse_max()
        for number in range(self.lines):
            def pairs(column, number=number):
                reset = m.make_code(self.rng.randint(0, 1), self.fine(column, 2 * number), self.mode)
                signal = m.make_code(self.rng.randint(0, coarse_max),
                                     self.fine(column, 2 * number + 1), self.mode)
                if column in self.overrange:
                    return reset | 0x8000, signal
                return reset, signal
            cycles.extend(scene.line(frame_start=frame_start and number == 0, pairs=pairs))
        return cycles


# -----------------------------------------------------------------------------
# One bench run
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.slots = (lanes + 1) // 2
        self.steps = -(-m.COLUMNS // lanes)
        self.block = m.Block(lanes)
        self.rng = random.Random(seed)
        self.commands = []
        self.inputs = []
        self.expected = []

    # command list
    def command(self, op, a=0, b=0, c=0, d=0, text=""):
        self.commands.append((op, a & 0xFFFFFF, b & FRAME_ALL, c & FRAME_ALL, d & FRAME_ALL, text))

    def label(self, text):
        raw = text.encode("ascii")[:12].ljust(12, b" ")
        words = [int.from_bytes(raw[i:i + 4], "big") for i in (0, 4, 8)]
        self.command(OP_LABEL, 0, words[0], words[1], words[2], text)

    def watchdog(self, microseconds):
        self.command(OP_WATCHDOG, microseconds, text="watchdog %d us" % microseconds)

    # register ring
    def write(self, level, address, data):
        self.block.write(level, address, data)
        frame = ring_frame(1, level, address, data)
        self.command(OP_RING, 0, frame, served(frame), FRAME_ALL,
                     "write %s %s = %04X" % (LEVEL_NAMES[level], register_name(address), data))

    def write_all(self, address, data):
        for level in range(5):
            self.write(level, address, data)

    def write_partitions(self, address, data):
        for level in range(1, 5):
            self.write(level, address, data)

    def read(self, level, address, mask=None):
        if mask is None:
            mask = self.block.register_mask(level, address)
        value = self.block.read(level, address) & mask
        frame = ring_frame(0, level, address)
        self.command(OP_RING, 0, frame, served(frame, value), FRAME_FLAGS | mask,
                     "read %s %s & %04X == %04X" % (LEVEL_NAMES[level], register_name(address),
                                                    mask, value))
        return value

    def read_value(self, level, address, value, mask=0xFFFF, text=""):
        frame = ring_frame(0, level, address)
        self.command(OP_RING, 0, frame, served(frame, value & mask), FRAME_FLAGS | mask,
                     text or "read %s %s == %04X" % (LEVEL_NAMES[level], register_name(address),
                                                     value))

    def poll_idle(self, tries=4000):
        frame = ring_frame(0, 0, m.REG_CAL_STATUS)
        self.command(OP_RING_POLL, tries, frame, served(frame, 0), FRAME_FLAGS | m.CAL_BUSY,
                     "poll CAL_STATUS until not BUSY")

    def calibrate(self, command):
        self.write(0, m.REG_CAL_CTRL, command)
        if command != m.CAL_ACCUMULATE:
            self.poll_idle()

    # column bus stimulus
    def field(self, ctrl, words):
        if words is None:
            return ctrl
        value = ctrl
        for lane, word in enumerate(words[:self.lanes]):
            value |= word << (4 + 16 * lane)
        return value

    def segment(self, parts, broadcast=False):
        """Adds a segment; parts[p] = cycles of partition p, or one list when broadcast."""
        if broadcast:
            parts = [parts]
        length = max(len(cycles) for cycles in parts)
        start = len(self.inputs)
        expanded = []
        index = 0
        while index < length:
            cycle = [cycles[index] if index < len(cycles) else (0, None) for cycles in parts]
            if all(ctrl == 0 for ctrl, _ in cycle):
                repeat = 1
                while (index + repeat < length and repeat < 65536 and
                       all((cycles[index + repeat][0] if index + repeat < len(cycles) else 0) == 0
                           for cycles in parts)):
                    repeat += 1
                self.inputs.append((repeat - 1, [0] * len(parts)))
                expanded.append((repeat, [(0, None)] * 4))
                index += repeat
                continue
            fields = [self.field(ctrl, words) for ctrl, words in cycle]
            self.inputs.append((0, fields))
            full = cycle * 4 if broadcast else cycle
            expanded.append((1, [(ctrl, words if words is not None else [0] * self.lanes)
                                 for ctrl, words in full]))
            index += 1
        return (start, len(self.inputs) - start, expanded, broadcast)

    def play(self, segment, check=(0, 1, 2, 3), background=False, now=False, figures=False,
             repeat=1, drop=0, label=""):
        start, count, expanded, broadcast = segment
        beats = [[] for _ in range(m.PARTITIONS)]
        index = 0
        for _ in range(repeat):
            for times, entries in expanded:
                for _ in range(times):
                    if index >= drop:
                        for p, produced in enumerate(self.block.cycle(entries, index)):
                            beats[p].extend(produced)
                    index += 1
        for p in check:
            for beat in beats[p]:
                if m.UNKNOWN in beat.pixels:
                    raise ValueError("%s: checked pixels of P%d depend on unwritten coefficients"
                                     % (self.name, p))
            self.command(OP_EXPECT, p, len(self.expected), len(beats[p]),
                         text="expect P%d %d beats" % (p, len(beats[p])))
            for beat in beats[p]:
                self.expected.append(beat)
        flags = 0
        if background:
            flags |= PLAY_BACKGROUND
        if now:
            flags |= PLAY_NOW
        if figures:
            flags |= PLAY_FIGURES
        if broadcast:
            flags |= PLAY_BROADCAST
        self.command(OP_PLAY, flags, start, count, repeat,
                     "play %s%d entries x%d%s" % (label + " " if label else "", count, repeat,
                                                   " (background)" if background else ""))
        return beats

    def play_wait(self):
        self.command(OP_PLAY_WAIT, 0, text="wait for the play to end")

    # clocks and resets
    def reset(self, which, length_ps=RESET_MIN_PS, reference="tick"):
        if which & RESET_CORE:
            self.block.reset()
        self.command(OP_RESET, which, length_ps, 1 if reference == "ring" else 0,
                     text="reset %s for %d ps" % (self.reset_name(which), length_ps))

    def reset_later(self, which, delay_ps, length_ps=RESET_MIN_PS):
        if which & RESET_CORE:
            self.block.reset()
        self.command(OP_RESET_LATER, which, length_ps, 0, delay_ps,
                     text="reset %s for %d ps after %d ps" % (self.reset_name(which), length_ps,
                                                              delay_ps))

    @staticmethod
    def reset_name(which):
        names = []
        if which & RESET_CORE:
            names.append("rst_n")
        if which & RESET_RING:
            names.append("ring_rst_n")
        return "+".join(names)

    def tick_clock(self, mode):
        self.command(OP_TICK_CLOCK, mode, text="bench ticks on %s" %
                     ("clk_std" if mode == m.STANDARD else "clk_fast"))

    def wait_ring(self, count):
        self.command(OP_WAIT_RING, count, text="wait %d ring cycles" % count)

    def wait_ns(self, count):
        self.command(OP_WAIT_NS, count, text="wait %d ns" % count)

    def switch_mode(self, mode):
        """MODE at every level in blanking, then the bench follows."""
        for level in (4, 3, 2, 1, 0):
            self.write(level, m.REG_MODE, mode)
        self.wait_ns(200)
        self.tick_clock(mode)
        for level in range(5):
            self.read(level, m.REG_MODE)

    def scene(self, seed_offset=0, mode=None):
        return Scene(self.lanes, self.block.channels[0].mode if mode is None else mode,
                     random.Random(self.rng.random() + seed_offset))

    def reset_checks(self):
        """Every register of every level against its reset value."""
        for level in range(5):
            addresses = [m.REG_ID, m.REG_MODE, m.REG_SCRATCH]
            if level == 0:
                addresses += [m.REG_CAL_SELECT, m.REG_CAL_FRAMES, m.REG_CAL_BASE,
                              m.REG_CAL_THRESHOLD, m.REG_CAL_BAD_COLUMNS, m.REG_HIST_ADDR]
            else:
                addresses += [m.REG_LINES, m.REG_PEDESTAL, m.REG_BLACK_CTRL,
                              m.REG_BLACK_MANUAL, m.REG_BLACK_MEASURED, m.REG_STATUS,
                              m.REG_TABLE_VALID, m.REG_LINE_COUNT]
            for address in addresses:
                self.read(level, address)
        self.read(0, m.REG_CAL_STATUS)

    def end(self):
        self.command(OP_END, text="end")

    # files
    def write_files(self, folder, generator_line):
        os.makedirs(folder, exist_ok=True)
        pw = self.lanes * 16 + 4
        with open(os.path.join(folder, self.name + ".cmd"), "w") as out:
            out.write("// %s\n" % generator_line)
            out.write("// op_a_b_c_d, one bench operation a line\n")
            for op, a, b, c, d, text in self.commands:
                out.write("%02x_%06x_%08x_%08x_%08x // %s\n" % (op, a, b, c, d, text))
        with open(os.path.join(folder, self.name + ".in"), "w") as out:
            out.write("// %s\n" % generator_line)
            out.write("// {P3, P2, P1, P0}: each partition {lane %d .. lane 0, "
                      "frame/line/signal/valid}; an idle line {count, 0} stands for count + 1 "
                      "idle cycles\n" % (self.lanes - 1))
            for repeat, fields in self.inputs:
                if all(v == 0 for v in fields):
                    out.write("%04x_0\n" % repeat)
                    continue
                parts = []
                for value in reversed(fields):
                    lanes = ["%04x" % ((value >> (4 + 16 * lane)) & 0xFFFF)
                             for lane in reversed(range(self.lanes))]
                    parts.append("_".join(lanes + ["%x" % (value & 0xF)]))
                out.write("%s\n" % "_".join(parts))
            assert pw % 4 == 0
        with open(os.path.join(folder, self.name + ".out"), "w") as out:
            out.write("// %s\n" % generator_line)
            out.write("// {signal cycle, frame end/frame start/line end/line start, valid, "
                      "slot %d .. slot 0}\n" % (self.slots - 1))
            for beat in self.expected:
                valid = sum(v << s for s, v in enumerate(beat.valid))
                pixels = "_".join("%03x" % beat.pixels[s] for s in reversed(range(self.slots)))
                out.write("%05x_%x_%x_%s\n" % (beat.signal_index, beat.marks, valid, pixels))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def partition_setup(run, settings):
    for p, values in enumerate(settings):
        for address, data in values.items():
            run.write(p + 1, address, data)


def run_workload(run):
    run.watchdog(200)
    run.label("workload")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    partition_setup(run, [
        {m.REG_LINES: 4, m.REG_PEDESTAL: 64, m.REG_BLACK_CTRL: 16},
        {m.REG_LINES: 4, m.REG_PEDESTAL: 128, m.REG_BLACK_CTRL: 8},
        {m.REG_LINES: 4, m.REG_PEDESTAL: 200, m.REG_BLACK_MANUAL: 30},
        {m.REG_LINES: 4, m.REG_PEDESTAL: 32, m.REG_BLACK_CTRL: 32},
    ])
    parts = []
    for p in range(4):
        scene = run.scene(p)
        ob = m.ob_columns(run.block.channels[p].black_ctrl)
        parts.append(scene.frame(4, ob_count=ob))
    run.play(run.segment(parts), figures=True, label="4-line frame, back to back")
    run.command(OP_FIGURES, text="print throughput and latency")
    for level in range(1, 5):
        run.read(level, m.REG_BLACK_MEASURED)
        run.read(level, m.REG_LINE_COUNT)
        run.read(level, m.REG_STATUS)
    run.end()


def run_modes(run):
    run.watchdog(300)
    run.label("modes")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    partition_setup(run, [
        {m.REG_PEDESTAL: 64},
        {m.REG_PEDESTAL: 100, m.REG_BLACK_CTRL: 4},
        {m.REG_PEDESTAL: 16, m.REG_BLACK_MANUAL: 4},
        {m.REG_PEDESTAL: 0, m.REG_BLACK_CTRL: 16},
    ])

    run.label("fast before")
    run.play(run.segment(run.scene(0).frame(1, ob_count=16), broadcast=True), check=(1, 3))

    run.label("to standard")
    run.switch_mode(m.STANDARD)
    parts = []
    for p in range(4):
        scene = run.scene(10 + p, mode=m.STANDARD)
        parts.append(scene.frame(2, ob_count=m.ob_columns(run.block.channels[p].black_ctrl)))
    run.play(run.segment(parts), label="standard lines")
    for level in range(1, 5):
        run.read(level, m.REG_BLACK_MEASURED)

    # calibration in standard mode: bins of 4 codes, S = 64
    run.label("cal standard")
    flat = FlatField(run.lanes, m.STANDARD, 505, 6)
    scene = run.scene(15, mode=m.STANDARD)
    segment = run.segment(flat.cycles(scene), broadcast=True)
    run.closing = run.segment(scene.line(frame_start=True, steps=2), broadcast=True)
    run.write(0, m.REG_CAL_THRESHOLD, 1)
    calibrate_lane(run, 2, 1, segment)
    run.write(0, m.REG_CAL_SELECT, 0)
    run.write_partitions(m.REG_STATUS, 0xF)
    run.play(run.segment(run.scene(16, mode=m.STANDARD).frame(1), broadcast=True), check=(2,),
             label="standard, P2 lane 1 corrected")

    # R2 in standard mode: pedestal 16, black 4, bypassed correction
    run.label("R2 standard")
    run.write_partitions(m.REG_BLACK_CTRL, 0)
    run.write_partitions(m.REG_BLACK_MANUAL, 4)
    run.write_partitions(m.REG_PEDESTAL, 16)
    run.play(run.segment(r2_line(run, m.STANDARD), broadcast=True), check=(0, 2),
             label="R2 standard")

    run.label("to fast")
    run.switch_mode(m.FAST)
    run.play(run.segment(run.scene(20).frame(1), broadcast=True), check=(0, 3),
             label="fast after")

    # rst_n alone in standard mode returns every level to clk_fast
    run.label("rst standard")
    run.switch_mode(m.STANDARD)
    run.play(run.segment(run.scene(30, mode=m.STANDARD).frame(1), broadcast=True), check=(2,))
    run.reset(RESET_CORE, RESET_MIN_PS)
    run.tick_clock(m.FAST)
    run.wait_ns(100)
    for level in range(5):
        run.read(level, m.REG_MODE)
    run.play(run.segment(run.scene(40).frame(1), broadcast=True), check=(1,),
             label="fast after rst_n")

    # clk_std stops after the MODE write that leaves standard mode, one edge
    # short of closing its gate, so clk_fast must stay out and the level's
    # next access times out. The five edges are the RTL's handshake after the
    # request (two synchronizer stages, request, write, acknowledge) and must
    # be counted again if the ring node changes.
    run.label("std stopped")
    for level in range(5):
        run.write(level, m.REG_MODE, m.STANDARD)
        run.wait_ns(50)
        run.command(OP_CLOCK_HOLD, 2, 1, text="stop clk_std")
        frame = ring_frame(1, level, m.REG_MODE, m.FAST)
        run.block.write(level, m.REG_MODE, m.FAST)
        run.command(OP_RING_SEND, 0, frame, text="write %s MODE = 0000" % LEVEL_NAMES[level])
        run.wait_ring(10)
        run.command(OP_STEP_STD, 5, text="five clk_std edges")
        run.command(OP_RING_EXPECT, 100, 0, served(frame), FRAME_ALL, "MODE write served")
        frame = ring_frame(0, level, m.REG_SCRATCH)
        run.command(OP_RING, 200, frame, served(frame) | RING_ERROR, 0xFFFF0000,
                    "%s without a clock, access times out" % LEVEL_NAMES[level])
        run.command(OP_CLOCK_HOLD, 2, 0, text="restart clk_std")
        run.wait_ring(10)
        run.read(level, m.REG_MODE)
        run.write(level, m.REG_SCRATCH, 0x2400 + level)
        run.read(level, m.REG_SCRATCH)
    run.play(run.segment(run.scene(50).frame(1), broadcast=True), check=(0, 1, 2, 3),
             label="fast after the stops")
    run.end()


def r2_line(run, mode):
    """Columns with the design review's bright-pixel values among random ones."""
    scene = Scene(run.lanes, mode, random.Random(7 + mode))
    step = m.step_size(mode)

    def code_for(value):
        coarse = (value + step // 2) // step
        coarse = min(coarse, (63 if mode == m.STANDARD else 31))
        fine = value - coarse * step + step // 2
        return m.make_code(coarse, fine, mode)

    top = 4095 if mode == m.STANDARD else 1023
    highest = (63 if mode == m.STANDARD else 31) * step - step // 2 + (127 if mode == m.STANDARD else 63)

    def pairs(column):
        pick = column % 8
        if pick == 0:
            return code_for(8), code_for(1023)
        if pick == 1:
            return code_for(8), code_for(top)
        if pick == 2:
            return code_for(0), code_for(top)
        if pick == 3:
            return code_for(8), code_for(1023) | 0x8000
        if pick == 4:
            return code_for(8), code_for(highest)
        return None

    return scene.line(frame_start=True, pairs=pairs)


def calibrate_lane(run, partition, lane, flat, bases=None, frames_setup=True):
    """One lane, in as many 256-column windows as it needs unless bases are given."""
    if bases is None:
        bases = range(0, run.steps, m.HIST_COLUMNS)
    run.label("cal P%d lane %d" % (partition, lane))
    if frames_setup:
        run.write(0, m.REG_CAL_FRAMES, 1)
    for base in bases:
        run.write(0, m.REG_CAL_BASE, base)
        run.calibrate(m.CAL_CLEAR)
        run.write(0, m.REG_CAL_SELECT, partition | (lane << 2) | 0x100)
        run.calibrate(m.CAL_ACCUMULATE)
        run.play(flat, check=(), label="flat field")
        run.play(run.closing, check=(), label="closing frame start")
        run.poll_idle()
        run.read(0, m.REG_CAL_STATUS)
        run.write(0, m.REG_CAL_STATUS, m.CAL_DONE)
        run.calibrate(m.CAL_DERIVE_LOAD)
        run.read(0, m.REG_CAL_STATUS)
        run.read(0, m.REG_CAL_BAD_COLUMNS)
        run.read(partition + 1, m.REG_TABLE_VALID)
        run.write(0, m.REG_CAL_STATUS, 0x3E)


def hist_reads(run, addresses):
    for address in addresses:
        for bin_number in (0, 7, 8, 10, 12, 15, 16, 20, 24, 31):
            run.write(0, m.REG_HIST_ADDR, address | ((bin_number >> 3) << 8) | ((bin_number & 7) << 10))
            run.read(0, m.REG_HIST_DATA)


def run_calibrate(run):
    run.watchdog(600)
    run.label("calibrate")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    scene = run.scene(0)
    flat_a = FlatField(run.lanes, m.FAST, 101, 6)
    flat_b = FlatField(run.lanes, m.FAST, 202, 6)
    segment_a = run.segment(flat_a.cycles(scene), broadcast=True)
    segment_b = run.segment(flat_b.cycles(scene), broadcast=True)
    # A short frame start ends the accumulation. The LENGTH flags that it sets
    # are cleared with the others.
    run.closing = run.segment(scene.line(frame_start=True, steps=2), broadcast=True)

    # lane 1 first, so that its words are no longer unity after the reset
    run.write(0, m.REG_CAL_THRESHOLD, 1)
    calibrate_lane(run, 0, 1, segment_a)
    hist_reads(run, [0, 1, 77, run.steps - 1])

    run.label("R3 reset")
    run.reset(RESET_CORE, RESET_MIN_PS)
    run.wait_ns(100)
    for level in range(1, 5):
        run.read(level, m.REG_TABLE_VALID)

    run.write(0, m.REG_CAL_THRESHOLD, 2)
    calibrate_lane(run, 0, 0, segment_a)
    hist_reads(run, [3, 200 % run.steps])

    # two windows of one lane, the second from a different flat field
    run.write(0, m.REG_CAL_THRESHOLD, 1)
    calibrate_lane(run, 3, run.lanes - 1, segment_a)
    calibrate_lane(run, 3, run.lanes - 1, segment_b, bases=[run.steps // 2], frames_setup=False)
    # Loading while the partitions stream: the pixels near a load are not
    # checked, the table that results is.
    run.label("load in flight")
    run.play(run.segment([run.scene(60 + p).frame(1) for p in range(4)]), check=(),
             background=True, label="traffic during the load")
    run.write(0, m.REG_CAL_CTRL, m.CAL_DERIVE_LOAD)
    run.play_wait()
    run.poll_idle()
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.write_partitions(m.REG_STATUS, 0xF)
    for channel in run.block.channels:
        channel.status = 0
    run.write(0, m.REG_CAL_SELECT, 0)

    run.label("corrected")
    partition_setup(run, [
        {m.REG_PEDESTAL: 64},
        {m.REG_PEDESTAL: 64, m.REG_BLACK_CTRL: 8},
        {m.REG_PEDESTAL: 64},
        {m.REG_PEDESTAL: 300, m.REG_BLACK_MANUAL: 20},
    ])
    parts = [run.scene(50 + p).frame(2, ob_count=m.ob_columns(run.block.channels[p].black_ctrl))
             for p in range(4)]
    run.play(run.segment(parts), label="stream with loaded tables")
    for level in range(1, 5):
        run.read(level, m.REG_TABLE_VALID)
        run.read(level, m.REG_STATUS)
    run.end()


def run_ring(run):
    run.watchdog(300)
    run.label("ring")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    run.reset_checks()

    run.label("scratch")
    for level in range(5):
        run.write(level, m.REG_SCRATCH, 0x1111 * (level + 1) ^ 0xA5A5)
    for level in range(5):
        run.read(level, m.REG_SCRATCH)
    for level in range(5):
        run.write(level, m.REG_ID, 0x0000)
        run.read(level, m.REG_ID)
        for address in (0x03, 0x0C, 0x0F, 0x19, 0x40, 0xFF):
            run.write(level, address, 0xFFFF)
            run.read(level, address, mask=0xFFFF)
    # Each register is read twice, so that a read which disturbs it shows.
    for level in range(1, 5):
        run.write(level, m.REG_TABLE_VALID, 0xF)
        run.read(level, m.REG_TABLE_VALID)
        run.write(level, m.REG_BLACK_MEASURED, 0x123)
        run.read(level, m.REG_BLACK_MEASURED)
        for address, data in ((m.REG_PEDESTAL, 0x0ABC + level), (m.REG_LINES, 0x1234 + level),
                              (m.REG_BLACK_CTRL, 0x10 + level), (m.REG_BLACK_MANUAL, 0x0321 + level),
                              (m.REG_SCRATCH, 0x5A00 + level), (m.REG_MODE, 0)):
            run.write(level, address, data)
            run.read(level, address)
            run.read(level, address)
    for address, data in ((m.REG_CAL_FRAMES, 0x0007), (m.REG_CAL_BASE, 0x0011),
                          (m.REG_CAL_THRESHOLD, 0x0003), (m.REG_HIST_ADDR, 0x0ABC),
                          (m.REG_SCRATCH, 0x0FF0)):
        run.write(0, address, data)
        run.read(0, address)
        run.read(0, address)

    run.label("unused bits")
    for level in range(1, 5):
        for address in (m.REG_PEDESTAL, m.REG_BLACK_CTRL, m.REG_BLACK_MANUAL, m.REG_LINES):
            run.write(level, address, 0xFFFF)
            run.read(level, address)
        run.write(level, m.REG_MODE, 0xFFFE)
        run.read(level, m.REG_MODE)
    for address, data in ((m.REG_CAL_SELECT, 0xFEE3), (m.REG_HIST_ADDR, 0xFFFF),
                          (m.REG_CAL_BASE, 0xFFFF), (m.REG_CAL_FRAMES, 0xFFFF),
                          (m.REG_CAL_THRESHOLD, 0xFFFF), (m.REG_MODE, 0xFFFE),
                          (m.REG_CAL_STATUS, 0xFFFF), (m.REG_CAL_BAD_COLUMNS, 0xFFFF)):
        run.write(0, address, data)
        run.read(0, address)
    run.write(0, m.REG_CAL_SELECT, 0)

    run.label("mode bit")
    for level in range(5):
        run.write(level, m.REG_MODE, 1)
        run.read(level, m.REG_MODE)
    for level in range(5):
        run.write(level, m.REG_MODE, 0)
        run.read(level, m.REG_MODE)

    run.label("hop 5 to 7")
    for hop in (5, 6, 7):
        frame = ring_frame(0, hop, m.REG_ID)
        run.command(OP_RING, 0, frame, ring_frame(0, hop - 5, m.REG_ID), FRAME_ALL,
                    "frame for hop %d passes every node" % hop)
    run.command(OP_RING_SAME, 0, text="keep the ring cycles of a passing frame")
    frame = ring_frame(1, 2, m.REG_SCRATCH, 0x5555, done=1)
    run.command(OP_RING, 0, frame, frame, FRAME_ALL, "done frame passes unchanged")
    run.read(2, m.REG_SCRATCH)

    run.label("overrun")
    for level in (0, 4):
        first = ring_frame(0, level, m.REG_SCRATCH)
        second = ring_frame(0, level, m.REG_ID)
        run.command(OP_RING_SEND, 0, first, text="read %s SCRATCH" % LEVEL_NAMES[level])
        run.command(OP_RING_SEND, 0, second, text="second frame while the node is busy")
        run.command(OP_RING_EXPECT, 400, 0, served(first, run.block.read(level, m.REG_SCRATCH)),
                    FRAME_ALL, "first frame served")
        run.command(OP_RING_EXPECT, 400, 0, served(second) | RING_ERROR, 0xFFFF0000,
                    "second frame returns with error")
        run.command(OP_RING_QUIET, 40, text="nothing else returns")
    first = ring_frame(0, 1, m.REG_ID)
    second = ring_frame(0, 4, m.REG_ID)
    run.command(OP_RING_SEND, 0, first, text="read P0 ID")
    run.command(OP_RING_SEND, 0, second, text="read P3 ID passing busy P0")
    run.command(OP_RING_EXPECT, 400, 0, served(first, m.ID_PARTITION), FRAME_ALL, "P0 served")
    run.command(OP_RING_EXPECT, 400, 0, served(second, m.ID_PARTITION), FRAME_ALL, "P3 served")
    run.command(OP_RING_QUIET, 40, text="nothing else returns")

    run.label("timeout")
    for level in range(5):
        run.command(OP_CLOCK_HOLD, 1, 1, text="stop clk_fast")
        frame = ring_frame(level & 1, level, m.REG_SCRATCH, 0x7E00 + level)
        run.command(OP_RING, 200, frame, served(frame) | RING_ERROR, 0xFFFF0000,
                    "access to %s times out" % LEVEL_NAMES[level])
        run.command(OP_CLOCK_HOLD, 1, 0, text="restart clk_fast")
        run.wait_ring(10)
        run.read(level, m.REG_ID)
        run.write(level, m.REG_SCRATCH, 0x1000 + level)
        run.read(level, m.REG_SCRATCH)

    # clk_fast stops 125 ns after a STATUS write leaves for P3, after the
    # RTL's core side has acknowledged it and before its request falls. The
    # bad word left in the input register sets FORMAT again at the first edge
    # after the restart, after the frame has returned, so the bit must stay
    # set. The play starts 9.25 ns before the frame and ends at the stop.
    run.label("ack held")
    stop_ns = 125
    bad = (m.make_code(1, 3, m.FAST) | 0x2000, m.make_code(20, 40, m.FAST) | 0x4000)
    words = run.scene(90).line(frame_start=True, pairs=lambda column: bad)[:stop_ns + 9]
    run.write(4, m.REG_SCRATCH, 0)
    run.play(run.segment(words, broadcast=True), check=(), background=True,
             label="bad words up to the stop")
    frame = ring_frame(1, 4, m.REG_STATUS, 0xF)
    run.command(OP_RING_SEND, 0, frame, text="write P3 STATUS = 000F")
    run.wait_ns(stop_ns - 10)
    run.command(OP_CLOCK_HOLD, 1, 1, text="stop clk_fast")
    run.command(OP_RING_EXPECT, 400, 0, served(frame), FRAME_ALL, "STATUS write served")
    run.wait_ring(10)
    run.command(OP_CLOCK_HOLD, 1, 0, text="restart clk_fast")
    run.play_wait()
    run.read_value(4, m.REG_STATUS, m.STATUS_FORMAT, mask=m.STATUS_FORMAT,
                   text="read P3 STATUS, FORMAT set after the restart")
    run.write_partitions(m.REG_STATUS, 0xF)
    run.read(4, m.REG_STATUS)

    # A hardware set in the cycle of a clearing write wins. One bad word sets
    # FORMAT in the cycle before, in and after the cycle in which the RTL
    # performs a STATUS write to P3 whose frame leaves 9.25 ns after the play
    # starts, which is cycle 117 of the play.
    run.label("set wins")
    write_cycle = 117
    word = m.make_code(1, 3, m.FAST) | 0x2000
    for offset in (-1, 0, 1):
        run.write(4, m.REG_STATUS, 0xF)
        cycles = idle(write_cycle - 1 + offset)
        cycles.append((m.CTRL_VALID | m.CTRL_LINE_START, [word] * run.lanes))
        run.play(run.segment(cycles, broadcast=True), check=(), background=True,
                 label="FORMAT set in cycle %d" % (write_cycle + offset))
        run.write(4, m.REG_STATUS, m.STATUS_FORMAT)
        run.play_wait()
        run.read_value(4, m.REG_STATUS, m.STATUS_FORMAT if offset >= 0 else 0,
                       mask=m.STATUS_FORMAT,
                       text="read P3 STATUS, FORMAT %s" % ("kept" if offset >= 0 else "cleared"))
    run.write_partitions(m.REG_STATUS, 0xF)
    for channel in run.block.channels:
        channel.pending = None
    run.read(4, m.REG_STATUS)

    run.label("during reset")
    run.reset_later(RESET_RING, 0, 200000)
    run.wait_ns(50)
    run.command(OP_RING_SEND, 0, ring_frame(0, 0, m.REG_ID), text="frame while ring_rst_n is low")
    run.command(OP_RING_QUIET, 40, text="the frame is ignored")
    run.read(1, m.REG_SCRATCH)
    run.reset_later(RESET_CORE, 0, 2000000)
    run.wait_ns(60)
    for level in range(5):
        frame = ring_frame(0, level, m.REG_ID)
        run.command(OP_RING, 0, frame, served(frame) | RING_ERROR, 0xFFFF0000,
                    "read %s ID while rst_n is low" % LEVEL_NAMES[level])
    run.wait_ns(2000)
    run.reset_checks()

    # scan capture: every level on scan_clk, registers through the ring
    run.label("scan capture")
    run.block.reset()
    run.command(OP_SCAN_MODE, 1, text="scan_mode 1, changed under rst_n")
    run.wait_ns(200)
    for level in range(5):
        run.read(level, m.REG_ID)
        run.write(level, m.REG_SCRATCH, 0x5C00 + level)
        run.write(level, m.REG_MODE, 1)
    for level in range(5):
        run.read(level, m.REG_SCRATCH)
        run.read(level, m.REG_MODE)
    frame = ring_frame(0, 7, m.REG_ID)
    run.command(OP_RING, 0, frame, ring_frame(0, 2, m.REG_ID), FRAME_ALL,
                "frame for hop 7 passes every node on scan_clk")
    run.command(OP_RING_SAME, 1, text="as many ring cycles as on ring_clk")
    run.block.reset()
    run.command(OP_SCAN_MODE, 0, text="scan_mode 0, changed under rst_n")
    run.wait_ns(200)
    run.reset_checks()
    run.end()


def run_resets(run):
    run.watchdog(400)
    run.label("resets")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    run.command(OP_RANDOM, 3000, text="random traffic and ring frames from +seed")
    run.reset(RESET_CORE | RESET_RING, RESET_MIN_PS)
    run.command(OP_RING_FLUSH, text="drop frames of the random traffic")
    run.wait_ns(100)
    run.reset_checks()
    run.play(run.segment(run.scene(0).frame(1), broadcast=True), check=(0, 3),
             label="after both")

    # rst_n alone in mid-traffic
    run.label("rst_n mid")
    run.write_partitions(m.REG_PEDESTAL, 300)
    run.write(0, m.REG_SCRATCH, 0x1234)
    # The traffic stops while rst_n is low, so nothing after the reset depends on
    # where in a step it fell.
    traffic = run.segment(run.scene(10).frame(2)[:720], broadcast=True)
    run.play(traffic, check=(), background=True, label="traffic")
    run.wait_ns(700)
    run.reset(RESET_CORE, RESET_MIN_PS)
    run.play_wait()
    run.wait_ns(50)
    run.reset_checks()
    run.play(run.segment(run.scene(20).frame(1), broadcast=True), check=(1, 2),
             label="after rst_n")

    # column bus access in the first cycle after rst_n
    run.label("rst_n first")
    run.write_partitions(m.REG_PEDESTAL, 80)
    run.reset(RESET_CORE, RESET_MIN_PS)
    first = run.scene(30).line(frame_start=False) + run.scene(40).frame(1)
    run.play(run.segment(first, broadcast=True), now=True, drop=CORE_RELEASE_CYCLES, check=(0, 3),
             label="from the first cycle after rst_n")
    for level in range(1, 5):
        run.read(level, m.REG_STATUS)
        run.write(level, m.REG_STATUS, 0xF)

    # ring frame in the first ring cycle after rst_n: served, or returned with
    # error while the node still sees its core in reset
    run.label("rst_n ring")
    run.write(0, m.REG_SCRATCH, 0x4321)
    run.reset(RESET_CORE, RESET_MIN_PS, reference="ring")
    frame = ring_frame(0, 0, m.REG_SCRATCH)
    run.command(OP_RING_SEND, PLAY_NOW, frame, text="frame in the first ring cycle after rst_n")
    run.command(OP_RING_EXPECT, 400, 0, served(frame, 0), 0x7FFF0000,
                "served with the reset value, or returned with error")
    run.read(0, m.REG_SCRATCH)

    # traffic across rst_n, started while it is low
    run.label("rst_n across")
    run.reset_later(RESET_CORE, 0, RESET_MIN_PS)
    across = run.scene(50).frame(1)
    run.play(run.segment(across, broadcast=True), check=(2,),
             drop=RESET_MIN_PS // FAST_PS + CORE_RELEASE_CYCLES,
             label="starting under rst_n")
    for level in range(1, 5):
        run.read(level, m.REG_STATUS)
        run.write(level, m.REG_STATUS, 0xF)

    # rst_n a few cycles after the last step of a one-line frame, while its
    # frame end mark is still in the pipeline
    run.label("rst_n end")
    run.write_partitions(m.REG_LINES, 1)
    frame = run.scene(55).frame(1)
    run.play(run.segment(frame, broadcast=True), check=(), background=True,
             label="frame ending under rst_n")
    run.wait_ns(len(frame) + 3)
    run.reset(RESET_CORE, RESET_MIN_PS)
    run.play_wait()
    run.wait_ns(50)
    for level in range(1, 5):
        run.read(level, m.REG_LINES)
    run.play(run.segment(run.scene(56).frame(1), broadcast=True), check=(1,),
             label="after rst_n")

    # ring_rst_n alone in mid-traffic, with a frame in its first cycle
    run.label("ring mid")
    run.write_partitions(m.REG_PEDESTAL, 150)
    run.write(4, m.REG_SCRATCH, 0x0F0F)
    traffic = run.segment(run.scene(60).frame(2), broadcast=True)
    run.play(traffic, background=True, check=(0, 3), label="traffic")
    run.wait_ns(400)
    run.command(OP_RING_SEND, 0, ring_frame(1, 4, m.REG_SCRATCH, 0x7777), text="write in flight")
    run.wait_ns(30)
    run.reset(RESET_RING, RESET_MIN_PS, reference="ring")
    run.command(OP_RING_SEND, PLAY_NOW, ring_frame(0, 0, m.REG_ID),
                text="frame in the first ring cycle after ring_rst_n")
    run.command(OP_RING_QUIET, 30, text="ignored while the ring side is still in reset")
    run.command(OP_RING_FLUSH)
    frame = ring_frame(0, 4, m.REG_SCRATCH)
    run.command(OP_RING_EITHER, 0, frame, served(frame, 0x7777), served(frame, 0x0F0F),
                "P3 SCRATCH is the old or the new value")
    run.write(4, m.REG_SCRATCH, 0x0F0F)
    run.play_wait()
    for level in range(5):
        run.read(level, m.REG_SCRATCH)
    for level in range(1, 5):
        run.read(level, m.REG_PEDESTAL)
        run.read(level, m.REG_STATUS)

    # ring_rst_n alone, after one write and after two
    run.label("ring writes")
    run.write(1, m.REG_SCRATCH, 0x1001)
    run.reset(RESET_RING, RESET_MIN_PS, reference="ring")
    run.wait_ring(5)
    run.read(1, m.REG_SCRATCH)
    run.write(1, m.REG_SCRATCH, 0x2002)
    run.write(1, m.REG_SCRATCH, 0x3003)
    run.reset(RESET_RING, RESET_MIN_PS, reference="ring")
    run.wait_ring(5)
    run.read(1, m.REG_SCRATCH)
    run.end()


def run_transfer(run):
    """Each reset in each ring cycle of a register write in flight."""
    run.watchdog(1500)
    run.label("transfer")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    for level in range(5):
        for which in (RESET_RING, RESET_CORE):
            run.label("%s %s" % (LEVEL_NAMES[level], "ring" if which == RESET_RING else "core"))
            # one offset in each ring cycle, at a different core-clock phase each time
            for cycle in range(32):
                offset = 10 * cycle + (3 * cycle) % 10
                old = 0x0100 + offset
                new = 0x0E00 + offset
                run.write(level, m.REG_SCRATCH, old)
                write = ring_frame(1, level, m.REG_SCRATCH, new)
                run.command(OP_RING_SEND, 0, write, text="write in flight")
                run.reset_later(which, offset * 1000 + 500)
                run.command(OP_RING_COLLECT, 60, 0, served(write), 0x7FFF0000,
                            "note whether the write returned")
                read = ring_frame(0, level, m.REG_SCRATCH)
                if which == RESET_RING:
                    # a write that returned done must read back, a lost one may
                    run.command(OP_RING_EITHER, 0x23, read, served(read, new),
                                served(read, old), "old or new after ring_rst_n")
                    run.write(level, m.REG_SCRATCH, new)
                else:
                    # a write that returned with error must read the reset value
                    run.command(OP_RING_EITHER, 0x46, read, served(read, 0),
                                served(read, new), "reset value or new after rst_n")
                    run.write(level, m.REG_SCRATCH, 0)
    run.reset_checks()
    run.end()


def run_errors(run):
    run.watchdog(600)
    run.label("errors")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    scene = run.scene(0)
    steps = run.steps

    # broken reset/signal order
    run.label("order")
    cycles = []
    line = scene.line(frame_start=True)
    cycles.extend(line[:20])
    cycles.extend([line[20], (0, None)])
    cycles.extend([(m.CTRL_VALID | m.CTRL_SIGNAL, line[21][1])])
    cycles.extend(idle(3))
    cycles.extend([line[22], line[22], line[23]])
    cycles.extend(line[24:])
    cycles.extend([(m.CTRL_VALID, line[0][1]), (m.CTRL_VALID | m.CTRL_SIGNAL, line[1][1])])
    cycles.extend(scene.line(frame_start=False))
    run.play(run.segment(cycles, broadcast=True), check=(0,), label="broken steps")
    run.read(1, m.REG_STATUS)
    run.write(1, m.REG_STATUS, m.STATUS_ORDER)
    run.read(1, m.REG_STATUS)
    run.write_partitions(m.REG_STATUS, 0xF)
    run.read(4, m.REG_STATUS)

    # line length
    run.label("length")
    cycles = scene.line(frame_start=True, steps=10)
    cycles.extend(scene.line())
    cycles.extend(scene.line(steps=steps + 3))
    run.play(run.segment(cycles, broadcast=True), check=(1,), label="short and long lines")
    run.read(2, m.REG_STATUS)
    run.write_partitions(m.REG_STATUS, 0xF)

    # format bits
    run.label("format")
    def bad_format(column):
        if column % 97 == 5:
            return (m.make_code(1, 3, m.FAST) | 0x2000, m.make_code(20, 40, m.FAST) | 0x4000)
        return None
    run.play(run.segment(scene.line(frame_start=True, pairs=bad_format), broadcast=True),
             check=(2,), label="bits 14:13 set")
    run.read(3, m.REG_STATUS)
    run.write_partitions(m.REG_STATUS, 0xF)
    run.read(3, m.REG_STATUS)

    # histogram saturation: two codes of one bin per single-step line
    run.label("saturation")
    run.write(0, m.REG_CAL_FRAMES, 1)
    run.calibrate(m.CAL_CLEAR)
    run.write(0, m.REG_CAL_SELECT, 2 | (0 << 2) | 0x100)
    run.calibrate(m.CAL_ACCUMULATE)
    word = m.make_code(3, 21, m.FAST)
    other = m.make_code(4, 20, m.FAST)
    first = [(m.CTRL_VALID | m.CTRL_LINE_START | m.CTRL_FRAME_START, [word] * run.lanes),
             (m.CTRL_VALID | m.CTRL_SIGNAL, [other] * run.lanes)]
    repeat = [(m.CTRL_VALID | m.CTRL_LINE_START, [word] * run.lanes),
              (m.CTRL_VALID | m.CTRL_SIGNAL, [other] * run.lanes)]
    closing = [(m.CTRL_VALID | m.CTRL_LINE_START | m.CTRL_FRAME_START, [word] * run.lanes),
               (m.CTRL_VALID | m.CTRL_SIGNAL, [other] * run.lanes)]
    run.play(run.segment(first, broadcast=True), check=())
    run.play(run.segment(repeat, broadcast=True), check=(), repeat=32800)
    run.play(run.segment(closing, broadcast=True), check=())
    run.poll_idle()
    run.read(0, m.REG_CAL_STATUS)
    hist_reads(run, [0, 1])
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.read(0, m.REG_CAL_STATUS)
    run.write_partitions(m.REG_STATUS, 0xF)

    # flat histogram: columns without edges get bypass coefficients
    run.label("flat")
    flat = FlatField(run.lanes, m.FAST, 303, 4)
    for column in range(m.COLUMNS):
        pick = (column // run.lanes) % 5
        if pick == 1:
            flat.ranges[column] = (0, 40)
        elif pick == 2:
            flat.ranges[column] = (20, 63)
        elif pick == 3:
            flat.ranges[column] = (30, 30)
        elif pick == 4:
            flat.overrange.add(column)
    segment = run.segment(flat.cycles(scene), broadcast=True)
    run.closing = run.segment(scene.line(frame_start=True), broadcast=True)
    run.write(0, m.REG_CAL_THRESHOLD, 1)
    calibrate_lane(run, 1, 1 % run.lanes, segment)
    run.write(0, m.REG_CAL_SELECT, 0)
    run.play(run.segment(run.scene(70).frame(1), broadcast=True), check=(1,),
             label="stream after flat calibration")

    # command rules: busy, abort, dropped selections
    run.label("commands")
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.write(0, m.REG_CAL_SELECT, 0 | ((run.lanes) << 2) | 0x100)
    run.read(0, m.REG_CAL_STATUS)
    run.read(0, m.REG_CAL_SELECT)
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.write(0, m.REG_CAL_SELECT, 1 | (1 << 2) | 0x100)
    run.calibrate(m.CAL_ACCUMULATE)
    run.wait_ns(100)
    run.read(0, m.REG_CAL_STATUS)
    run.write(0, m.REG_HIST_ADDR, 0)
    run.read(0, m.REG_HIST_DATA)
    run.write(0, m.REG_CAL_CTRL, m.CAL_CLEAR)
    run.write(0, m.REG_CAL_SELECT, 2 | 0x100)
    run.read(0, m.REG_CAL_SELECT)
    run.read(0, m.REG_CAL_STATUS)
    run.write(0, m.REG_CAL_CTRL, m.CAL_ABORT)
    run.wait_ns(100)
    run.read(0, m.REG_CAL_STATUS)
    hist_reads(run, [0, 5])
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.write(0, m.REG_CAL_CTRL, m.CAL_CLEAR | m.CAL_DERIVE_LOAD)
    run.poll_idle()
    run.read(0, m.REG_CAL_STATUS)
    run.read(2, m.REG_TABLE_VALID)
    hist_reads(run, [0])
    run.write(0, m.REG_CAL_STATUS, 0x3E)

    # ABORT during a derivation leaves the lane's table invalid
    run.label("abort load")
    run.write(0, m.REG_CAL_SELECT, 2 | (2 << 2) | 0x100)
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    frame = ring_frame(1, 0, m.REG_CAL_CTRL, m.CAL_DERIVE_LOAD)
    run.command(OP_RING, 0, frame, served(frame), FRAME_ALL, "write top CAL_CTRL = DERIVE_LOAD")
    run.write(0, m.REG_CAL_CTRL, m.CAL_ABORT)
    run.poll_idle()
    run.read(0, m.REG_CAL_STATUS, mask=0xFFFF & ~m.CAL_FLAT)
    run.read(3, m.REG_TABLE_VALID)
    run.write(0, m.REG_CAL_STATUS, 0x3E)

    # tap pair error while accumulating
    run.label("cal order")
    run.calibrate(m.CAL_CLEAR)
    run.write(0, m.REG_CAL_SELECT, 0 | (2 << 2) | 0x100)
    run.calibrate(m.CAL_ACCUMULATE)
    line = scene.line(frame_start=True)
    cycles = line[:40] + [line[40], (0, None)] + line[42:]
    cycles += scene.line(frame_start=True)
    run.play(run.segment(cycles, broadcast=True), check=())
    run.poll_idle()
    run.read_value(0, m.REG_CAL_STATUS, m.CAL_ORDER, mask=m.CAL_ORDER | m.CAL_BUSY,
                   text="CAL_STATUS ORDER after a broken tap pair")
    run.end()


def run_directed(run):
    run.watchdog(400)
    run.label("directed")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)

    # R2 fast mode
    run.label("R2 fast")
    run.write_partitions(m.REG_PEDESTAL, 16)
    run.write_partitions(m.REG_BLACK_MANUAL, 4)
    run.play(run.segment(r2_line(run, m.FAST), broadcast=True), check=(0, 3), label="R2 fast")

    # R5: eight-line frame, long blanking, then the next frame
    run.label("R5 frame end")
    run.write_partitions(m.REG_PEDESTAL, 64)
    run.write_partitions(m.REG_BLACK_MANUAL, 0)
    run.write(1, m.REG_BLACK_CTRL, 3)
    run.write(2, m.REG_BLACK_CTRL, 5)
    run.write(4, m.REG_BLACK_CTRL, 63)
    scene = run.scene(3)
    cycles = scene.frame(8, ob_count=32) + idle(6000) + scene.frame(1, ob_count=32)
    run.play(run.segment(cycles, broadcast=True), check=(3,), label="8-line frame")
    for level in range(1, 5):
        run.read(level, m.REG_LINE_COUNT)
        run.read(level, m.REG_BLACK_MEASURED)

    # LINES shorter than the frame: one frame end, at line LINES
    run.label("LINES 2")
    run.write_partitions(m.REG_BLACK_CTRL, 0)
    run.write_partitions(m.REG_LINES, 2)
    cycles = scene.frame(3) + idle(50) + scene.frame(1)
    run.play(run.segment(cycles, broadcast=True), check=(0,), label="3-line frame")
    for level in range(1, 5):
        run.read(level, m.REG_LINE_COUNT)
    run.write_partitions(m.REG_LINES, 0)
    run.play(run.segment(scene.frame(1), broadcast=True), check=(2,), label="LINES 0")

    # idle cycles between steps and lines
    run.label("gaps")
    run.write_partitions(m.REG_LINES, 2)
    parts = []
    for p in range(4):
        s = run.scene(80 + p)
        parts.append(s.line(frame_start=True, gap=p, steps=40) + idle(7) + s.line(gap=(3 - p)))
    run.play(run.segment(parts), label="gapped lines")
    for level in range(1, 5):
        run.read(level, m.REG_STATUS)
    run.end()


def check_lanes3_window():
    """R1 at LANES = 3, in the model alone: lane column 300 through the second window."""
    lanes = 3
    lane = 1
    block = m.Block(lanes)
    scene = Scene(lanes, m.FAST, random.Random(5))
    flat = FlatField(lanes, m.FAST, 404, 8)
    cycles = flat.cycles(scene) + scene.line(frame_start=True)
    entries = [(ctrl, words if words is not None else [0] * lanes) for ctrl, words in cycles]

    def own_histogram(k):
        bins = [0] * m.HIST_BINS
        column = lanes * k + lane
        for sample in range(2 * flat.lines):
            bins[flat.fine(column, sample) >> 1] += 1
        return bins

    top = block.top
    top.write(m.REG_CAL_THRESHOLD, 1, block.channels)
    top.write(m.REG_CAL_FRAMES, 1, block.channels)
    top.write(m.REG_CAL_SELECT, lane << 2 | 0x100, block.channels)
    problems = []
    for base in (0, 256):
        top.write(m.REG_CAL_BASE, base, block.channels)
        top.write(m.REG_CAL_CTRL, m.CAL_CLEAR, block.channels)
        top.write(m.REG_CAL_CTRL, m.CAL_ACCUMULATE, block.channels)
        # the pixels of the second pass would read columns not loaded yet
        block.channels[0].table_valid = 0
        for index, entry in enumerate(entries):
            block.cycle([entry] + [(0, None)] * 3, index)
        top.write(m.REG_CAL_CTRL, m.CAL_DERIVE_LOAD, block.channels)
        coef = block.channels[0].coef
        for k in (44, 255, 256, 300, 340):
            column = lanes * k + lane
            wanted = m.derive_column(own_histogram(k), 1, m.FAST)
            word = m.coefficient_word(*wanted) if wanted else m.coefficient_word(m.GAIN_ONE, 0)
            in_window = base <= k < base + m.HIST_COLUMNS
            if in_window and coef[column] != word:
                problems.append("base %d k %d: %s, expected %08x" % (base, k, coef[column], word))
            if base == 0 and not in_window and coef[column] is not None:
                problems.append("base 0 wrote k %d outside its window" % k)
    for problem in problems:
        print("LANES=3 window: " + problem)
    print("LANES=3 window check (model only): %s" % ("FAIL" if problems else "PASS"))
    return not problems


def rounding_edges(channel, column, scene):
    """Reset and signal codes whose fine terms lie just above and just below a
    rounding step under the column's coefficients, so that an error in the low
    product bits changes the pixel."""
    gain, offset = channel.lane_coefficients(column)
    residues = sorted(((f * gain + offset * 1024 + 8192) % 16384, f)
                      for f in range(scene.fine_max() + 1))
    reset = m.make_code(scene.rng.randint(0, 1), residues[0][1], scene.mode)
    signal = m.make_code(scene.rng.randint(0, scene.coarse_max()), residues[-1][1], scene.mode)
    return reset, signal


def tree_fault_line(run, trees, mode, seed):
    """One line per partition. Each column's fine codes show the most faults of
    its lane's product tree that earlier columns left hidden. Signal coarse
    codes hold the pixels near mid-scale, and those of OB columns keep the
    next black level low."""
    rng = random.Random(seed)
    step = m.step_size(mode)
    fine_count = 128 if mode == m.STANDARD else 64
    coarse_max = 63 if mode == m.STANDARD else 31
    scale = 4 if mode == m.FAST else 1
    parts = []
    for p, channel in enumerate(run.block.channels):
        ob_count = m.ob_columns(channel.black_ctrl)
        black = channel.black_measured if ob_count else channel.black_manual
        pairs = {}
        for column in range(m.COLUMNS):
            gain, offset = channel.lane_coefficients(column)
            reset_fine, signal_fine = trees[p][column % run.lanes].pick(gain, offset, fine_count)
            reset_coarse = rng.randint(0, 1)
            reset = reset_coarse * step - step // 2 + m.correct_fine(reset_fine, gain, offset)
            wanted = step if column < ob_count else black + (2048 - channel.pedestal) // scale
            signal_term = m.correct_fine(signal_fine, gain, offset) - step // 2
            signal_coarse = m.clamp(round((reset + wanted - signal_term) / step), 0, coarse_max)
            pairs[column] = (m.make_code(reset_coarse, reset_fine, mode),
                             m.make_code(signal_coarse, signal_fine, mode))
        parts.append(Scene(run.lanes, mode, rng).line(pairs=pairs.get))
    return parts


def run_tables(run):
    """Every lane of every partition corrected with its own derived table."""
    run.watchdog(1500)
    run.label("tables")
    run.reset(RESET_CORE | RESET_RING, 100000)
    run.wait_ns(100)
    scene = run.scene(0)
    flat = FlatField(run.lanes, m.FAST, 606, 4)

    # Two of every three steps span the bins whose coefficients let the most
    # product tree faults show.
    spans = carry_save.covering_spans(m.FAST)
    width = m.bin_width(m.FAST)
    for column in range(m.COLUMNS):
        k = column // run.lanes
        if k % 3:
            first, count = spans[(k - k // 3 - 1) % len(spans)]
            flat.ranges[column] = (first * width, (first + count) * width - 1)

    segment = run.segment(flat.cycles(scene), broadcast=True)
    run.closing = run.segment(scene.line(frame_start=True, steps=2), broadcast=True)
    run.write(0, m.REG_CAL_THRESHOLD, 1)
    run.write(0, m.REG_CAL_FRAMES, 1)
    for partition in range(4):
        for lane in range(run.lanes):
            calibrate_lane(run, partition, lane, segment, frames_setup=False)
    run.write(0, m.REG_CAL_SELECT, 0)
    run.write_partitions(m.REG_STATUS, 0xF)
    partition_setup(run, [
        {m.REG_PEDESTAL: 100, m.REG_BLACK_CTRL: 8},
        {m.REG_PEDESTAL: 64},
        {m.REG_PEDESTAL: 0, m.REG_BLACK_MANUAL: 12},
        {m.REG_PEDESTAL: 64, m.REG_BLACK_CTRL: 4},
    ])
    parts = []
    for p in range(4):
        channel = run.block.channels[p]
        scene = run.scene(10 + p)
        cycles = scene.frame(1, ob_count=m.ob_columns(channel.black_ctrl))
        cycles += scene.line(pairs=lambda column, channel=channel, scene=scene:
                             rounding_edges(channel, column, scene))
        parts.append(cycles)
    run.play(run.segment(parts), label="every lane corrected")

    # The last lane is loaded again under traffic, with the same words. A
    # column read in the cycle in which its bank is written takes the bypass
    # coefficients, so the pixels show each collision.
    run.label("load traffic")
    lane = run.lanes - 1
    top = run.block.top
    run.write(0, m.REG_CAL_SELECT, 3 | (lane << 2))
    loads = top.derive(lane)
    length = m.LOAD_FIRST + m.PARTITIONS + m.LOAD_LANE_VALID
    length += sum(m.LOAD_DIVIDED if ok else m.LOAD_FLAT for _, _, ok in loads)
    lines = length // (2 * run.steps) + 2
    parts = []
    for p in range(4):
        ob_count = m.ob_columns(run.block.channels[p].black_ctrl)
        parts.append(run.scene(20 + p).frame(lines, ob_count=ob_count))
    segment = run.segment(parts)

    # The play starts 9.25 ns before the ring frame, as the status write ends
    # on a falling ring_clk edge.
    run.write_partitions(m.REG_STATUS, 0xF)
    top.load_start = 0
    top.write(m.REG_CAL_CTRL, m.CAL_DERIVE_LOAD, run.block.channels)
    top.load_start = None
    run.play(segment, background=True, label="traffic during the load")
    if not run.block.channels[3].status & m.STATUS_LOAD_COLLISION:
        raise ValueError("%s: the load under traffic meets no read" % run.name)
    frame = ring_frame(1, 0, m.REG_CAL_CTRL, m.CAL_DERIVE_LOAD)
    run.command(OP_RING, 0, frame, served(frame), FRAME_ALL, "write top CAL_CTRL = DERIVE_LOAD")
    run.play_wait()
    for channel in run.block.channels:
        channel.flush()
    run.poll_idle()
    run.read(0, m.REG_CAL_STATUS)
    run.read(0, m.REG_CAL_BAD_COLUMNS)
    for level in range(1, 5):
        run.read(level, m.REG_STATUS)
        run.read(level, m.REG_TABLE_VALID)
    run.write(0, m.REG_CAL_STATUS, 0x3E)
    run.write_partitions(m.REG_STATUS, 0xF)

    # product tree faults, both modes
    run.label("tree faults")
    trees = [[carry_save.LaneTree() for _ in range(run.lanes)] for _ in range(m.PARTITIONS)]
    run.play(run.segment(tree_fault_line(run, trees, m.FAST, 31)), label="tree faults, fast")
    run.switch_mode(m.STANDARD)
    run.play(run.segment(tree_fault_line(run, trees, m.STANDARD, 32)),
             label="tree faults, standard")
    for level in range(1, 5):
        run.read(level, m.REG_TABLE_VALID)
        run.read(level, m.REG_BLACK_MEASURED)
        run.read(level, m.REG_STATUS)
    run.end()


RUNS = [
    ("workload", run_workload),
    ("modes", run_modes),
    ("calibrate", run_calibrate),
    ("tables", run_tables),
    ("ring", run_ring),
    ("resets", run_resets),
    ("transfer", run_transfer),
    ("errors", run_errors),
    ("directed", run_directed),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 6])
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    for lanes in arguments.lanes:
        folder = os.path.join(arguments.out, "lanes%d" % lanes)
        for number, (name, builder) in enumerate(RUNS):
            if arguments.only and name not in arguments.only:
                continue
            run = Run(name, lanes, seed=1000 * lanes + number)
            builder(run)
            line = "generated by model/gen_cases.py for LANES=%d, run %s" % (lanes, name)
            run.write_files(folder, line)
            print("%-10s LANES=%d  %5d commands  %6d inputs  %6d beats" % (
                name, lanes, len(run.commands), len(run.inputs), len(run.expected)))
    if not check_lanes3_window():
        sys.exit(1)


if __name__ == "__main__":
    main()
