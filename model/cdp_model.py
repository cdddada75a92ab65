# =============================================================================
# cdp_model.py : bit-exact reference model of Greiz-CDP
# =============================================================================

COLUMNS = 1024
HIST_COLUMNS = 256
HIST_BINS = 32
GAIN_ONE = 16384
PARTITIONS = 4

# Pace of the RTL's load, in core cycles from the start of a play whose ring
# frame follows 9.25 ns later. The specification leaves this pace free, so it
# is taken from the RTL and serves only to place collisions under traffic.
LOAD_FIRST      = 40
LOAD_DIVIDED    = 31
LOAD_FLAT       = 6
LOAD_LANE_VALID = 2

FAST = 0
STANDARD = 1

# Register addresses, both levels
REG_ID = 0x00
REG_MODE = 0x01
REG_SCRATCH = 0x02

# Partition registers
REG_LINES = 0x04
REG_PEDESTAL = 0x05
REG_BLACK_CTRL = 0x06
REG_BLACK_MANUAL = 0x07
REG_BLACK_MEASURED = 0x08
REG_STATUS = 0x09
REG_TABLE_VALID = 0x0A
REG_LINE_COUNT = 0x0B

STATUS_ORDER = 1 << 0
STATUS_LENGTH = 1 << 1
STATUS_FORMAT = 1 << 2
STATUS_LOAD_COLLISION = 1 << 3

# Top registers
REG_CAL_CTRL = 0x10
REG_CAL_SELECT = 0x11
REG_CAL_FRAMES = 0x12
REG_CAL_BASE = 0x13
REG_CAL_THRESHOLD = 0x14
REG_CAL_STATUS = 0x15
REG_CAL_BAD_COLUMNS = 0x16
REG_HIST_ADDR = 0x17
REG_HIST_DATA = 0x18

CAL_CLEAR = 1 << 0
CAL_ACCUMULATE = 1 << 1
CAL_DERIVE_LOAD = 1 << 2
CAL_ABORT = 1 << 3

CAL_BUSY = 1 << 0
CAL_DONE = 1 << 1
CAL_SATURATED = 1 << 2
CAL_FLAT = 1 << 3
CAL_ORDER = 1 << 4
CAL_SELECT_ERR = 1 << 5

ID_TOP = 0xC0D0
ID_PARTITION = 0xC0C1

# Load chain commands
CMD_WRITE_COEF = 0
CMD_TAP_SELECT = 1
CMD_LANE_VALID = 2

# Sideband bits of one column bus cycle
CTRL_VALID = 1 << 0
CTRL_SIGNAL = 1 << 1
CTRL_LINE_START = 1 << 2
CTRL_FRAME_START = 1 << 3

# Output marks
MARK_LINE_START = 1 << 0
MARK_LINE_END = 1 << 1
MARK_FRAME_START = 1 << 2
MARK_FRAME_END = 1 << 3


# -----------------------------------------------------------------------------
# Code format
# -----------------------------------------------------------------------------

def step_size(mode):
    return 64 if mode == STANDARD else 32


def bin_width(mode):
    return 4 if mode == STANDARD else 2


def split_code(word, mode):
    over = (word >> 15) & 1
    if mode == STANDARD:
        coarse = (word >> 7) & 0x3F
        fine = word & 0x7F
    else:
        coarse = (word >> 7) & 0x1F
        fine = word & 0x3F
    return over, coarse, fine


def format_error(word):
    return (word >> 13) & 3 != 0


def make_code(coarse, fine, mode, over=0):
    if mode == STANDARD:
        assert 0 <= coarse < 64 and 0 <= fine < 128
    else:
        assert 0 <= coarse < 32 and 0 <= fine < 64
    return (over << 15) | (coarse << 7) | fine


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# Correction and CDS
# -----------------------------------------------------------------------------

def correct_fine(fine, gain, offset):
    # fine x gain keeps all 14 fractional bits, the offset joins it, one rounding
    return (fine * gain + offset * 1024 + 8192) >> 14


def corrected_code(word, mode, gain=GAIN_ONE, offset=0):
    _, coarse, fine = split_code(word, mode)
    step = step_size(mode)
    return coarse * step - step // 2 + correct_fine(fine, gain, offset)


def pixel_value(corrected_reset, corrected_signal, black, pedestal, mode, over):
    if over:
        return 4095
    difference = (corrected_signal - corrected_reset) - black
    if mode == FAST:
        difference *= 4
    return clamp(difference + (pedestal & 0xFFF), 0, 4095)


def ob_columns(black_ctrl):
    count = black_ctrl & 0x3F
    if count == 0:
        return 0
    power = 1
    while power * 2 <= count and power < 32:
        power *= 2
    return power


def coefficients(word):
    """Gain and offset of a coefficient word; None for a word never written."""
    if word is None:
        return None
    return word & 0xFFFF, signed16(word >> 16)


# -----------------------------------------------------------------------------
# Channel partition
# -----------------------------------------------------------------------------

UNKNOWN = -1


class Beat:
    """One ISP output cycle of a partition."""

    def __init__(self, slots):
        self.pixels = [0] * slots
        self.valid = [0] * slots
        self.marks = 0
        self.signal_index = 0

    def __repr__(self):
        return "Beat(marks=%x valid=%s pixels=%s idx=%d)" % (
            self.marks, self.valid, [hex(p) for p in self.pixels], self.signal_index)


class Channel:
    def __init__(self, lanes, index):
        assert 3 <= lanes <= 6
        self.lanes = lanes
        self.index = index
        self.steps = -(-COLUMNS // lanes)
        self.slots = (lanes + 1) // 2
        self.coef = [None] * COLUMNS
        self.tap_lane = 0
        self.tap_enable = False
        self.timed = []
        self.reset()

    # rst_n: registers, pipeline and table-valid bits, SRAM kept
    def reset(self):
        self.mode = FAST
        self.scratch = 0
        self.lines = 8
        self.pedestal = 64
        self.black_ctrl = 0
        self.black_manual = 0
        self.black_measured = 0
        self.status = 0
        self.table_valid = 0
        self.line_count = 0
        self.tap_lane = 0
        self.tap_enable = False
        self.column_step = 0
        self.line_open = False
        self.line_frame_start = False
        self.line_black = 0
        self.ob_sum = 0
        self.pending = None

    # register file
    def read(self, address):
        if address == REG_BLACK_MEASURED and self.black_measured is None:
            raise ValueError("BLACK_MEASURED depends on unwritten coefficients")
        table = {
            REG_ID: ID_PARTITION,
            REG_MODE: self.mode,
            REG_SCRATCH: self.scratch,
            REG_LINES: self.lines,
            REG_PEDESTAL: self.pedestal,
            REG_BLACK_CTRL: self.black_ctrl,
            REG_BLACK_MANUAL: self.black_manual,
            REG_BLACK_MEASURED: self.black_measured,
            REG_STATUS: self.status,
            REG_TABLE_VALID: self.table_valid,
            REG_LINE_COUNT: self.line_count,
        }
        return table.get(address, 0)

    def write(self, address, data):
        if address == REG_MODE:
            self.mode = data & 1
        elif address == REG_SCRATCH:
            self.scratch = data & 0xFFFF
        elif address == REG_LINES:
            self.lines = data & 0xFFFF
        elif address == REG_PEDESTAL:
            self.pedestal = data & 0xFFF
        elif address == REG_BLACK_CTRL:
            self.black_ctrl = data & 0x3F
        elif address == REG_BLACK_MANUAL:
            self.black_manual = data & 0xFFF
        elif address == REG_STATUS:
            self.status &= ~data & 0xF

    def register_mask(self, address):
        return 0xFFFF

    # load chain
    def load(self, hop, command, column, payload):
        if command == CMD_TAP_SELECT:
            if hop == 0:
                self.tap_lane = payload & 7
                self.tap_enable = bool(payload & 8)
            else:
                self.tap_enable = False
        elif hop != 0:
            return
        elif command == CMD_WRITE_COEF:
            self.coef[column] = payload & 0xFFFFFFFF
        elif command == CMD_LANE_VALID:
            self.table_valid |= 1 << (payload & 7)

    # load words at known bus cycles, for a load that meets traffic
    def load_at(self, cycle, hop, command, column, payload):
        if hop == 0 and command in (CMD_WRITE_COEF, CMD_LANE_VALID):
            self.timed.append((cycle, command, column, payload))

    def settle(self, cycle):
        """Performs the timed words of the cycles before this one."""
        while self.timed and self.timed[0][0] < cycle:
            _, command, column, payload = self.timed.pop(0)
            self.load(0, command, column, payload)

    def flush(self):
        while self.timed:
            _, command, column, payload = self.timed.pop(0)
            self.load(0, command, column, payload)

    def collision(self, column, cycle):
        return any(when == cycle and command == CMD_WRITE_COEF and written % 4 == column % 4
                   for when, command, written, _ in self.timed)

    def lane_coefficients(self, column):
        lane = column % self.lanes
        if not (self.table_valid >> lane) & 1:
            return GAIN_ONE, 0
        return coefficients(self.coef[column])

    # one column bus cycle; returns the beats of a completed step
    def cycle(self, ctrl, words, index, tap=None, tap_error=None):
        valid = ctrl & CTRL_VALID
        signal = ctrl & CTRL_SIGNAL
        if valid:
            for word in words[:self.lanes]:
                if format_error(word):
                    self.status |= STATUS_FORMAT

        if self.pending is not None:
            reset_ctrl, reset_words = self.pending
            self.pending = None
            if valid and signal:
                return self.step(reset_ctrl, reset_words, words, index, tap)
            self.order_error(tap_error)

        if not valid:
            return []
        if signal:
            self.order_error(tap_error)
            return []
        self.pending = (ctrl, list(words))
        return []

    def order_error(self, tap_error):
        self.status |= STATUS_ORDER
        if tap_error is not None and self.tap_enable and self.line_open:
            tap_error()

    def step(self, reset_ctrl, reset_words, signal_words, index, tap):
        if reset_ctrl & CTRL_LINE_START:
            if self.line_open and self.column_step < self.steps:
                self.status |= STATUS_LENGTH
            self.column_step = 0
            self.line_open = True
            self.line_frame_start = bool(reset_ctrl & CTRL_FRAME_START)
            if self.line_frame_start:
                self.line_count = 1
            else:
                self.line_count = (self.line_count + 1) & 0xFFFF
            self.ob_sum = 0
            self.line_black = self.black_measured

        k = self.column_step
        if k >= self.steps or not self.line_open:
            self.status |= STATUS_LENGTH
            return []
        self.column_step += 1

        if tap is not None and self.tap_enable:
            lane = self.tap_lane
            column = self.lanes * k + lane
            if lane < self.lanes and column < COLUMNS:
                tap(reset_words[lane], signal_words[lane], k,
                    bool(reset_ctrl & CTRL_LINE_START),
                    bool(reset_ctrl & CTRL_FRAME_START))

        ob_count = ob_columns(self.black_ctrl)
        black = self.line_black if ob_count else self.black_manual & 0xFFF
        pixels = []
        for lane in range(self.lanes):
            column = self.lanes * k + lane
            if column >= COLUMNS:
                pixels.append(None)
                continue
            reset_word = reset_words[lane]
            signal_word = signal_words[lane]

            # lanes 0 to 3 read in the cycle after the reset word, lanes 4 and 5 one later
            read_cycle = index + (1 if lane >= 4 else 0)
            self.settle(read_cycle)
            if self.collision(column, read_cycle):
                self.status |= STATUS_LOAD_COLLISION
                loaded = (GAIN_ONE, 0)
            else:
                loaded = self.lane_coefficients(column)
            if loaded is None or black is None:
                # a table-valid lane whose word was never written: unknown
                pixels.append(UNKNOWN)
                if column < ob_count:
                    self.ob_sum = None
                continue
            gain, offset = loaded
            corrected_reset = corrected_code(reset_word, self.mode, gain, offset)
            corrected_signal = corrected_code(signal_word, self.mode, gain, offset)
            over = (reset_word >> 15) & 1 or (signal_word >> 15) & 1
            pixels.append(pixel_value(corrected_reset, corrected_signal, black,
                                      self.pedestal, self.mode, over))
            if column < ob_count and self.ob_sum is not None:
                self.ob_sum += corrected_signal - corrected_reset
            if column == ob_count - 1:
                if self.ob_sum is None:
                    self.black_measured = None
                else:
                    self.black_measured = clamp(self.ob_sum // ob_count, 0, 4095)

        return self.pack(k, pixels, index)

    def pack(self, k, pixels, index):
        beats = []
        for half in range(2):
            beat = Beat(self.slots)
            beat.signal_index = index
            for slot in range(self.slots):
                lane = half * self.slots + slot
                if lane >= self.lanes or pixels[lane] is None:
                    continue
                column = self.lanes * k + lane
                beat.pixels[slot] = pixels[lane]
                beat.valid[slot] = 1
                if column == 0:
                    beat.marks |= MARK_LINE_START
                    if self.line_frame_start:
                        beat.marks |= MARK_FRAME_START
                if column == COLUMNS - 1:
                    beat.marks |= MARK_LINE_END
                    if self.line_count == self.lines:
                        beat.marks |= MARK_FRAME_END
            if any(beat.valid):
                beats.append(beat)
        return beats


# -----------------------------------------------------------------------------
# Calibration at the top
# -----------------------------------------------------------------------------

def derive_column(bins, threshold, mode):
    """Gain and offset of one column from its 32 bins; None when invalid."""
    occupied = [b for b in range(HIST_BINS) if bins[b] >= threshold]
    if not occupied:
        return None
    low = occupied[0]
    high = occupied[-1]
    if low == 0 or high == HIST_BINS - 1:
        return None
    step = step_size(mode)
    width = bin_width(mode)
    span = (high - low + 1) * width
    gain = min(step * GAIN_ONE // span, 0xFFFF)
    offset = (step // 2 * GAIN_ONE - low * width * gain + 512) >> 10
    offset = clamp(offset, -0x8000, 0x7FFF)
    return gain, offset


def coefficient_word(gain, offset):
    return ((offset & 0xFFFF) << 16) | (gain & 0xFFFF)


class Calibration:
    def __init__(self, lanes):
        self.lanes = lanes
        self.steps = -(-COLUMNS // lanes)
        self.hist = [[None] * HIST_BINS for _ in range(HIST_COLUMNS)]
        self.reset()

    # rst_n: registers and engine state, histogram SRAM kept
    def reset(self):
        self.mode = FAST
        self.scratch = 0
        self.select = 0
        self.frames = 4
        self.base = 0
        self.threshold = 4
        self.status = 0
        self.bad_columns = 0
        self.hist_addr = 0
        self.armed = False
        self.counting = False
        self.frames_left = 0
        self.load_start = None

    def busy(self):
        return self.armed

    def tap_error(self):
        if self.select & 0x100:
            self.status |= CAL_ORDER

    def read(self, address):
        if address == REG_HIST_DATA:
            if self.busy():
                return 0
            word = self.hist_addr & 0xFF
            bank = (self.hist_addr >> 8) & 3
            lane = (self.hist_addr >> 10) & 7
            value = self.hist[word][bank * 8 + lane]
            if value is None:
                raise ValueError("histogram read before it was cleared")
            return value
        table = {
            REG_ID: ID_TOP,
            REG_MODE: self.mode,
            REG_SCRATCH: self.scratch,
            REG_CAL_SELECT: self.select,
            REG_CAL_FRAMES: self.frames,
            REG_CAL_BASE: self.base,
            REG_CAL_THRESHOLD: self.threshold,
            REG_CAL_STATUS: self.status | (CAL_BUSY if self.busy() else 0),
            REG_CAL_BAD_COLUMNS: self.bad_columns,
            REG_HIST_ADDR: self.hist_addr,
        }
        return table.get(address, 0)

    def register_mask(self, address):
        return 0xFFFF

    # register write; returns the load chain words it causes
    def write(self, address, data, channels):
        words = []
        if address == REG_MODE:
            self.mode = data & 1
        elif address == REG_SCRATCH:
            self.scratch = data & 0xFFFF
        elif address == REG_CAL_SELECT:
            if self.busy() or (data >> 2) & 7 >= self.lanes:
                self.status |= CAL_SELECT_ERR
                return words
            self.select = data & 0x11F
            partition = data & 3
            payload = ((data >> 2) & 7) | (8 if data & 0x100 else 0)
            for channel in channels:
                channel.load((partition - channel.index) & 7, CMD_TAP_SELECT, 0, payload)
        elif address == REG_CAL_FRAMES:
            self.frames = data & 0xFFFF
        elif address == REG_CAL_BASE:
            self.base = data & 0xFFFF
        elif address == REG_CAL_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_CAL_STATUS:
            self.status &= ~(data & 0x3E)
        elif address == REG_HIST_ADDR:
            self.hist_addr = data & 0x1FFF
        elif address == REG_CAL_CTRL:
            if data & CAL_ABORT:
                self.armed = False
                self.counting = False
            elif self.busy():
                pass
            elif data & CAL_CLEAR:
                self.hist = [[0] * HIST_BINS for _ in range(HIST_COLUMNS)]
                self.status |= CAL_DONE
            elif data & CAL_ACCUMULATE:
                self.armed = True
                self.counting = False
                self.frames_left = self.frames
            elif data & CAL_DERIVE_LOAD:
                self.derive_load(channels, self.load_start)
                self.status |= CAL_DONE
        return words

    # one well-formed tap pair of the selected lane
    def tap(self, reset_word, signal_word, k, line_start, frame_start):
        if not self.armed:
            return
        if frame_start:
            if self.counting:
                self.frames_left -= 1
            self.counting = True
            if self.frames_left <= 0:
                self.armed = False
                self.counting = False
                self.status |= CAL_DONE
                return
        if not self.counting:
            return
        if not self.base <= k < self.base + HIST_COLUMNS:
            return
        address = k - self.base
        for word in (reset_word, signal_word):
            over, _, fine = split_code(word, self.mode)
            if over:
                continue
            b = fine >> (2 if self.mode == STANDARD else 1)
            count = self.hist[address][b]
            if count is None:
                raise ValueError("accumulate into an uncleared histogram")
            if count >= 0xFFFF:
                self.status |= CAL_SATURATED
            else:
                count += 1
                if count == 0xFFFF:
                    self.status |= CAL_SATURATED
            self.hist[address][b] = count

    def derive(self, lane):
        """Coefficient words of the window, as (column, word, valid)."""
        loads = []
        for address in range(HIST_COLUMNS):
            k = address + self.base
            column = self.lanes * k + lane
            if k >= self.steps or column >= COLUMNS:
                continue
            bins = self.hist[address]
            if any(b is None for b in bins):
                raise ValueError("derive from an uncleared histogram")
            result = derive_column(bins, self.threshold, self.mode)
            if result is None:
                loads.append((column, coefficient_word(GAIN_ONE, 0), False))
            else:
                loads.append((column, coefficient_word(*result), True))
        return loads

    def derive_load(self, channels, start=None):
        """Loads at once, or from bus cycle start on at the RTL's pace."""
        partition = self.select & 3
        lane = (self.select >> 2) & 7
        loads = self.derive(lane)
        self.bad_columns = sum(1 for _, _, ok in loads if not ok)
        if self.bad_columns:
            self.status |= CAL_FLAT
        for channel in channels:
            hop = (partition - channel.index) & 7
            if start is None:
                for column, word, _ in loads:
                    channel.load(hop, CMD_WRITE_COEF, column, word)
                if self.window_reaches_end(lane):
                    channel.load(hop, CMD_LANE_VALID, 0, lane)
                continue
            cycle = start + LOAD_FIRST + channel.index
            for column, word, ok in loads:
                cycle += LOAD_DIVIDED if ok else LOAD_FLAT
                channel.load_at(cycle, hop, CMD_WRITE_COEF, column, word)
            if self.window_reaches_end(lane):
                channel.load_at(cycle + LOAD_LANE_VALID, hop, CMD_LANE_VALID, 0, lane)
        return loads

    def window_reaches_end(self, lane):
        """True when the window holds the lane's last column, so LANE_VALID follows."""
        return self.lanes * (self.base + HIST_COLUMNS) + lane >= COLUMNS


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

class Block:
    def __init__(self, lanes):
        self.lanes = lanes
        self.top = Calibration(lanes)
        self.channels = [Channel(lanes, p) for p in range(PARTITIONS)]

    def reset(self):
        self.top.reset()
        for channel in self.channels:
            channel.reset()

    def level(self, number):
        return self.top if number == 0 else self.channels[number - 1]

    def read(self, number, address):
        return self.level(number).read(address)

    def register_mask(self, number, address):
        return self.level(number).register_mask(address)

    def write(self, number, address, data):
        if number == 0:
            self.top.write(address, data, self.channels)
        else:
            self.channels[number - 1].write(address, data)

    def cycle(self, entries, index):
        """One bus cycle; entries[p] = (ctrl, words). Returns beats per partition."""
        beats = []
        for p, channel in enumerate(self.channels):
            ctrl, words = entries[p]
            beats.append(channel.cycle(ctrl, words, index, self.top.tap, self.top.tap_error))
        return beats
