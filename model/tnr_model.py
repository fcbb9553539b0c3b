#!/usr/bin/env python3
"""Bit-exact reference model of Huai-TNR at the level of input and output words.

We feed it the input stream word by word, and it keeps the offsets, weight
sets, registers and block state as the block does and collects every output
word with its frame and row. Cycle timing is not modelled, so the testbench
reports overflow and queue overflow through abandon_frame() and
mark_frame_bad(), and a frame that starts before the last learning update is
written through late_update().
"""

import random
import sys
import time

WIDTH = 320
STRIPES = 4
STRIPE_COLUMNS = 80
LANES = 8
TAPS = 9
SET_WORDS = 128
PARAMETER_WORDS = 90
BLEND_WORD = 82
HEADER_TAG = 0b1011
PACKET_WEIGHTS = 0
PACKET_REGISTERS = 1
REGISTER_COUNT = 1
PIXEL_MAX = 16383

RESET_REGISTERS = {"black": 0, "shift": 6, "rate": 8, "learn": 1, "height": 240}


# arithmetic

def sat(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def word_bytes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(8)]


# per-pixel formulas

def corrected_pixel(pixel, offset):
    return sat(pixel - (offset >> 4), 0, PIXEL_MAX)


def int8_value(corrected, black, shift):
    return sat((corrected - black) >> shift, -128, 127)


def int8_pixel(pixel, offset, black, shift):
    return int8_value(corrected_pixel(pixel, offset), black, shift)


def gate_value(h, parameters, state_valid):
    if not state_valid:
        return 0
    ag = parameters["gbias"] + sum(w * v for w, v in zip(parameters["wg"], h))
    return sat((ag >> parameters["gshift"]) + 64, 0, 128)


def blend_values(h, g, state, state_valid):
    if not state_valid:
        return list(h)
    return [h[n] + ((g * (state[n] - h[n])) >> 7) for n in range(4)] + list(h[4:])


def output_sum(b, parameters):
    return parameters["obias"] + sum(w * v for w, v in zip(parameters["wo"], b))


def output_value(y, x, corrected, shift):
    return sat(corrected + (y - x) * (1 << shift), 0, PIXEL_MAX)


def residual_value(ao, x, corrected, black, shift, oshift):
    if x in (-128, 127):
        return 0
    estimate = ((ao << (shift + 1)) + (1 << (shift + oshift))) >> (oshift + 1)
    return sat(corrected - black - estimate, -32768, 32767)


def mean_column_sum(sums):
    return (sum(sums) * 205) >> 16


def learned_offset(offset, total, mean, rate):
    rounding = (1 << rate) >> 1
    return sat(offset + ((total - mean + rounding) >> rate), -32768, 32767)


# network parameters

def unpack_weights(words):
    """Network parameters of one set from its first 90 words."""
    parameters = {
        "w1": [[signed(words[t] >> (8 * k), 8) for t in range(TAPS)] for k in range(LANES)],
        "w2": [[[signed(words[9 + 8 * t + channel] >> (8 * k), 8) for t in range(TAPS)]
                for channel in range(LANES)] for k in range(LANES)],
        "wg": [signed(words[81] >> (8 * k), 8) for k in range(LANES)],
        "wo": [signed(words[83] >> (8 * k), 8) for k in range(LANES)],
        "bias1": [signed(words[84 + n // 4] >> (16 * (n % 4)), 16) for n in range(LANES)],
        "bias2": [signed(words[86 + n // 4] >> (16 * (n % 4)), 16) for n in range(LANES)],
        "shift1": [(words[88] >> (4 * k)) & 0xF for k in range(LANES)],
        "shift2": [(words[88] >> (32 + 4 * k)) & 0xF for k in range(LANES)],
        "gbias": signed(words[89], 16),
        "gshift": (words[89] >> 16) & 0xF,
        "obias": signed(words[89] >> 20, 16),
        "oshift": (words[89] >> 36) & 0xF,
    }
    return parameters


def pack_weights(parameters):
    """The 90 set words for a parameter dictionary as unpack_weights returns it."""
    words = [0] * PARAMETER_WORDS

    def lanes8(values):
        return sum((value & 0xFF) << (8 * k) for k, value in enumerate(values))

    def lanes16(values):
        return sum((value & 0xFFFF) << (16 * n) for n, value in enumerate(values))

    for t in range(TAPS):
        words[t] = lanes8([parameters["w1"][k][t] for k in range(LANES)])
        for channel in range(LANES):
            words[9 + 8 * t + channel] = lanes8([parameters["w2"][k][channel][t] for k in range(LANES)])
    words[81] = lanes8(parameters["wg"])
    words[83] = lanes8(parameters["wo"])
    words[84] = lanes16(parameters["bias1"][0:4])
    words[85] = lanes16(parameters["bias1"][4:8])
    words[86] = lanes16(parameters["bias2"][0:4])
    words[87] = lanes16(parameters["bias2"][4:8])
    words[88] = (sum((parameters["shift1"][k] & 0xF) << (4 * k) for k in range(LANES))
                 | sum((parameters["shift2"][k] & 0xF) << (32 + 4 * k) for k in range(LANES)))
    words[89] = ((parameters["gbias"] & 0xFFFF) | ((parameters["gshift"] & 0xF) << 16)
                 | ((parameters["obias"] & 0xFFFF) << 20) | ((parameters["oshift"] & 0xF) << 36))
    return words


def random_parameters(generator):
    """Random network parameters, scaled so that most lanes stay out of saturation."""
    return {
        "w1": [[generator.randint(-128, 127) for t in range(TAPS)] for k in range(LANES)],
        "w2": [[[generator.randint(-128, 127) for t in range(TAPS)] for channel in range(LANES)]
               for k in range(LANES)],
        "wg": [generator.randint(-128, 127) for k in range(LANES)],
        "wo": [generator.randint(-128, 127) for k in range(LANES)],
        "bias1": [generator.randint(-2000, 8000) for k in range(LANES)],
        "bias2": [generator.randint(-4000, 12000) for k in range(LANES)],
        "shift1": [generator.randint(7, 8) for k in range(LANES)],
        "shift2": [generator.randint(8, 9) for k in range(LANES)],
        "gbias": generator.randint(-1000, 1000),
        "gshift": generator.randint(7, 8),
        "obias": generator.randint(4000, 12000),
        "oshift": generator.randint(4, 5),
    }


# configuration packets

def make_packet(packet_type, address, words64):
    count = len(words64)
    if not 1 <= count <= 255:
        raise ValueError("a packet carries 1 to 255 words")
    data = [byte for word in words64 for byte in word_bytes(word)]
    checksum = (-(address + sum(data))) & 0xFF
    header = (HEADER_TAG << 10) | (packet_type << 8) | count
    return [header, address & 0xFF] + data + [checksum]


def make_weight_packet(address, words64):
    return make_packet(PACKET_WEIGHTS, address, words64)


def register_word(black, shift, rate, learn, height):
    return ((black & 0x3FFF) | ((shift & 0x7) << 16) | ((rate & 0xF) << 20)
            | ((learn & 1) << 24) | ((height & 0x1FF) << 32))


def make_register_packet(black, shift, rate, learn, height):
    return make_packet(PACKET_REGISTERS, 0, [register_word(black, shift, rate, learn, height)])


def make_frame_words(rows):
    """Input words of one frame, rows of 320 pixels each."""
    words = []
    for number, row in enumerate(rows):
        words.append((0x8000 if number == 0 else 0x4000) | (row[0] & 0x3FFF))
        words.extend(pixel & 0x3FFF for pixel in row[1:])
    return words


# memory BIST backgrounds

def background(width, index, invert=False):
    """March background `index` for a memory `width` bits wide (16 or 64)."""
    steps = width.bit_length() - 2
    if width != 1 << (steps + 1) or not 0 <= index < width:
        raise ValueError("no background %d at %d bits" % (index, width))
    value = 0
    for j in range(width):
        bit = (j & 1) | (~index & 1)
        for level in range(1, steps + 1):
            bit ^= (index >> level) & (j >> level) & 1
        bit &= 1
        if invert:
            bit ^= 1
        value |= bit << (width - 1 - j)
    return value


def scaled_backgrounds(steps):
    """Backgrounds built by scaling the template {11, 01}, as bit strings."""
    test = ["11", "01"]
    for _ in range(steps):
        inverse = ["".join("1" if bit == "0" else "0" for bit in word) for word in test]
        test = [word + word for word in test] + [word + other for word, other in zip(test, inverse)]
    return test


# frames

class Frame:
    """One frame as the input sees it, with the rows and sums it builds up."""

    def __init__(self, index, registers, parameters, weights_defined, state, state_valid, prev_bad, offsets):
        self.index = index
        self.registers = dict(registers)
        self.height = registers["height"]
        self.parameters = parameters
        self.weights_defined = weights_defined
        self.state = state
        self.state_valid = state_valid
        self.prev_bad = prev_bad
        self.offsets = offsets
        self.late = False
        self.raw_rows = []
        self.rows = []
        self.line = []
        self.full_rows = []
        self.full_line = []
        self.features = {}
        self.next_row = 0
        self.residual_sums = [0] * WIDTH
        self.block_sums = [[0] * 4 for _ in range(WIDTH // 4)]
        self.new_state = [[[0] * 4 for _ in range(WIDTH // 4)] for _ in range(self.height // 4)]
        self.complete = False
        self.abandoned = False
        self.bad = False
        self.closed = False

    def outcome(self):
        if self.abandoned:
            return "abandoned"
        if self.bad:
            return "bad"
        if self.complete:
            return "good"
        return "open"


class TnrModel:
    """Reference model of tnr_top, driven one input word at a time."""

    def __init__(self):
        self.trace_points = set()
        self.reset()

    # resets

    def reset(self):
        self.cfg_error = False
        self.format_error = False
        self.registers = dict(RESET_REGISTERS)
        self.pending_registers = None
        self.weight_memory = [None] * (2 * SET_WORDS)
        self.active_set = 0
        self.weights_valid = False
        self.inactive_pending = False
        self.frame_count = 0
        self.frames = []
        self.output_words = []
        self.traces = []
        self._clear_pass()

    def bist_run(self):
        """Run the memory BIST on fault-free memories and return the fail map (0)."""
        if self.frame is not None and not self.frame.closed:
            if not self.frame.complete:
                self.frame.abandoned = True
            self.frame.closed = True
        self._clear_pass()
        self.weight_memory = [None] * (2 * SET_WORDS)
        self.weights_valid = False
        self.inactive_pending = False
        return 0

    def _clear_pass(self):
        self.offsets = [0] * WIDTH
        self.offsets_before_update = None
        self.state = None
        self.state_valid_next = False
        self.state_height = None
        self.frame = None
        self.skip_words = 0
        self.packet = None

    # input stream

    def input_word(self, data):
        data &= 0xFFFF
        flags = data >> 14
        pixel = data & 0x3FFF
        if flags & 2:
            self._frame_start(pixel)
        elif flags == 1:
            self._line_start(pixel)
        else:
            self._plain_word(pixel)

    def input_words(self, words):
        for data in words:
            self.input_word(data)

    def _frame_start(self, pixel):
        self.skip_words = 0
        if self.packet is not None:
            self._drop_packet()

        previous = self.frame
        if previous is not None and not previous.complete and not previous.abandoned:
            if len(previous.line) > 0:
                self.format_error = True
            previous.abandoned = True
        if previous is not None:
            self._close(previous)
        # only a frame that was computed can be reported as bad
        prev_bad = (previous is not None and previous.parameters is not None
                    and (previous.abandoned or previous.bad))

        if self.pending_registers is not None:
            self.registers = self.pending_registers
            self.pending_registers = None
        if self.inactive_pending:
            self.active_set ^= 1
            self.weights_valid = True
            self.inactive_pending = False

        parameters = None
        weights_defined = False
        if self.weights_valid:
            base = self.active_set * SET_WORDS
            words = self.weight_memory[base:base + PARAMETER_WORDS]
            weights_defined = all(word is not None for number, word in enumerate(words)
                                  if number != BLEND_WORD)
            parameters = unpack_weights([word or 0 for word in words])

        height = self.registers["height"]
        state_valid = self.state_valid_next and self.state_height == height
        self.frame = Frame(self.frame_count, self.registers, parameters, weights_defined,
                           self.state, state_valid, prev_bad, self.offsets)
        self.frames.append(self.frame)
        self.frame_count += 1
        self._pixel(pixel)

    def _line_start(self, pixel):
        frame = self.frame
        if frame is None:
            return
        if frame.complete:
            self.format_error = True
            self.skip_words = WIDTH - 1
            return
        if len(frame.line) > 0:
            # a cut line abandons the frame, and this word starts the next line
            self.format_error = True
            frame.abandoned = True
            frame.rows.append(frame.line)
            frame.full_rows.append(frame.full_line)
            frame.line = []
            frame.full_line = []
        self._pixel(pixel)

    def _plain_word(self, pixel):
        frame = self.frame
        if frame is None:
            return
        if self.skip_words:
            self.skip_words -= 1
            return
        if frame.complete:
            self._configuration_word(pixel)
        elif len(frame.line) > 0:
            self._pixel(pixel)
        else:
            self.format_error = True

    def _pixel(self, pixel):
        frame = self.frame
        registers = frame.registers
        column = len(frame.line)
        if column == 0:
            frame.raw_rows.append([])
        frame.raw_rows[-1].append(pixel)
        corrected = corrected_pixel(pixel, frame.offsets[column])
        frame.line.append(int8_value(corrected, registers["black"], registers["shift"]))
        frame.full_line.append(corrected)
        if len(frame.line) < WIDTH:
            return

        frame.rows.append(frame.line)
        frame.full_rows.append(frame.full_line)
        frame.line = []
        frame.full_line = []
        last = frame.height - 1
        line = len(frame.rows) - 1
        # an abandoned frame is only counted, so that its blanking is found
        if frame.parameters is not None and not frame.abandoned:
            while frame.next_row < frame.height and min(frame.next_row + 2, last) <= line:
                self._output_row(frame, frame.next_row)
                frame.next_row += 1
        if line == last:
            frame.complete = True

    # configuration packets

    def _configuration_word(self, word):
        packet = self.packet
        if packet is None:
            packet_type = (word >> 8) & 3
            count = word & 0xFF
            if (word >> 10) != HEADER_TAG or packet_type > PACKET_REGISTERS or count == 0:
                self.cfg_error = True
                return
            self.packet = {"type": packet_type, "count": count, "address": None, "bytes": [], "sum": 0,
                           "failed": False}
            if packet_type == PACKET_WEIGHTS:
                self.inactive_pending = False
            return

        # an error after the header is counted, and the packet is dropped at its checksum
        if word >> 8:
            packet["failed"] = True
        value = word & 0xFF

        if packet["address"] is None:
            limit = SET_WORDS if packet["type"] == PACKET_WEIGHTS else REGISTER_COUNT
            if value + packet["count"] > limit:
                packet["failed"] = True
            packet["address"] = value
            packet["sum"] = value
            return

        if len(packet["bytes"]) < 8 * packet["count"]:
            packet["bytes"].append(value)
            packet["sum"] += value
            complete_word = len(packet["bytes"]) % 8 == 0
            if packet["type"] == PACKET_WEIGHTS and complete_word and not packet["failed"]:
                number = len(packet["bytes"]) // 8 - 1
                address = (1 - self.active_set) * SET_WORDS + packet["address"] + number
                self.weight_memory[address] = self._packet_word(packet, number)
            return

        if packet["failed"] or (packet["sum"] + value) & 0xFF:
            self._drop_packet()
            return
        if packet["type"] == PACKET_WEIGHTS:
            self.inactive_pending = True
        else:
            word64 = self._packet_word(packet, 0)
            height = (word64 >> 32) & 0x1FF
            if height % 8 or not 8 <= height <= 240:
                self._drop_packet()
                return
            self.pending_registers = {
                "black": word64 & 0x3FFF,
                "shift": (word64 >> 16) & 0x7,
                "rate": (word64 >> 20) & 0xF,
                "learn": (word64 >> 24) & 1,
                "height": height,
            }
        self.packet = None

    @staticmethod
    def _packet_word(packet, number):
        data = packet["bytes"][8 * number:8 * number + 8]
        return sum(byte << (8 * k) for k, byte in enumerate(data))

    def _drop_packet(self):
        self.cfg_error = True
        if self.packet["type"] == PACKET_WEIGHTS:
            self.inactive_pending = False
        self.packet = None

    # frame end

    def _close(self, frame):
        if frame.closed:
            return
        frame.closed = True
        good = frame.complete and not frame.abandoned and not frame.bad
        if good and frame.parameters is not None:
            if frame.registers["learn"] and not frame.late:
                rate = frame.registers["rate"]
                mean = mean_column_sum(frame.residual_sums)
                self.offsets_before_update = self.offsets
                self.offsets = [learned_offset(offset, total, mean, rate)
                                for offset, total in zip(self.offsets, frame.residual_sums)]
            self.state = frame.new_state
            self.state_valid_next = True
            self.state_height = frame.height
        else:
            self.state_valid_next = False
        frame.rows = []
        frame.full_rows = []
        frame.raw_rows = []
        frame.features = {}

    def finish_frame(self):
        """Do the frame-end work of the current frame now rather than at the next frame start."""
        if self.frame is not None:
            self._close(self.frame)

    def abandon_frame(self):
        frame = self._open_frame()
        frame.abandoned = True

    def mark_frame_bad(self):
        frame = self._open_frame()
        frame.bad = True

    def late_update(self):
        """The open frame started while the last learning update was still owed.

        It keeps the offsets from before that update all through, and its own
        pass learns nothing. Call it before the frame's first output row.
        """
        frame = self._open_frame()
        if self.offsets_before_update is None:
            raise RuntimeError("no learning update since the last clear pass")
        if frame.next_row != 0:
            raise RuntimeError("frame %d has output rows already" % frame.index)
        frame.late = True
        frame.offsets = self.offsets_before_update
        if frame.abandoned:
            return
        # the pixels so far again, corrected with the frame's offsets
        raw = frame.raw_rows
        frame.raw_rows = []
        frame.rows = []
        frame.full_rows = []
        frame.line = []
        frame.full_line = []
        for line in raw:
            for pixel in line:
                self._pixel(pixel)

    def _open_frame(self):
        if self.frame is None or self.frame.closed:
            raise RuntimeError("no frame is open")
        return self.frame

    # network

    def _feature_row(self, frame, row):
        """Conv1 over one row, padded with a zero column on each side."""
        if row < 0 or row >= frame.height:
            return [[0] * (WIDTH + 2) for _ in range(LANES)]
        if row in frame.features:
            return frame.features[row]

        zero = [0] * (WIDTH + 2)
        padded = [[0] + frame.rows[i] + [0] if 0 <= i < frame.height else zero
                  for i in (row - 1, row, row + 1)]
        parameters = frame.parameters
        features = []
        for k in range(LANES):
            weights = parameters["w1"][k]
            accumulator = [parameters["bias1"][k]] * WIDTH
            for dy in range(3):
                left, middle, right = weights[3 * dy:3 * dy + 3]
                if left or middle or right:
                    line = padded[dy]
                    accumulator = [a + left * p0 + middle * p1 + right * p2
                                   for a, p0, p1, p2 in zip(accumulator, line, line[1:], line[2:])]
            shift = parameters["shift1"][k]
            features.append([0] + [sat(a >> shift, 0, 127) for a in accumulator] + [0])

        frame.features[row] = features
        frame.features.pop(row - 3, None)
        return features

    def _output_row(self, frame, row):
        parameters = frame.parameters
        registers = frame.registers
        black = registers["black"]
        shift = registers["shift"]

        # conv2
        above, centre, below = (self._feature_row(frame, i) for i in (row - 1, row, row + 1))
        window = (above, centre, below)
        hidden = []
        for k in range(LANES):
            accumulator = [parameters["bias2"][k]] * WIDTH
            for channel in range(LANES):
                weights = parameters["w2"][k][channel]
                for dy in range(3):
                    left, middle, right = weights[3 * dy:3 * dy + 3]
                    if left or middle or right:
                        line = window[dy][channel]
                        accumulator = [a + left * f0 + middle * f1 + right * f2
                                       for a, f0, f1, f2 in zip(accumulator, line, line[1:], line[2:])]
            shift2 = parameters["shift2"][k]
            hidden.append([sat(a >> shift2, 0, 127) for a in accumulator])

        # gate, blend, output and residual
        block_row = row >> 2
        state_row = frame.state[block_row] if frame.state_valid else None
        sums = frame.block_sums
        x_row = frame.rows[row]
        full_row = frame.full_rows[row]
        pixels = [0] * WIDTH
        for column in range(WIDTH):
            h = [hidden[k][column] for k in range(LANES)]
            block = state_row[column >> 2] if state_row is not None else None
            g = gate_value(h, parameters, frame.state_valid)
            b = blend_values(h, g, block, frame.state_valid)
            ao = output_sum(b, parameters)
            y = ao >> parameters["oshift"]
            out = output_value(y, x_row[column], full_row[column], shift)
            residual = residual_value(ao, x_row[column], full_row[column], black, shift, parameters["oshift"])
            pixels[column] = out
            frame.residual_sums[column] += residual
            block_sum = sums[column >> 2]
            if row & 3 == 0 and column & 3 == 0:
                block_sum[:] = b[0:4]
            else:
                for n in range(4):
                    block_sum[n] += b[n]
            if (row, column) in self.trace_points:
                self.traces.append({"frame": frame.index, "row": row, "column": column,
                                    "x": x_row[column], "corrected": full_row[column], "h": h, "g": g, "b": b,
                                    "state": block, "out": out, "residual": residual})

        # block state
        if row & 3 == 3:
            frame.new_state[block_row] = [[total >> 4 for total in block_sum] for block_sum in sums]

        # output words
        for word in range(STRIPE_COLUMNS):
            data = 0
            for stripe in range(STRIPES):
                data |= pixels[STRIPE_COLUMNS * stripe + word] << (16 * stripe)
            first = row == 0 and word == 0
            self.output_words.append({"frame": frame.index, "row": row, "word": word, "data": data,
                                      "sof": first, "prev_bad": first and frame.prev_bad})

    # results

    def outputs(self):
        return self.output_words

    def take_outputs(self):
        words = self.output_words
        self.output_words = []
        return words

    def status(self):
        return {
            "cfg_error": self.cfg_error,
            "format_error": self.format_error,
            "weights_valid": self.weights_valid,
            "state_valid": self.frame is not None and self.frame.state_valid,
        }

    def frame_info(self, index):
        frame = self.frames[index]
        return {"index": frame.index, "height": frame.height, "registers": dict(frame.registers),
                "weights_valid": frame.parameters is not None, "weights_defined": frame.weights_defined,
                "state_valid": frame.state_valid, "prev_bad": frame.prev_bad, "late": frame.late,
                "outcome": frame.outcome(), "closed": frame.closed}

    def block_state(self, block_row, block_column):
        """State of one block as the next frame will read it (after finish_frame)."""
        if self.state is None:
            return None
        return list(self.state[block_row][block_column])


# self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def equal(self, name, value, expected):
        self.count += 1
        if value == expected:
            print("pass  %s" % name)
        else:
            self.failures += 1
            print("FAIL  %s: got %r, expected %r" % (name, value, expected))


def uniform_frame(height, pixel):
    return [[pixel] * WIDTH for _ in range(height)]


def hand_parameters():
    zero9 = [0] * TAPS
    w1 = [list(zero9) for _ in range(LANES)]
    w1[0][4] = 3
    w1[1] = [2, -1, 1, 3, 4, 0, -2, 5, 1]
    w2 = [[list(zero9) for _ in range(LANES)] for _ in range(LANES)]
    w2[0][0] = [t - 4 for t in range(TAPS)]
    w2[1][1][4] = 2
    w2[1][2][4] = 1
    w2[2][2] = [1] * TAPS
    w2[3][0][4] = -1
    return {
        "w1": w1, "w2": w2,
        "wg": [1, -2, 0, 0, 1, 0, 0, 0],
        "wo": [1, 2, -1, 3, 0, 1, -1, 2],
        "bias1": [0, -20, 300, 0, 0, 0, 0, 0],
        "bias2": [400, -50, 0, 10, 1000, 5000, -7, 0],
        "shift1": [1, 2, 3, 0, 0, 0, 0, 0],
        "shift2": [1, 1, 2, 0, 3, 2, 1, 0],
        "gbias": 100, "gshift": 2, "obias": -50, "oshift": 1,
    }


def passthrough_parameters():
    """Weights with y = x for every INT8 x (Arithmetic, the pass-through table)."""
    zero9 = [0] * TAPS
    w1 = [list(zero9) for _ in range(LANES)]
    w2 = [[list(zero9) for _ in range(LANES)] for _ in range(LANES)]
    for k in range(3):
        w1[k][4] = 1
        w2[k][k][4] = 1
    return {
        "w1": w1, "w2": w2,
        "wg": [0] * LANES,
        "wo": [1, 1, 1, 0, 0, 0, 0, 0],
        "bias1": [128, 1, -126, 0, 0, 0, 0, 0],
        "bias2": [0] * LANES,
        "shift1": [0] * LANES,
        "shift2": [0] * LANES,
        "gbias": -64, "gshift": 0, "obias": -128, "oshift": 0,
    }


def configured_model(parameters, black, shift, rate, learn, height):
    """A model after reset, a sync frame and a configuration in its blanking."""
    model = TnrModel()
    model.input_words(make_frame_words(uniform_frame(240, 1000)))
    words = pack_weights(parameters)
    model.input_words(make_weight_packet(0, words[0:45]))
    model.input_words(make_weight_packet(45, words[45:90]))
    model.input_words(make_register_packet(black, shift, rate, learn, height))
    return model


def _raises(call):
    try:
        call()
    except RuntimeError:
        return True
    return False


def word_pixel(words, frame, row, column):
    for word in words:
        if word["frame"] == frame and word["row"] == row and word["word"] == column % 80:
            return (word["data"] >> (16 * (column // 80))) & 0xFFFF
    return None


def selftest():
    check = Checker()

    # formulas
    check.equal("int8 in range", int8_pixel(1013, 0, 1000, 2), 3)
    check.equal("int8 rounds down", int8_pixel(990, 0, 1000, 2), -3)
    check.equal("int8 high clamp", int8_pixel(1600, 0, 1000, 2), 127)
    check.equal("int8 low clamp", int8_pixel(0, 0, 1000, 2), -128)
    check.equal("offset correction", int8_pixel(1080, -20, 1000, 2), 20)
    check.equal("corrected clamp", int8_pixel(16383, -32768, 0, 7), 127)
    check.equal("offset learning", learned_offset(0, -4912, 0, 8), -19)
    check.equal("offset clamp", learned_offset(32000, 1 << 20, 0, 4), 32767)
    check.equal("mean column sum", mean_column_sum([640] * 320), 640)
    check.equal("mean column sum, negative", mean_column_sum([-640] * 320), -641)
    check.equal("offset against the mean", learned_offset(0, 900, 100, 2), 200)

    # packets
    check.equal("weight packet", make_weight_packet(5, [0x0102030405060708]),
                [0x2C01, 0x0005, 0x08, 0x07, 0x06, 0x05, 0x04, 0x03, 0x02, 0x01, 0xD7])
    check.equal("register packet", make_register_packet(1000, 2, 8, 1, 16),
                [0x2D01, 0x0000, 0xE8, 0x03, 0x82, 0x01, 0x10, 0x00, 0x00, 0x00, 0x82])
    parameters = hand_parameters()
    check.equal("weight packing", unpack_weights(pack_weights(parameters)), parameters)

    # backgrounds
    table = {0: (0xFFFF, 0xFFFFFFFFFFFFFFFF), 1: (0x5555, 0x5555555555555555),
             2: (0xCCCC, 0xCCCCCCCCCCCCCCCC), 3: (0x6666, 0x6666666666666666),
             4: (0xF0F0, 0xF0F0F0F0F0F0F0F0), 15: (0x6996, 0x6996699669966996),
             16: (None, 0xFFFF0000FFFF0000)}
    for index, (short, long) in table.items():
        if short is not None:
            check.equal("background %d at 16 bits" % index, background(16, index), short)
        check.equal("background %d at 64 bits" % index, background(64, index), long)
    check.equal("background inverse", background(16, 1, invert=True), 0xAAAA)
    check.equal("scaling matches formula at 16 bits",
                [int(word, 2) for word in scaled_backgrounds(3)], [background(16, w) for w in range(16)])
    check.equal("scaling matches formula at 64 bits",
                [int(word, 2) for word in scaled_backgrounds(5)], [background(64, w) for w in range(64)])
    halves = all(bin(background(64, a) ^ background(64, b)).count("1") == 32
                 for a in range(64) for b in range(a))
    check.equal("backgrounds differ in half their bits", halves, True)
    print("background 63 at 64 bits: %016X" % background(64, 63))

    # frame 1 holds a 3x3 neighbourhood centred on (3, 5)
    model = configured_model(parameters, black=1000, shift=2, rate=8, learn=1, height=16)
    check.equal("no output from the sync frame", len(model.outputs()), 0)
    check.equal("weights wait for a frame start", model.status()["weights_valid"], False)
    check.equal("no packet error", model.status()["cfg_error"], False)
    model.trace_points = {(3, 5), (5, 101)}
    rows = uniform_frame(16, 1000)
    rows[2][4:7] = [1013, 990, 1600]
    rows[3][4:7] = [1021, 1040, 0]
    rows[4][4:7] = [1007, 1002, 1009]
    model.input_words(make_frame_words(rows))
    words = model.outputs()
    check.equal("frame 1 weights valid", model.status()["weights_valid"], True)
    check.equal("frame 1 state invalid", model.status()["state_valid"], False)
    check.equal("frame 1 word count", len(words), 16 * 80)
    check.equal("frame 1 sof", [w["sof"] for w in words].count(True), 1)
    check.equal("frame 1 first word", (words[0]["frame"], words[0]["row"], words[0]["sof"],
                                       words[0]["prev_bad"]), (1, 0, True, False))
    centre = model.traces[0]
    check.equal("centre x", centre["x"], 10)
    check.equal("centre h", centre["h"], [68, 35, 83, 0, 125, 127, 0, 0])
    check.equal("centre g", centre["g"], 0)
    check.equal("centre b", centre["b"], [68, 35, 83, 0, 125, 127, 0, 0])
    check.equal("centre out", centre["out"], 1264)
    check.equal("centre residual", centre["residual"], -226)
    row3 = [w for w in words if w["row"] == 3 and w["word"] == 5][0]
    check.equal("centre word", row3["data"], 1264 | (1300 << 16) | (1300 << 32) | (1300 << 48))
    check.equal("top edge pixel", word_pixel(words, 1, 0, 100), 1356)
    check.equal("interior pixel", word_pixel(words, 1, 8, 100), 1300)
    check.equal("west edge pixel", word_pixel(words, 1, 8, 0), 1356)
    check.equal("north-west corner pixel", word_pixel(words, 1, 0, 0), 1392)
    check.equal("south-east corner pixel", word_pixel(words, 1, 15, 319), 1392)

    # frame 2 is uniform and blends with the state of frame 1
    model.input_words(make_frame_words(uniform_frame(16, 1080)))
    check.equal("flat scene learns no offset", model.offsets[100], 0)
    check.equal("frame 2 state valid", model.status()["state_valid"], True)
    blended = model.traces[-1]
    check.equal("blend x", blended["x"], 20)
    check.equal("blend state", blended["state"], [127, 0, 83, 10])
    check.equal("blend h", blended["h"], [127, 53, 83, 0, 125, 127, 0, 0])
    check.equal("blend g", blended["g"], 125)
    check.equal("blend b", blended["b"], [127, 1, 83, 9, 125, 127, 0, 0])
    check.equal("blend out", blended["out"], 1300)
    check.equal("blend residual", blended["residual"], -222)
    model.finish_frame()
    check.equal("new block state", model.block_state(1, 25), [127, 1, 83, 9])

    # pass-through weights give the corrected pixel at every shift, saturated x included
    exact = True
    for shift in range(8):
        through = configured_model(passthrough_parameters(), black=3000, shift=shift, rate=8, learn=0, height=8)
        rows = [[(row * 2111 + column * 53 + shift * 977) % 16384 for column in range(320)] for row in range(8)]
        rows[0][0:4] = [0, 16383, 2999, 3000]
        for _ in range(2):
            through.input_words(make_frame_words(rows))
        pixels = [word_pixel(through.outputs(), 2, row, column) for row in range(8) for column in range(320)]
        exact = exact and pixels == [value for row in rows for value in row]
    check.equal("pass-through equals the corrected pixel", exact, True)

    # bad and cut frames
    model.input_words(make_frame_words(uniform_frame(16, 1000)))
    model.mark_frame_bad()
    offsets = list(model.offsets)
    model.input_words(make_frame_words(uniform_frame(16, 1000)))
    check.equal("bad frame keeps offsets", model.offsets, offsets)
    check.equal("frame after bad frame", (model.status()["state_valid"], model.outputs()[-1280]["prev_bad"]),
                (False, True))
    model.input_words(make_frame_words(uniform_frame(3, 1000)))
    check.equal("cut frame has no format error", model.status()["format_error"], False)
    model.input_words(make_frame_words(uniform_frame(16, 1000)))
    check.equal("cut frame abandoned", model.frame_info(5)["outcome"], "abandoned")
    check.equal("frame after cut frame", model.outputs()[-1280]["prev_bad"], True)
    model.input_words(make_frame_words(uniform_frame(16, 1000))[:500] + [0x4000])
    check.equal("short line sets format error", model.status()["format_error"], True)
    check.equal("short line abandons", model.frame_info(7)["outcome"], "abandoned")

    # a frame that starts while the last learning update is owed
    generator = random.Random(11)
    first = [[generator.randint(900, 1400) for _ in range(WIDTH)] for _ in range(16)]
    second = [[generator.randint(900, 1400) for _ in range(WIDTH)] for _ in range(16)]
    late = configured_model(parameters, 1000, 2, 0, 1, 16)
    check.equal("no update to hold back", _raises(late.late_update), True)
    late.input_words(make_frame_words(first))
    late.input_words(make_frame_words(second)[:2 * WIDTH])
    late.late_update()
    late.input_words(make_frame_words(second)[2 * WIDTH:])
    learned = list(late.offsets)
    check.equal("update of the frame before", learned != [0] * WIDTH, True)
    late.input_words(make_frame_words(first))
    check.equal("late frame learns nothing", late.offsets, learned)
    check.equal("late frame is good", (late.frame_info(2)["outcome"], late.frame_info(2)["late"]), ("good", True))
    check.equal("frame after late frame", (late.outputs()[-1280]["prev_bad"], late.status()["state_valid"]),
                (False, True))
    held = configured_model(parameters, 1000, 2, 0, 0, 16)
    held.input_words(make_frame_words(first))
    held.input_words(make_register_packet(1000, 2, 0, 1, 16))
    held.input_words(make_frame_words(second))
    check.equal("late frame keeps the old offsets", [w["data"] for w in late.outputs()[1280:2560]],
                [w["data"] for w in held.outputs()[1280:2560]])
    check.equal("next frame uses the update", late.frame_info(3)["late"], False)
    prompt = configured_model(parameters, 1000, 2, 0, 1, 16)
    prompt.input_words(make_frame_words(first) + make_frame_words(second))
    check.equal("the update changes that frame", [w["data"] for w in prompt.outputs()[1280:2560]]
                != [w["data"] for w in held.outputs()[1280:2560]], True)

    # abandon hook, extra line and BIST
    model = configured_model(parameters, 1000, 2, 8, 1, 16)
    frame_words = make_frame_words(uniform_frame(16, 1000))
    model.input_words(frame_words[:6 * WIDTH])
    model.abandon_frame()
    model.input_words(frame_words[6 * WIDTH:])
    check.equal("abandoned frame stops", len(model.outputs()), 4 * 80)
    model.input_words(frame_words)
    check.equal("after abandoned frame", (model.outputs()[320]["prev_bad"], model.status()["state_valid"]),
                (True, False))
    check.equal("abandoned frame keeps offsets", model.offsets, [0] * WIDTH)
    model.input_words([0x4000] + [1000] * (WIDTH - 1))
    check.equal("extra line sets format error", model.status()["format_error"], True)
    model.input_words(make_register_packet(1000, 2, 8, 0, 8))
    check.equal("packet after extra line", model.status()["cfg_error"], False)
    model.input_words(frame_words[:WIDTH + 1])
    check.equal("word between lines", model.status()["format_error"], True)
    model.bist_run()
    check.equal("BIST clears", (model.weights_valid, model.offsets == [0] * WIDTH, model.frame), (False, True, None))
    frames = len(model.frames)
    model.input_words(frame_words[WIDTH:] + make_frame_words(uniform_frame(8, 1000)))
    check.equal("input waits for a frame start", len(model.frames), frames + 1)
    check.equal("staged registers kept through BIST", model.frame_info(-1)["height"], 8)
    check.equal("no output after BIST", len(model.outputs()), 4 * 80 + 16 * 80)

    # packet faults
    model = configured_model(parameters, 1000, 2, 8, 1, 12)
    check.equal("bad height refused", model.status()["cfg_error"], True)
    model = TnrModel()
    packet = make_weight_packet(0, pack_weights(parameters))
    model.input_words(make_frame_words(uniform_frame(240, 1000))[-640:] + packet)
    check.equal("packet before sync ignored", model.status()["cfg_error"], False)
    model.input_words(make_frame_words(uniform_frame(240, 1000)))
    check.equal("no weights from it", model.status()["weights_valid"], False)
    packet[-1] ^= 1
    model.input_words(packet)
    model.input_words(make_frame_words(uniform_frame(240, 1000)))
    check.equal("checksum fault", (model.status()["cfg_error"], model.status()["weights_valid"]),
                (True, False))

    # random weights over 8 lines
    generator = random.Random(7)
    model = configured_model(random_parameters(generator), black=2000, shift=5, rate=6, learn=1, height=8)
    start = time.time()
    for frame in range(2):
        rows = [[generator.randint(0, 6000) for _ in range(WIDTH)] for _ in range(8)]
        model.input_words(make_frame_words(rows))
    model.finish_frame()
    words = model.outputs()
    elapsed = time.time() - start
    check.equal("random frames word count", len(words), 2 * 8 * 80)
    pixels = [(word["data"] >> (16 * stripe)) & 0xFFFF for word in words for stripe in range(STRIPES)]
    check.equal("random outputs within 14 bits", max(pixels) <= PIXEL_MAX, True)
    check.equal("random outputs spread", len(set(pixels)) > 100, True)
    check.equal("random offsets within 16 bits", all(-32768 <= v <= 32767 for v in model.offsets), True)
    print("two random frames of 8 lines took %.2f s" % elapsed)

    print("%d checks, %d failed" % (check.count, check.failures))
    return check.failures == 0


def print_backgrounds():
    for index in range(64):
        short = "%04X" % background(16, index) if index < 16 else "(idle)"
        print("%2d  %-6s  %016X" % (index, short, background(64, index)))


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    if sys.argv[1:] == ["--backgrounds"]:
        print_backgrounds()
        sys.exit(0)
    print("usage: tnr_model.py --selftest | --backgrounds", file=sys.stderr)
    sys.exit(2)
