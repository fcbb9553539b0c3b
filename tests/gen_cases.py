#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases from the reference model."""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tnr_model import (TnrModel, corrected_pixel, int8_value, make_register_packet,  # noqa: E402
                       make_weight_packet, pack_weights, passthrough_parameters)

COMMAND = "python3 tests/gen_cases.py"
CASES = ROOT / "tests" / "cases"
WIDTH = 320
WORDS_PER_ROW = 80

# stimulus operations, one 40-bit entry each
OP_WORD = 0
OP_IDLE = 1
OP_LINE = 2
OP_MARK = 3
OP_HOLD = 4
OP_INFO = 14
OP_END = 15

FRAME_START = 2
LINE_START = 1

# expected entries, one 72-bit entry each
KIND_WORD = 0
KIND_FRAME = 1
KIND_CUT = 2
KIND_PROBE = 3
KIND_END = 15

EXACT = 0
WHOLE_ROWS = 1
ANY_WORDS = 2

# STATUS bits
OVERFLOW = 1 << 0
FORMAT_ERROR = 1 << 1
CFG_ERROR = 1 << 2
QUEUE_OVERFLOW = 1 << 3
WEIGHTS_VALID = 1 << 5
STATE_VALID = 1 << 6
STATUS_MASK = 0xBF          # state valid is not compared

LINE_SPACING = 6800
BLANKING = 22000
RESET_WAIT = 600
SYNC_LINE_PERIOD = 321      # one idle cycle after every line keeps bursts to 320 words
# A frame with invalid weights leaves no rows, residuals or offset update behind, so its
# blanking only has to hold the packets. Keeping it short keeps the runs within their time.
SYNC_BLANKING = 3000

BLACK = 2000
SHIFT = 5
RATE = 8

# offset learning at shift 6 under the operating noise of the specification
LEARN_SHIFT = 6
LEARN_RATE = 0
LEARN_HEIGHT = 16
LEARN_BLACK = 5000
NOISE = 24
COLUMN_ERROR = 20
# The scene sits one INT8 step above black, so x stays near 0 and the zero
# padding beyond the image edges hardly moves the edge columns' offsets.
LEARN_LEVEL = LEARN_BLACK + 32
# 31 columns 20 counts off, 10 apart, with 79, 159 and 239 next to a stripe boundary
OFF_COLUMNS = list(range(9, 310, 10))
STEP_LEVEL = LEARN_BLACK + 64 * 3 + 8

# pass-through frames, black per shift chosen so that x saturates at -128 and,
# where the 14-bit range allows, at 127 with any offset of a few hundred counts
PASS_HEIGHT = 8
PASS_BLACK = [8000, 8000, 8000, 8000, 8000, 8000, 8191, 16383]


# weights and images

def activation_spread(parameters, seed):
    """Traces a few pixels of a random frame through the model and checks that no lane is stuck."""
    model = TnrModel()
    sync = [[1000] * WIDTH for _ in range(240)]
    feed_frame(model, sync)
    model.input_words(make_register_packet(BLACK, SHIFT, RATE, 1, 8))
    model.input_words(make_weight_packet(0, pack_weights(parameters)))
    generator = random.Random(seed)
    model.trace_points = {(row, column) for row in range(8) for column in range(3, WIDTH, 23)}
    for number in range(2):
        feed_frame(model, make_image(generator, 8, BLACK, SHIFT, number))
    traces = [t for t in model.traces if t["frame"] == 2]
    for lane in range(8):
        values = [t["h"][lane] for t in traces]
        zero = sum(v == 0 for v in values) / len(values)
        full = sum(v == 127 for v in values) / len(values)
        if zero > 0.8 or full > 0.5 or len(set(values)) < 4:
            return False
    gates = [t["g"] for t in traces]
    outs = [t["out"] for t in traces]
    if len(set(gates)) < 4 or len(set(outs)) < 20:
        return False
    if sum(o in (0, 16383) for o in outs) > len(outs) // 10:
        return False
    return True


def draw_parameters(generator):
    """Random INT8 weights, with biases and shifts that keep the lanes between zero and saturation."""
    def int8():
        return generator.randint(-128, 127)
    return {
        "w1": [[int8() for _ in range(9)] for _ in range(8)],
        "w2": [[[int8() for _ in range(9)] for _ in range(8)] for _ in range(8)],
        "wg": [int8() for _ in range(8)],
        "wo": [int8() for _ in range(8)],
        "bias1": [generator.randint(-2000, 6000) for _ in range(8)],
        "bias2": [generator.randint(0, 12000) for _ in range(8)],
        "shift1": [generator.randint(7, 8) for _ in range(8)],
        "shift2": [generator.randint(8, 9) for _ in range(8)],
        "gbias": generator.randint(-1000, 1000),
        "gshift": generator.randint(7, 8),
        "obias": generator.randint(-4000, 4000),
        "oshift": generator.randint(8, 9),
    }


def make_parameters(seed):
    generator = random.Random(seed)
    while True:
        parameters = draw_parameters(generator)
        if activation_spread(parameters, seed):
            return parameters


def smoothing_parameters():
    """The pass-through network with conv1 smoothing each row 1-2-1 across columns.

    Conv1 lanes 0 to 2 take taps 3, 4 and 5 (dx = -1, 0, +1) as 1, 2, 1 with
    shift1 2, and bias1 4 x (128, 1, -126) + 2. So every lane sees
    xs = (x(c-1) + 2 x(c) + x(c+1) + 2) >>> 2, the smoothed pixel rounded half
    up, and the output layer joins the lanes to y = xs. The DC gain is one and
    a flat scene comes out unchanged, so its residual is zero. The column's own
    weight is w = 1/2. Under noise the rounding leaves a common residual of
    about -D/8 on every column, which moves all offsets together.
    """
    parameters = passthrough_parameters()
    for k, bias in enumerate((128, 1, -126)):
        parameters["w1"][k] = [0, 0, 0, 1, 2, 1, 0, 0, 0]
        parameters["bias1"][k] = 4 * bias + 2
        parameters["shift1"][k] = 2
    return parameters


def learning_rows(generator, height, step_rows=False):
    """Flat scene with the off columns and Gaussian temporal noise.

    With `step_rows` the last two rows are flat and noiseless, 20 counts apart
    within one INT8 step.
    """
    rows = []
    for row in range(height):
        if step_rows and row >= height - 2:
            rows.append([STEP_LEVEL + COLUMN_ERROR * (row - height + 2)] * WIDTH)
            continue
        pixels = []
        for column in range(WIDTH):
            value = LEARN_LEVEL + (COLUMN_ERROR if column in OFF_COLUMNS else 0) + generator.gauss(0, NOISE)
            pixels.append(min(max(int(round(value)), 0), 16383))
        rows.append(pixels)
    return rows


def passthrough_rows(generator, height, black, shift, bright_rows=0):
    """The learning scene around the off columns, extreme and random pixels everywhere else.

    The first `bright_rows` rows take only pixels less than 42 INT8 steps
    below black there, so lane 0 (x + 128) stays above 85 and the block sums
    of that lane pass 1024 before the block row ends.
    """
    rows = learning_rows(generator, height)
    unit = 1 << shift
    kept = {column + dx for column in OFF_COLUMNS for dx in (-1, 0, 1)}
    choices = [min(max(value, 0), 16383) for value in
               (0, 1, 16382, 16383, black - 129 * unit, black + 128 * unit, black - 1, black, black + unit - 1)]
    for number, row in enumerate(rows):
        for column in range(WIDTH):
            if column not in kept:
                if number < bright_rows:
                    row[column] = generator.randrange(max(black - 40 * unit, 0), 16384)
                    continue
                pick = generator.randrange(len(choices) + 3)
                row[column] = choices[pick] if pick < len(choices) else generator.randrange(16384)
    return rows


def column_excess(pixels):
    """Mean excess of the off columns over their two neighbours, in counts."""
    return sum(pixels[c] - (pixels[c - 1] + pixels[c + 1]) / 2 for c in OFF_COLUMNS) / len(OFF_COLUMNS)


def make_image(generator, height, black, shift, phase):
    """Bright top rows, dark bottom rows, a column pattern and noise."""
    rows = []
    unit = 1 << shift
    fixed = [((column * 37) % 23 - 11) * 3 for column in range(WIDTH)]
    for row in range(height):
        level = 100 - (150 * row) // max(height - 1, 1)
        pixels = []
        for column in range(WIDTH):
            wave = ((column * 7 + phase * 29 + row * 3) % 41) - 20
            x = level + wave + generator.randint(-6, 6)
            pixel = black + x * unit + fixed[column] + generator.randint(0, unit - 1)
            pixels.append(min(max(pixel, 0), 16383))
        rows.append(pixels)
    return rows


def feed_frame(model, rows):
    for number, row in enumerate(rows):
        model.input_word((0x8000 if number == 0 else 0x4000) | row[0])
        model.input_words(row[1:])


# one run of the testbench

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.model = TnrModel()
        self.random = random.Random(seed)
        self.stimulus = []
        self.pixels = []
        self.line_index = {}
        self.records = []
        self.policy = {}
        self.steady = set()
        self.probe_frames = set()
        self.step_frames = set()
        self.probes = []
        self.segment = 0
        self.cycles = 0
        self.allowance = 0
        self.since_pixel = 0
        self.last_pace = 1
        self.phase = 0
        self.flags = 0

    # stimulus

    def op(self, code, argument=0):
        self.stimulus.append((code << 36) | argument)

    def word(self, data, feed=True):
        self.op(OP_WORD, data & 0xFFFF)
        self.cycles += 1
        self.since_pixel += 1
        if feed:
            self.model.input_word(data)

    def words(self, data, feed=True):
        for value in data:
            self.word(value, feed)

    def idle(self, count):
        if count <= 0:
            return
        self.op(OP_IDLE, count)
        self.cycles += count
        self.since_pixel += count

    def idle_until(self, offset):
        """Idles until `offset` cycles after the last pixel."""
        self.idle(offset - self.since_pixel)

    def burst(self, data, limit=600):
        """Configuration words at full rate, with a one-cycle gap every `limit` words."""
        for start in range(0, len(data), limit):
            if start:
                self.idle(1)
            self.words(data[start:start + limit])

    def line(self, pixels, flags, pace=1, count=WIDTH, start=0, feed=True):
        key = tuple(pixels)
        if key not in self.line_index:
            self.line_index[key] = len(self.pixels)
            self.pixels.extend(pixels)
        index = self.line_index[key] + start
        self.op(OP_LINE, (flags << 34) | ((pace - 1) << 28) | (count << 19) | index)
        self.cycles += count * pace
        self.since_pixel = pace
        self.last_pace = pace
        if feed:
            for number in range(count):
                value = pixels[start + number]
                if number == 0:
                    value |= flags << 14
                self.model.input_word(value)

    def mark(self, ident, status=None, argument=0):
        """A marker the bench acts on without stopping the input; `status` asks for a STATUS check."""
        argument = ident | (argument << 8)
        if status is not None:
            value, mask = status
            argument |= (value << 8) | (mask << 16) | (1 << 24)
        self.op(OP_MARK, argument)

    def hold(self, ident, allowance, argument=0):
        """The input stops until the bench has finished its action."""
        self.op(OP_HOLD, ident | (argument << 8))
        self.allowance += allowance

    def expect_status(self, extra=0):
        """STATUS as the model sees it now, with the timing flags that the case tracks itself."""
        status = self.model.status()
        value = self.flags | extra
        if status["cfg_error"]:
            value |= CFG_ERROR
        if status["format_error"]:
            value |= FORMAT_ERROR
        if status["weights_valid"]:
            value |= WEIGHTS_VALID
        return value, STATUS_MASK

    # frames

    def sync_frame(self, height=240):
        """A frame with the weights invalid is only counted, so it is sent fast."""
        row = [(1000 + 7 * column) & 0x3FFF for column in range(WIDTH)]
        for number in range(height):
            self.line(row, FRAME_START if number == 0 else LINE_START)
            self.idle(SYNC_LINE_PERIOD - WIDTH)

    def configure(self, parameters, height, black=BLACK, shift=SHIFT, rate=RATE, learn=1, height_sync=240,
                  wait=True):
        """A fast frame, then registers and weights in its blanking."""
        if wait:
            self.idle(RESET_WAIT)
        self.sync_frame(height_sync)
        self.idle_until(200)
        self.words(make_register_packet(black, shift, rate, learn, height))
        self.idle(20)
        self.burst(make_weight_packet(0, pack_weights(parameters)))
        self.idle_until(SYNC_BLANKING)

    def image(self, height, black=BLACK, shift=SHIFT):
        self.phase += 1
        return make_image(self.random, height, black, shift, self.phase)

    def lines(self, rows, first=0, last=None, spacing=LINE_SPACING, pace=1, frame_start=True):
        """Sends rows[first:last], each line `spacing` cycles after the one before."""
        last = len(rows) if last is None else last
        for number in range(first, last):
            flags = FRAME_START if number == 0 and frame_start else LINE_START
            self.line(rows[number], flags, pace)
            if number != len(rows) - 1:
                self.idle(spacing - WIDTH * pace)

    def frame(self, rows, spacing=LINE_SPACING, pace=1, blanking=BLANKING, steady=False):
        self.lines(rows, spacing=spacing, pace=pace)
        if steady:
            self.steady.add(self.current_frame())
        if blanking:
            self.idle_until(blanking)

    def quick_frame(self, rows):
        """Lines 0 to 2 in one 960-word burst, then a line every LINE_SPACING cycles."""
        for number, row in enumerate(rows):
            self.line(row, FRAME_START if number == 0 else LINE_START)
            if 2 <= number < len(rows) - 1:
                self.idle(LINE_SPACING - WIDTH)

    def retune(self, height, black, shift, rate, parameters=None, learn=1):
        """Registers, and a new weight set if given, in the blanking of the frame just sent."""
        self.idle_until(200)
        self.words(make_register_packet(black, shift, rate, learn, height))
        if parameters is not None:
            self.idle(20)
            self.burst(make_weight_packet(0, pack_weights(parameters)))
        self.idle_until(BLANKING)

    def current_frame(self):
        return (self.segment, self.model.frames[-1].index)

    # outputs

    def collect(self):
        for word in self.model.take_outputs():
            key = (self.segment, word["frame"])
            if not self.records or self.records[-1]["key"] != key:
                self.records.append({"key": key, "words": []})
            self.records[-1]["words"].append(word)

    def allow_prefix(self, policy):
        """The open frame may stop early, after whole rows or after any word."""
        self.policy[self.current_frame()] = policy

    def reset(self):
        self.collect()
        frame = self.model.frame
        if frame is not None and not frame.closed:
            self.allow_prefix(ANY_WORDS)
        self.records.append({"key": "cut"})
        self.model.reset()
        self.segment += 1
        self.flags = 0

    def bist_run(self):
        self.collect()
        frame = self.model.frame
        if frame is not None and not frame.closed and not frame.complete:
            self.allow_prefix(ANY_WORDS)
        self.model.bist_run()

    # files

    def write(self):
        self.collect()
        self.op(OP_END)
        budget = self.cycles + self.allowance
        header = "// generated by %s (case %s)\n" % (COMMAND, self.name)

        lines = ["%010X" % ((OP_INFO << 36) | budget)] + ["%010X" % entry for entry in self.stimulus]
        (CASES / (self.name + ".stim")).write_text(header + "\n".join(lines) + "\n")

        pixels = self.pixels or [0]
        (CASES / (self.name + ".pix")).write_text(header + "\n".join("%04X" % p for p in pixels) + "\n")

        entries = [(KIND_PROBE << 68) | column for column in self.probes]
        frames = 0
        for record in self.records:
            if record["key"] == "cut":
                entries.append(KIND_CUT << 68)
                continue
            words = record["words"]
            policy = self.policy.get(record["key"], EXACT)
            if policy == EXACT:
                rows = sorted({w["row"] for w in words})
                if rows != list(range(len(rows))) or len(words) != WORDS_PER_ROW * len(rows):
                    raise RuntimeError("%s: frame %r is not whole" % (self.name, record["key"]))
            segment, index = record["key"]
            label = ((segment & 0xF) << 8) | (index & 0xFF)
            steady = 1 if record["key"] in self.steady else 0
            probe = 1 if record["key"] in self.probe_frames else 0
            step = COLUMN_ERROR if record["key"] in self.step_frames else 0
            entries.append((KIND_FRAME << 68) | (label << 32) | (step << 24) | (probe << 21) | (steady << 20)
                           | (policy << 16) | len(words))
            for w in words:
                flags = (1 if w["sof"] else 0) | (2 if w["prev_bad"] else 0)
                entries.append((KIND_WORD << 68) | (flags << 64) | w["data"])
            frames += 1
        entries.append(KIND_END << 68)
        (CASES / (self.name + ".exp")).write_text(header + "\n".join("%018X" % e for e in entries) + "\n")
        words = sum(len(r["words"]) for r in self.records if r["key"] != "cut")
        print("%-13s %6d stimulus entries %6d pixels %3d frames %6d output words %8d cycles"
              % (self.name, len(self.stimulus), len(self.pixels), frames, words, budget))


def bist_allowance(last):
    return 5120 * (last + 1) + 12000


# Delays from the end of line 4 to a BIST start, for the bench's two TAP
# writes at TCK 40 ns. The start reaches the sequencer with about 35 words
# of output row 2 out, as row 2's fourth pixel begins (no word of it out),
# and in the middle of its last pixel.
DELAY_MID_ROW = 3000
DELAY_ROW_START = 30
DELAY_ROW_END = 6500


# runs

def workload(weights):
    case = Case("workload", 11)
    case.configure(weights[0], height=16)

    # frame 1 in 960-word bursts (three lines back to back) at the same average spacing
    rows = case.image(16)
    for group in range(0, 16, 3):
        count = min(3, 16 - group)
        for number in range(group, group + count):
            case.line(rows[number], FRAME_START if number == 0 else LINE_START)
        if group + 3 < 16:
            case.idle(3 * LINE_SPACING - WIDTH * count)
    case.idle_until(BLANKING)

    # frame 2 at the minimum spacing is the measured one
    case.frame(case.image(16), steady=True, blanking=0)
    case.mark(1, case.expect_status())
    case.write()


def paced(weights):
    case = Case("paced", 12)
    noise = random.Random(612)
    passthrough = passthrough_parameters()
    smoothing = smoothing_parameters()
    case.probes = OFF_COLUMNS
    checks = []

    # The last pass-through frame leaves high block sums of lane 0 in its
    # first block row, which the paced frame after it blends through its gate.
    def passthrough_frame(shift):
        rows = passthrough_rows(noise, PASS_HEIGHT, PASS_BLACK[shift], shift, bright_rows=4 if shift == 7 else 0)
        case.quick_frame(rows)
        case.probe_frames.add(case.current_frame())
        checks.append((case.current_frame(), shift, rows, list(case.model.offsets)))

    # pass-through at shift 0 with the offsets still zero, then two learning
    # frames, each followed by pass-through frames that show the offsets
    schedule = [0, "learn", 1, "learn", 2, 3, 4, 5, 6, 7]
    first = schedule[0]
    # Pass-through frames leave the offsets alone (learn 0), since their
    # residual is each pixel's place within its step.
    case.configure(passthrough, height=PASS_HEIGHT, black=PASS_BLACK[first], shift=first, rate=LEARN_RATE,
                   learn=0)
    for number, step in enumerate(schedule):
        if step == "learn":
            case.quick_frame(learning_rows(noise, LEARN_HEIGHT, step_rows=number == 1))
            if number == 1:
                case.step_frames.add(case.current_frame())
        else:
            passthrough_frame(step)
        if number + 1 < len(schedule):
            following = schedule[number + 1]
            if following == "learn":
                case.retune(LEARN_HEIGHT, LEARN_BLACK, LEARN_SHIFT, LEARN_RATE, smoothing)
            else:
                case.retune(PASS_HEIGHT, PASS_BLACK[following], following, LEARN_RATE,
                            passthrough if step == "learn" else None, learn=0)
    case.retune(8, BLACK, SHIFT, RATE, weights[0])

    # R1: evenly paced lines at 60 Hz
    period = 120_000_000 // (60 * 240)
    rows = case.image(8)
    case.lines(rows, 0, 5, spacing=period, pace=20)
    case.mark(1, case.expect_status())
    case.collect()
    report_passthrough(case, checks)
    case.write()


def report_passthrough(case, checks):
    """Checks that pass-through frames give the corrected pixel, and prints the learning figures."""
    records = {record["key"]: record["words"] for record in case.records if record["key"] != "cut"}
    excess = []
    for key, shift, rows, offsets in checks:
        black = PASS_BLACK[shift]
        lows = highs = 0
        image = [[0] * WIDTH for _ in rows]
        for word in records[key]:
            for stripe in range(4):
                image[word["row"]][80 * stripe + word["word"]] = (word["data"] >> (16 * stripe)) & 0xFFFF
        for row, pixels in enumerate(rows):
            for column, pixel in enumerate(pixels):
                corrected = corrected_pixel(pixel, offsets[column])
                if image[row][column] != corrected:
                    raise RuntimeError("pass-through frame %r: out %d, corrected %d at row %d column %d"
                                       % (key, image[row][column], corrected, row, column))
                x = int8_value(corrected, black, shift)
                lows += x == -128
                highs += x == 127
        moved = sum(offset >> 4 != 0 for offset in offsets)
        excess.append(sum(column_excess(pixels) for pixels in image) / len(image))
        print("  pass-through frame %d, shift %d: out = corrected at all %d pixels, x = -128 at %d, "
              "x = 127 at %d, %d columns with a non-zero offset, off-column excess %.2f counts"
              % (key[1], shift, len(rows) * WIDTH, lows, highs, moved, excess[-1]))
    return excess


def blank_packet(weights):
    case = Case("blank_packet", 13)
    case.configure(weights[0], height=8)
    case.lines(case.image(8))
    case.burst(make_weight_packet(0, pack_weights(weights[1])), limit=600)
    case.idle_until(BLANKING)
    case.lines(case.image(8), 0, 4)
    case.mark(1, case.expect_status())
    case.write()


def backpressure(weights):
    case = Case("backpressure", 14)
    case.configure(weights[0], height=8)
    case.mark(1)
    case.lines(case.image(8))
    case.mark(2, case.expect_status())
    case.write()


def reset_clk(weights):
    case = Case("reset_clk", 15)
    case.configure(weights[0], height=8)
    rows = case.image(8)
    case.lines(rows, 0, 4)
    case.idle(LINE_SPACING - WIDTH)
    case.line(rows[4], LINE_START, count=20)
    case.mark(2)
    case.line(rows[4], 0, count=80, start=20)
    # rst_n falls here for eight cycles while the line goes on
    case.mark(1)
    case.reset()
    case.line(rows[4], 0, count=8, start=100, feed=False)
    # first cycle after the reset: a frame start that must be ignored
    case.word(0x8000 | rows[4][108], feed=False)
    case.idle(RESET_WAIT)
    # a stray line before any frame start
    case.line(rows[5], LINE_START)
    case.configure(weights[0], height=8)
    rows = case.image(8)
    case.lines(rows, 0, 3)
    case.mark(3, case.expect_status())
    case.write()


def reset_tap(weights):
    case = Case("reset_tap", 16)
    case.idle(100)
    case.hold(1, bist_allowance(0), argument=0)
    case.bist_run()
    case.configure(weights[0], height=8, wait=False)
    rows = case.image(8)
    case.lines(rows, 0, 2)
    case.mark(2)
    case.lines(rows, 2, 5)
    case.mark(3, case.expect_status())
    case.write()


def reset_both(weights):
    case = Case("reset_both", 17)
    case.idle(100)
    # a full-length run at the end
    case.hold(1, 13 * 4000 + bist_allowance(63) + 20000, argument=63)
    case.model.reset()
    case.bist_run()
    case.write()


def bist(weights, last):
    case = Case("bist", 18)
    # one-background runs with rst_n across a BIST_STATUS read, before any frame
    case.hold(1, 5 * bist_allowance(0))
    case.mark(9, argument=last)
    case.configure(weights[0], height=8)
    rows = case.image(8)
    case.lines(rows, 0, 3)
    case.idle(LINE_SPACING - WIDTH)
    case.line(rows[3], LINE_START, count=40)
    # the start comes in the middle of this burst, and the run ends before the frame does
    case.mark(1)
    case.bist_run()
    case.line(rows[3], 0, count=WIDTH - 40, start=40, feed=False)
    case.idle(LINE_SPACING - WIDTH)
    for number in range(4, 8):
        case.line(rows[number], LINE_START, feed=False)
        case.idle(LINE_SPACING - WIDTH)
    case.hold(2, bist_allowance(last), argument=last)
    case.idle(100)

    # the weights are invalid again, so a fast frame carries the new set
    case.configure(weights[1], height=8, wait=False, height_sync=8)
    rows = case.image(8)
    case.lines(rows, 0, 3)
    case.mark(3, case.expect_status())
    case.write()


def bist_cut(case, rows, delay, low, high, ident):
    """Line 4, then a one-background BIST run started `delay` cycles after it.

    Output row 2 runs on line 4, and the run stops the input. The bench
    checks that the frame had sent `low` to `high` words when the run ended.
    """
    case.line(rows[4], LINE_START)
    case.idle(delay)
    case.mark(ident, argument=low | ((high - low) << 10))
    case.hold(ident, bist_allowance(0))
    case.bist_run()
    case.idle(100)


def refill(case, parameters):
    """An 8-line frame with no output and a weight set in its blanking."""
    rows = case.image(8)
    case.lines(rows, spacing=SYNC_LINE_PERIOD)
    case.idle_until(200)
    case.burst(make_weight_packet(0, pack_weights(parameters)))
    case.idle_until(SYNC_BLANKING)


def bist_frames(weights):
    case = Case("bist_frames", 19)
    case.configure(weights[0], height=8)
    case.frame(case.image(8))
    case.hold(1, bist_allowance(0), argument=0)
    case.bist_run()
    case.idle(100)

    # a frame with no output, a new set in its blanking, then offsets from zero and no state
    rows = case.image(8)
    case.lines(rows, 0, 4, spacing=SYNC_LINE_PERIOD)
    case.mark(2, case.expect_status())
    case.lines(rows, 4, spacing=SYNC_LINE_PERIOD)
    case.idle_until(200)
    case.burst(make_weight_packet(0, pack_weights(weights[1])))
    case.idle_until(SYNC_BLANKING)
    case.frame(case.image(8))
    rows = case.image(8)
    case.lines(rows, 0, 4)
    case.mark(3, case.expect_status())

    # a start in mid-row 2 of a frame with state, then frames from the other set
    bist_cut(case, rows, DELAY_MID_ROW, 170, 220, 4)
    refill(case, weights[0])
    case.frame(case.image(8))
    rows = case.image(8)
    case.lines(rows, 0, 4)
    case.mark(5, case.expect_status())
    case.write()


def bist_rows(weights):
    """Starts as row 2 begins and during its last pixel, each followed by two computed frames."""
    case = Case("bist_rows", 23)
    case.configure(weights[0], height=8, learn=0)
    rows = case.image(8)
    case.lines(rows, 0, 4)
    bist_cut(case, rows, DELAY_ROW_START, 160, 160, 4)
    refill(case, weights[1])
    case.frame(case.image(8))
    rows = case.image(8)
    case.lines(rows, 0, 4)
    bist_cut(case, rows, DELAY_ROW_END, 237, 239, 5)
    refill(case, weights[0])
    case.frame(case.image(8))
    rows = case.image(8)
    case.lines(rows, 0, 4)
    case.mark(6, case.expect_status())
    case.write()


def overflow(weights):
    case = Case("overflow", 20)
    case.configure(weights[0], height=8)

    # frame 1: lines back to back, the seventh is a fourth line ahead
    rows = case.image(8)
    for number in range(6):
        case.line(rows[number], FRAME_START if number == 0 else LINE_START)
        case.idle(1)
        if number == 2:
            case.mark(1, case.expect_status())
    case.allow_prefix(WHOLE_ROWS)
    case.model.abandon_frame()
    case.line(rows[6], LINE_START, feed=False)
    case.flags |= OVERFLOW
    case.idle(9000)
    case.mark(2, case.expect_status())
    case.idle(3000)

    # frame 2 is cut by the next frame start after three lines
    rows = case.image(8)
    case.lines(rows, 0, 2)
    case.mark(7, case.expect_status())
    case.lines(rows, 2, 3)
    case.allow_prefix(WHOLE_ROWS)
    case.idle(LINE_SPACING - WIDTH)

    # frame 3 has a short line
    rows = case.image(8)
    case.lines(rows, 0, 3)
    case.mark(3, case.expect_status())
    case.idle(LINE_SPACING - WIDTH)
    case.allow_prefix(WHOLE_ROWS)
    case.line(rows[3], LINE_START, count=200)
    case.idle(100)
    case.word(0x4000 | rows[4][0])
    case.idle(9000)
    case.mark(4, case.expect_status())
    case.idle(3000)

    # frame 4 is good but its blanking is short, so frame 5 starts before its learning update is
    # written and keeps the offsets from before it. A new set in that blanking makes frame 5's
    # parameter words follow frame 4's last pixels closely, so the last outputs of frame 4 show
    # whether the tail kept the old gate and output parameters.
    case.lines(case.image(8))
    case.idle_until(200)
    case.burst(make_weight_packet(0, pack_weights(weights[1])))
    case.idle_until(4000)
    rows = case.image(8)
    case.lines(rows, 0, 1)
    case.model.late_update()
    case.idle(LINE_SPACING - WIDTH)
    case.lines(rows, 1, 5, frame_start=False)
    case.mark(5, case.expect_status())
    case.lines(rows, 5, frame_start=False)
    case.idle_until(BLANKING + 6000)

    # frame 6 recovers
    case.lines(case.image(8), 0, 3)
    case.mark(6, case.expect_status())
    case.write()


# Streams within the input contract whose last rows end after the next frame start, so that
# frame starts while the learning update is still owed, and a frame started early and cut.
LATE_RATE = 2
LATE_HEIGHT = 16
LATE_TALL = 24


def late_frame(case, rows, marker):
    """A normal frame that starts while the last frame's update is owed, with a STATUS check."""
    case.line(rows[0], FRAME_START)
    case.model.late_update()
    case.idle(LINE_SPACING - WIDTH)
    case.lines(rows, 1, 3, frame_start=False)
    case.mark(marker, case.expect_status())
    case.lines(rows, 3, frame_start=False)


def late_lines(weights):
    case = Case("late_lines", 23)
    case.configure(weights[0], height=LATE_HEIGHT, rate=LATE_RATE)

    # (a) line 12 at a pixel every 21 cycles, lines 13 to 15 at full rate
    rows = case.image(LATE_HEIGHT)
    case.lines(rows, 0, 12)
    case.line(rows[12], LINE_START, pace=21)
    case.idle(LINE_SPACING - WIDTH * 21)
    case.lines(rows, 13)
    case.idle_until(BLANKING)
    late_frame(case, case.image(LATE_HEIGHT), 1)
    case.retune(LATE_TALL, BLACK, SHIFT, LATE_RATE)

    # (b) groups of three lines 20,400 cycles apart, the last group 642 cycles early, so that
    # line 23 starts 23 x 6,800 cycles after line 0
    rows = case.image(LATE_TALL)
    start = case.cycles
    for group in range(0, LATE_TALL, 3):
        due = 23 * LINE_SPACING - 642 if group == 21 else group * LINE_SPACING
        case.idle(start + due - case.cycles)
        for number in range(group, group + 3):
            case.line(rows[number], FRAME_START if number == 0 else LINE_START)
            if number != LATE_TALL - 1:
                case.idle(1)
    case.idle_until(BLANKING)
    late_frame(case, case.image(LATE_TALL), 2)
    case.idle_until(BLANKING)

    # the frame after takes the held frame's state
    case.lines(case.image(LATE_TALL), 0, 4)
    case.mark(3, case.expect_status())
    case.write()


def late_blanking(weights):
    case = Case("late_blanking", 24)
    case.configure(weights[0], height=LATE_HEIGHT, rate=LATE_RATE)

    # (c) 28 weight sets from the first cycle of the blanking
    case.lines(case.image(LATE_HEIGHT))
    case.burst(make_weight_packet(0, pack_weights(weights[1])) * 28, limit=960)
    case.idle_until(BLANKING)
    late_frame(case, case.image(LATE_HEIGHT), 1)
    case.idle_until(BLANKING)

    # (d) out_ready low for 3,000 cycles from line 10's last pixel
    rows = case.image(LATE_HEIGHT)
    case.lines(rows, 0, 10)
    case.line(rows[10], LINE_START)
    case.mark(2)
    case.idle(LINE_SPACING - WIDTH)
    case.lines(rows, 11)
    case.idle_until(BLANKING)
    late_frame(case, case.image(LATE_HEIGHT), 3)
    case.retune(8, BLACK, SHIFT, 1)

    # A, then B 1,500 cycles after A's last pixel with two lines, then C at a line boundary
    # 3,000 cycles later, while A's update is owed: B is cut, and C keeps the offsets from
    # before A's update
    case.lines(case.image(8))
    case.idle_until(1500)
    rows = case.image(8)
    case.line(rows[0], FRAME_START)
    case.idle(700 - WIDTH)
    case.line(rows[1], LINE_START)
    case.idle_until(3000)
    late_frame(case, case.image(8), 4)
    case.idle_until(BLANKING)

    # D
    case.lines(case.image(8), 0, 4)
    case.mark(5, case.expect_status())
    case.write()


def config(weights):
    case = Case("config", 21)
    case.configure(weights[0], height=8)

    # frame 1, then a weight packet with a bad checksum and new registers
    rows = case.image(8)
    case.lines(rows, 0, 4)
    case.mark(1, case.expect_status())
    case.lines(rows, 4)
    case.idle_until(200)
    packet = make_weight_packet(0, pack_weights(weights[1]))
    packet[-1] ^= 0x01
    case.burst(packet)
    case.idle_until(2000)
    case.mark(2, case.expect_status())
    case.idle_until(3000)
    case.words(make_register_packet(1500, 4, RATE, 1, 16))
    case.idle_until(BLANKING)

    # frame 2 has 16 lines, the new black level and shift, the old set and words between lines 3 and 4
    rows = case.image(16, black=1500, shift=4)
    case.lines(rows, 0, 3)
    case.mark(3, case.expect_status())
    case.lines(rows, 3, 4)
    case.idle(400)
    case.words([0x0000, 0x0155, 0x00AA, 0x2C01, 0x0001])
    case.idle(LINE_SPACING - WIDTH - 405)
    case.lines(rows, 4, 6)
    case.mark(4, case.expect_status())
    case.lines(rows, 6)

    # a bad header, registers again, and a packet cut by the next frame start
    case.idle_until(200)
    packet = make_weight_packet(0, pack_weights(weights[1]))
    packet[0] = (packet[0] & ~(0xF << 10)) | (0b1010 << 10)
    case.burst(packet)
    case.idle(50)
    case.words(make_register_packet(1700, 4, RATE, 1, 8))
    case.idle_until(BLANKING - 1000)
    case.words(make_weight_packet(0, pack_weights(weights[1]))[:400])
    case.idle_until(BLANKING)

    # frame 3 keeps the old set and takes the last registers
    rows = case.image(8, black=1700, shift=4)
    case.lines(rows, 0, 4)
    case.mark(5, case.expect_status())
    case.write()


def tap():
    case = Case("tap", 22)
    case.idle(100)
    case.hold(1, 60000)
    case.write()


def learning_settle(rate=2, frames=60, height=LEARN_HEIGHT):
    """Runs the model's offset learning far longer than a bench run can, and prints where it settles."""
    noise = random.Random(4242)
    model = TnrModel()
    feed_frame(model, [[1000] * WIDTH for _ in range(240)])
    model.input_words(make_register_packet(LEARN_BLACK, LEARN_SHIFT, rate, 1, height))
    model.input_words(make_weight_packet(0, pack_weights(smoothing_parameters())))
    history = []
    spread = []
    for number in range(frames):
        feed_frame(model, learning_rows(noise, height))
        model.finish_frame()
        model.take_outputs()
        applied = [offset >> 4 for offset in model.offsets]
        left = [COLUMN_ERROR - applied[c] + (applied[c - 1] + applied[c + 1]) / 2 for c in OFF_COLUMNS]
        history.append(sum(left) / len(left))
        if number >= frames // 2:
            spread.extend(left)
    unit = 1 << LEARN_SHIFT
    own = 0.5
    e_min = 2 * own * unit / math.pi * math.exp(-2 * math.pi ** 2 * NOISE ** 2 / unit ** 2) / (1 - own)
    settled = sum(history[frames // 2:]) / (frames - frames // 2)
    rms = math.sqrt(sum(v * v for v in spread) / len(spread))
    print("learning, model only: H %d, rate %d, shift %d, %d counts of noise, %d frames" %
          (height, rate, LEARN_SHIFT, NOISE, frames))
    print("  off-column excess every 10 frames: %s counts" %
          " ".join("%.1f" % history[n] for n in range(0, frames, 10)))
    print("FIGURE learning_settle_mean %.2f (mean of the off columns over the last %d frames)" %
          (settled, frames - frames // 2))
    print("FIGURE learning_settle_column_rms %.2f (one column, same frames; e_min %.2f counts)" % (rms, e_min))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    weights = [make_parameters(seed) for seed in (101, 202)]
    workload(weights)
    paced(weights)
    blank_packet(weights)
    backpressure(weights)
    reset_clk(weights)
    reset_tap(weights)
    reset_both(weights)
    bist(weights, last=1)
    bist_frames(weights)
    bist_rows(weights)
    overflow(weights)
    config(weights)
    tap()
    late_lines(weights)
    late_blanking(weights)
    learning_settle()


if __name__ == "__main__":
    main()
