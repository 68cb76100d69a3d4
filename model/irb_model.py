#!/usr/bin/env python3
# Bonette-IRB reference model

import argparse
import os
import sys
from operator import mul

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

KIND_EXPAND = 1
KIND_PROJECT = 2
KIND_PARAM = 3
KIND_ROW = 4

PRM_EXPAND_BASE = 96
PRM_DEPTH_BASE = 160
PRM_PROJECT_BASE = 224

STAGES = ("expand", "depth", "project")
PARAM_BASE = {"expand": PRM_EXPAND_BASE, "depth": PRM_DEPTH_BASE, "project": PRM_PROJECT_BASE}

# header fields that the load unit parses, the rest is ignored
HEADER_USED = 0xF | (0xFF << 8) | (0x1FF << 16)
ROW_HEADER_USED = 0xF | (0x1FF << 16)


def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def requant(acc, scale, shift, lo, hi):
    product = acc * scale
    if shift > 0:
        product += 1 << (shift - 1)
    value = product >> shift
    if value < lo:
        value = lo
    if value > hi:
        value = hi
    return value


def stage_requant(stage, acc, scale, shift, lo, hi):
    # expand and depthwise floor a negative lower bound at zero, hi still wins
    if stage != "project" and lo < 0:
        lo = 0
    return requant(acc, scale, shift, lo, hi)


def residual_term(value, shift):
    return wrap32(value << shift)


class StageParams:
    def __init__(self, count):
        self.bias = [0] * count
        self.scale = [1] * count
        self.lo = [-128] * count
        self.hi = [127] * count


class Block:
    def __init__(self, cin, cexp, cout, in_cols, in_rows, stride=1, pad_left=0, pad_right=0,
                 pad_top=0, pad_bottom=0, residual=0, shift_expand=0, shift_depth=0,
                 shift_project=0, shift_residual=0):
        self.cin = cin
        self.cexp = cexp
        self.cout = cout
        self.in_cols = in_cols
        self.in_rows = in_rows
        self.stride = stride
        self.pad_left = pad_left
        self.pad_right = pad_right
        self.pad_top = pad_top
        self.pad_bottom = pad_bottom
        self.residual = residual
        self.shift = {"expand": shift_expand, "depth": shift_depth, "project": shift_project}
        self.shift_residual = shift_residual
        self.wexp = [[0] * cin for _ in range(cexp)]
        self.wprj = [[0] * cexp for _ in range(cout)]
        self.taps = [[[0] * 3 for _ in range(3)] for _ in range(cexp)]
        self.params = {"expand": StageParams(cexp), "depth": StageParams(cexp),
                       "project": StageParams(cout)}
        self.rows = [[[0] * cin for _ in range(in_cols)] for _ in range(in_rows)]

    # geometry
    @property
    def padded_cols(self):
        return self.in_cols + self.pad_left + self.pad_right

    @property
    def padded_rows(self):
        return self.in_rows + self.pad_top + self.pad_bottom

    @property
    def out_cols(self):
        return (self.padded_cols - 3) // self.stride + 1

    @property
    def out_rows(self):
        return (self.padded_rows - 3) // self.stride + 1

    @property
    def beats_per_pixel(self):
        return 1 if self.cin <= 16 else 2

    @property
    def row_length(self):
        return self.in_cols * self.beats_per_pixel

    @property
    def cout_beats(self):
        return self.cout // 8

    @property
    def result_beats(self):
        return self.out_rows * self.out_cols * self.cout_beats

    # registers
    def channels_word(self):
        return (self.cin // 4) | (self.cexp // 16) << 8 | (self.cout // 8) << 16

    def geometry_word(self):
        return (self.in_cols | self.in_rows << 8 | (self.stride == 2) << 24 | self.pad_left << 25
                | self.pad_right << 26 | self.pad_top << 27 | self.pad_bottom << 28
                | self.residual << 29)

    def shifts_word(self):
        return (self.shift["expand"] | self.shift["depth"] << 8 | self.shift["project"] << 16
                | self.shift_residual << 24)

    @classmethod
    def from_registers(cls, channels, geometry, shifts):
        return cls(cin=4 * (channels & 0xF), cexp=16 * (channels >> 8 & 0xF),
                   cout=8 * (channels >> 16 & 0x7), in_cols=geometry & 0x1F,
                   in_rows=geometry >> 8 & 0x3FF, stride=2 if geometry >> 24 & 1 else 1,
                   pad_left=geometry >> 25 & 1, pad_right=geometry >> 26 & 1,
                   pad_top=geometry >> 27 & 1, pad_bottom=geometry >> 28 & 1,
                   residual=geometry >> 29 & 1, shift_expand=shifts & 0x1F,
                   shift_depth=shifts >> 8 & 0x1F, shift_project=shifts >> 16 & 0x1F,
                   shift_residual=shifts >> 24 & 0x1F)

    def legality_errors(self):
        errors = []
        if not (1 <= self.cin // 4 <= 8 and self.cin % 4 == 0):
            errors.append("Cin out of range")
        if not (1 <= self.cexp // 16 <= 8 and self.cexp % 16 == 0):
            errors.append("Cexp out of range")
        if not (1 <= self.cout // 8 <= 4 and self.cout % 8 == 0):
            errors.append("Cout out of range")
        if not 1 <= self.in_cols <= 18:
            errors.append("in_cols out of range")
        if not 1 <= self.in_rows <= 1023:
            errors.append("in_rows out of range")
        if self.padded_cols < 3 or self.padded_rows < 3:
            errors.append("V or R below 3")
        elif self.out_cols > 16:
            errors.append("out_cols above 16")
        if self.residual and (self.stride != 1 or self.cin != self.cout):
            errors.append("residual needs stride 1 and Cin equal to Cout")
        return errors


# expand stage
def expand_accs(block, pixel):
    bias = block.params["expand"].bias
    return [wrap32(bias[e] + sum(map(mul, pixel, block.wexp[e]))) for e in range(block.cexp)]


def expand_rows(block):
    prm = block.params["expand"]
    shift = block.shift["expand"]
    result = []
    for row in block.rows:
        out_row = []
        for pixel in row:
            accs = expand_accs(block, pixel)
            out_row.append([stage_requant("expand", accs[e], prm.scale[e], shift, prm.lo[e],
                                          prm.hi[e]) for e in range(block.cexp)])
        result.append(out_row)
    return result


# depthwise stage
def padded_value(block, expanded, padded_row, padded_col):
    row = padded_row - block.pad_top
    col = padded_col - block.pad_left
    if 0 <= row < block.in_rows and 0 <= col < block.in_cols:
        return expanded[row][col]
    return None


def depth_accs(block, expanded, p, q):
    bias = block.params["depth"].bias
    s = block.stride
    window = [[padded_value(block, expanded, s * p + ky, s * q + kx) for kx in range(3)]
              for ky in range(3)]
    accs = []
    for e in range(block.cexp):
        tap = block.taps[e]
        acc = bias[e]
        for ky in range(3):
            for kx in range(3):
                pixel = window[ky][kx]
                if pixel is not None:
                    acc += pixel[e] * tap[ky][kx]
        accs.append(wrap32(acc))
    return accs


def depth_rows(block, expanded):
    prm = block.params["depth"]
    shift = block.shift["depth"]
    result = []
    for p in range(block.out_rows):
        out_row = []
        for q in range(block.out_cols):
            accs = depth_accs(block, expanded, p, q)
            out_row.append([stage_requant("depth", accs[e], prm.scale[e], shift, prm.lo[e],
                                          prm.hi[e]) for e in range(block.cexp)])
        result.append(out_row)
    return result


# project stage
def project_accs(block, depth, p, q):
    bias = block.params["project"].bias
    pixel = depth[p][q]
    if block.residual:
        source = block.rows[p + 1 - block.pad_top][q + 1 - block.pad_left]
    accs = []
    for o in range(block.cout):
        acc = bias[o] + sum(map(mul, pixel, block.wprj[o]))
        if block.residual:
            acc += residual_term(source[o], block.shift_residual)
        accs.append(wrap32(acc))
    return accs


def project_rows(block, depth):
    prm = block.params["project"]
    shift = block.shift["project"]
    result = []
    for p in range(block.out_rows):
        out_row = []
        for q in range(block.out_cols):
            accs = project_accs(block, depth, p, q)
            out_row.append([stage_requant("project", accs[o], prm.scale[o], shift, prm.lo[o],
                                          prm.hi[o]) for o in range(block.cout)])
        result.append(out_row)
    return result


def run_block(block):
    expanded = expand_rows(block)
    depth = depth_rows(block, expanded)
    return project_rows(block, depth)


# memory words
def pack_bytes(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def pack_lanes(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & MASK32) << (32 * k)
    return word


def expand_word(block, word):
    eg, ig = divmod(word, 8)
    if eg >= block.cexp // 4 or ig >= block.cin // 4:
        return None
    return pack_bytes([block.wexp[4 * eg + e][4 * ig + i] for e in range(4) for i in range(4)])


def project_word(block, word):
    og, eg = divmod(word, 32)
    if og >= block.cout // 4 or eg >= block.cexp // 4:
        return None
    return pack_bytes([block.wprj[4 * og + o][4 * eg + e] for o in range(4) for e in range(4)])


def param_word(block, word):
    if word < 96:
        g, kx = divmod(word, 3)
        if g >= block.cexp // 4:
            return None
        taps = [block.taps[4 * g + k][ky][kx] for k in range(4) for ky in range(3)]
        return pack_bytes(taps)
    for stage in STAGES:
        base = PARAM_BASE[stage]
        groups = (block.cout if stage == "project" else block.cexp) // 4
        if base <= word < base + 2 * groups:
            g, kind = divmod(word - base, 2)
            prm = block.params[stage]
            channels = range(4 * g, 4 * g + 4)
            if kind == 0:
                return pack_lanes([prm.bias[c] for c in channels])
            return pack_lanes([(prm.scale[c] & 0xFFFF) | (prm.lo[c] & 0xFF) << 16
                               | (prm.hi[c] & 0xFF) << 24 for c in channels])
    return None


def burst_words(block):
    # contiguous burst ranges that cover every word the block reads
    return {KIND_EXPAND: block.cexp // 4 * 8,
            KIND_PROJECT: block.cout // 4 * 32,
            KIND_PARAM: PRM_PROJECT_BASE + 2 * (block.cout // 4)}


WORD_FUNCTION = {KIND_EXPAND: expand_word, KIND_PROJECT: project_word, KIND_PARAM: param_word}


# load stream
def header_beat(kind, start, count, junk=0):
    used = ROW_HEADER_USED if kind == KIND_ROW else HEADER_USED
    return (kind | (start & 0xFF) << 8 | (count & 0x1FF) << 16) | (junk & MASK128 & ~used)


def row_beats(block, row, junk=None):
    beats = []
    for pixel in block.rows[row]:
        for b in range(block.beats_per_pixel):
            values = []
            for k in range(16):
                channel = 16 * b + k
                if channel < block.cin:
                    values.append(pixel[channel])
                else:
                    values.append(junk() & 0xFF if junk else 0)
            beats.append(pack_bytes(values))
    return beats


def load_stream(block, junk=None, header_junk=None):
    """Return the load beats and the count of beats ahead of the first row header."""
    beats = []
    for kind in (KIND_EXPAND, KIND_PROJECT, KIND_PARAM):
        count = burst_words(block)[kind]
        beats.append(header_beat(kind, 0, count, header_junk() if header_junk else 0))
        for word in range(count):
            value = WORD_FUNCTION[kind](block, word)
            if value is None:
                value = junk() if junk else 0
            beats.append(value & MASK128)
    weight_beats = len(beats)
    for row in range(block.in_rows):
        beats.append(header_beat(KIND_ROW, 0, block.row_length,
                                 header_junk() if header_junk else 0))
        beats.extend(row_beats(block, row, junk))
    return beats, weight_beats


# result stream
def result_beats(block, outputs):
    beats = []
    for out_row in outputs:
        for pixel in out_row:
            for b in range(block.cout_beats):
                beats.append(pack_bytes(pixel[8 * b:8 * b + 8]))
    return beats


# block rebuilt from the load stream, reading memories as the engine does
class StreamError(Exception):
    pass


def parse_load_stream(channels, geometry, shifts, beats):
    block = Block.from_registers(channels, geometry, shifts)
    errors = block.legality_errors()
    if errors:
        raise StreamError("illegal configuration: " + ", ".join(errors))
    memories = {kind: [None] * 256 for kind in WORD_FUNCTION}
    rows = []
    block.first_row_header = None
    position = 0
    while position < len(beats):
        header = beats[position]
        kind = header & 0xF
        start = header >> 8 & 0xFF
        count = header >> 16 & 0x1FF
        position += 1
        if kind not in (1, 2, 3, 4) or count == 0:
            raise StreamError(f"beat {position - 1}: malformed header {header:032x}")
        if position + count > len(beats):
            raise StreamError(f"beat {position - 1}: burst runs past the end of the stream")
        payload = beats[position:position + count]
        position += count
        if kind == KIND_ROW:
            if len(rows) >= block.in_rows:
                raise StreamError(f"beat {position - count - 1}: row beyond in_rows")
            if block.first_row_header is None:
                block.first_row_header = position - count - 1
            if count != block.row_length:
                raise StreamError(f"beat {position - count - 1}: row count {count}, "
                                  f"row length {block.row_length}")
            rows.append(payload)
            continue
        if rows:
            raise StreamError(f"beat {position - count - 1}: weight burst after the first row")
        if start + count > 256:
            raise StreamError(f"beat {position - count - 1}: burst beyond the memory")
        for n, value in enumerate(payload):
            memories[kind][start + n] = value
    if len(rows) != block.in_rows:
        raise StreamError(f"stream holds {len(rows)} rows, block takes {block.in_rows}")

    def read(kind, word):
        value = memories[kind][word]
        if value is None:
            raise StreamError(f"memory {kind} word {word} read before it was loaded")
        return value

    def byte_of(word, k):
        return signed8(word >> (8 * k))

    def lane_of(word, k):
        return word >> (32 * k) & MASK32

    # expand and project weights
    for e in range(block.cexp):
        for i in range(block.cin):
            word = read(KIND_EXPAND, (e // 4) * 8 + i // 4)
            block.wexp[e][i] = byte_of(word, 4 * (e % 4) + i % 4)
    for o in range(block.cout):
        for e in range(block.cexp):
            word = read(KIND_PROJECT, (o // 4) * 32 + e // 4)
            block.wprj[o][e] = byte_of(word, 4 * (o % 4) + e % 4)

    # depthwise taps and per-channel parameters
    for e in range(block.cexp):
        for kx in range(3):
            word = read(KIND_PARAM, 3 * (e // 4) + kx)
            for ky in range(3):
                block.taps[e][ky][kx] = byte_of(word, 3 * (e % 4) + ky)
    for stage in STAGES:
        count = block.cout if stage == "project" else block.cexp
        prm = block.params[stage]
        for c in range(count):
            bias_word = read(KIND_PARAM, PARAM_BASE[stage] + 2 * (c // 4))
            scale_word = read(KIND_PARAM, PARAM_BASE[stage] + 2 * (c // 4) + 1)
            prm.bias[c] = wrap32(lane_of(bias_word, c % 4))
            lane = lane_of(scale_word, c % 4)
            prm.scale[c] = lane & 0xFFFF
            prm.lo[c] = signed8(lane >> 16)
            prm.hi[c] = signed8(lane >> 24)

    # input pixels
    for r, payload in enumerate(rows):
        for c in range(block.in_cols):
            pixel_beats = payload[c * block.beats_per_pixel:(c + 1) * block.beats_per_pixel]
            for i in range(block.cin):
                block.rows[r][c][i] = byte_of(pixel_beats[i // 16], i % 16)
    return block


# case files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def check_case(directory, name):
    cfg = read_hex(os.path.join(directory, name + ".cfg.hex"))
    load = read_hex(os.path.join(directory, name + ".load.hex"))
    expected = read_hex(os.path.join(directory, name + ".result.hex"))
    if len(cfg) != 6:
        return f"cfg holds {len(cfg)} words, 6 expected"
    channels, geometry, shifts, load_count, weight_count, result_count = cfg
    if len(load) != load_count:
        return f"load holds {len(load)} beats, cfg says {load_count}"
    if len(expected) != result_count:
        return f"result holds {len(expected)} beats, cfg says {result_count}"
    try:
        block = parse_load_stream(channels, geometry, shifts, load)
    except StreamError as error:
        return str(error)
    if block.first_row_header != weight_count:
        return f"first row header at beat {block.first_row_header}, cfg says {weight_count}"
    beats = result_beats(block, run_block(block))
    if len(beats) != block.result_beats or len(beats) != result_count:
        return f"model gives {len(beats)} result beats, cfg says {result_count}"
    for n, (got, want) in enumerate(zip(beats, expected)):
        if got != want:
            return f"result beat {n}: model {got:016x}, file {want:016x}"
    return None


# self test
def selftest():
    failures = 0
    checks = 0

    def expect(label, got, want):
        nonlocal failures, checks
        checks += 1
        if got != want:
            failures += 1
            print(f"FAIL {label}: got {got}, expected {want}")

    # round half toward positive infinity
    expect("-2.5 rounds to -2", requant(-5, 1, 1, -128, 127), -2)
    expect("-1.5 rounds to -1", requant(-3, 1, 1, -128, 127), -1)
    expect("-0.5 rounds to 0", requant(-1, 1, 1, -128, 127), 0)
    expect("2.5 rounds to 3", requant(5, 1, 1, -128, 127), 3)
    expect("-1.5 at shift 2", requant(-6, 1, 2, -128, 127), -1)
    expect("-1.25 at shift 2", requant(-5, 1, 2, -128, 127), -1)
    expect("-1.75 at shift 2", requant(-7, 1, 2, -128, 127), -2)
    expect("-20.5 via scale 41", requant(-1, 41, 1, -128, 127), -20)

    # shift 0 adds nothing
    expect("shift 0 exact", requant(-7, 3, 0, -128, 127), -21)
    expect("shift 0 clamps high", requant(100, 2, 0, -128, 127), 127)
    expect("shift 0 clamps low", requant(-100, 2, 0, -128, 127), -128)

    # large shifts
    expect("-0.5 at shift 31", requant(-(1 << 30), 1, 31, -128, 127), 0)
    expect("-1.5 at shift 31", requant(-(1 << 30), 3, 31, -128, 127), -1)
    expect("1.5 at shift 31", requant(1 << 30, 3, 31, -128, 127), 2)
    expect("max product", requant((1 << 31) - 1, 0xFFFF, 31, -128, 127), 127)
    expect("max product unclamped", ((((1 << 31) - 1) * 0xFFFF) + (1 << 30)) >> 31, 65535)
    expect("min product", requant(-(1 << 31), 0xFFFF, 31, -128, 127), -128)
    expect("-0.5 at shift 20", requant(-(1 << 13), 1 << 6, 20, -128, 127), 0)
    expect("-33.5 at shift 24", requant(-67 << 9, 1 << 14, 24, -128, 127), -33)

    # clamping order
    expect("lo above hi, below both", requant(0, 1, 0, 10, 5), 5)
    expect("lo above hi, above both", requant(100, 1, 0, 10, 5), 5)
    expect("lo above hi, between", requant(7, 1, 0, 10, 5), 5)
    expect("narrow bounds", requant(-30, 1, 0, -16, 16), -16)

    # ReLU floor at expand and depthwise only
    expect("expand floor", stage_requant("expand", -50, 1, 0, -128, 127), 0)
    expect("depth floor", stage_requant("depth", -50, 1, 0, -20, 127), 0)
    expect("project linear", stage_requant("project", -50, 1, 0, -128, 127), -50)
    expect("expand positive lo", stage_requant("expand", 3, 1, 0, 5, 127), 5)
    expect("expand hi below floor", stage_requant("expand", 50, 1, 0, -128, -5), -5)
    expect("project lo above hi", stage_requant("project", -50, 1, 0, 10, -10), -10)

    # 32-bit wraparound
    expect("wrap up", wrap32((1 << 31) - 1 + 1), -(1 << 31))
    expect("wrap down", wrap32(-(1 << 31) - 1), (1 << 31) - 1)
    expect("residual 127 << 24", residual_term(127, 24), 127 << 24)
    expect("residual 127 << 25", residual_term(127, 25), -33554432)
    expect("residual -128 << 24", residual_term(-128, 24), -(1 << 31))
    expect("residual -128 << 25", residual_term(-128, 25), 0)
    expect("residual 1 << 31", residual_term(1, 31), -(1 << 31))
    expect("residual 3 << 31", residual_term(3, 31), -(1 << 31))
    expect("residual -1 << 0", residual_term(-1, 0), -1)

    # expand accumulator wraps through the bias
    block = Block(4, 16, 8, 3, 3)
    block.params["expand"].bias[0] = (1 << 31) - 1
    block.wexp[0] = [1, 0, 0, 0]
    expect("expand acc wraps", expand_accs(block, [2, 5, 5, 5])[0], -(1 << 31) + 1)

    # single pixel with every side padded: padding is zero after expand, not expand of zero
    block = Block(8, 16, 8, 1, 1, pad_left=1, pad_right=1, pad_top=1, pad_bottom=1,
                  residual=1, shift_expand=0, shift_depth=1, shift_project=2, shift_residual=3)
    block.rows[0][0] = [1, 2, 3, 4, -1, -2, -3, -4]
    for e in range(16):
        block.wexp[e] = [1, 1, 1, 1, 0, 0, 0, 0]
        block.taps[e] = [[1, 1, 1], [1, 1, 1], [1, 1, 1]]
        block.params["expand"].bias[e] = 10
    block.params["depth"].bias[0] = -1
    for o in range(8):
        block.wprj[o] = [1] * 16
        block.params["project"].bias[o] = -200
    # h = 10 + 10 = 20, d = (20 + 1) >> 1 = 10 and 10 for channel 0 ((19 + 1) >> 1)
    # project acc = 16 * 10 - 200 + x[o] * 8, y = (acc + 2) >> 2
    outputs = run_block(block)
    want = [((160 - 200 + 8 * x) + 2) >> 2 for x in block.rows[0][0]]
    expect("padded pixel block", outputs[0][0], want)
    expect("padded pixel block by hand", want, [-8, -6, -4, -2, -12, -14, -16, -18])

    # stream encoding
    expect("header", header_beat(KIND_EXPAND, 0, 256), 0x01000001)
    expect("header junk kept out", header_beat(KIND_ROW, 0x55, 36, MASK128), MASK128 & ~ROW_HEADER_USED | 0x240004)
    block = Block(32, 16, 8, 1, 1)
    block.wexp[1][2] = -1
    expect("expand word byte", expand_word(block, 0), 0xFF << 48)
    block.rows[0][0][17] = 5
    expect("pixel second beat", row_beats(block, 0), [0, 5 << 8])
    block.taps[5][2][1] = 7
    expect("tap byte", param_word(block, 3 + 1), 7 << (8 * 5))
    block.params["depth"].lo[6] = -2
    block.params["depth"].scale[6] = 0x1234
    expect("scale word lane", param_word(block, 161 + 2) >> 64 & MASK32, 0x7FFE1234)

    # stream round trip
    block = Block(24, 32, 16, 4, 3, pad_left=1, shift_expand=5, shift_depth=4, shift_project=6)
    seed = 7
    for e in range(32):
        block.wexp[e] = [(seed * (e + 3) * (i + 5)) % 251 - 125 for i in range(24)]
        block.taps[e] = [[(e * 7 + ky * 3 + kx) % 17 - 8 for kx in range(3)] for ky in range(3)]
    for o in range(16):
        block.wprj[o] = [(o * 13 + e * 5) % 31 - 15 for e in range(32)]
    for stage in STAGES:
        prm = block.params[stage]
        for c in range(len(prm.scale)):
            prm.bias[c] = c * 37 - 300
            prm.scale[c] = 40 + c
    for r in range(3):
        for c in range(4):
            block.rows[r][c] = [(r * 31 + c * 17 + i * 7) % 255 - 127 for i in range(24)]
    beats, weight_beats = load_stream(block, junk=lambda: 0xA5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5)
    rebuilt = parse_load_stream(block.channels_word(), block.geometry_word(),
                                block.shifts_word(), beats)
    expect("round trip weights", rebuilt.wexp == block.wexp and rebuilt.wprj == block.wprj, True)
    expect("round trip taps", rebuilt.taps == block.taps, True)
    expect("round trip rows", rebuilt.rows == block.rows, True)
    expect("round trip results", result_beats(rebuilt, run_block(rebuilt)),
           result_beats(block, run_block(block)))
    expect("weight beats", weight_beats, 3 + 64 + 128 + 232)

    print(f"selftest: {checks - failures} of {checks} checks passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Bonette-IRB reference model")
    parser.add_argument("--selftest", action="store_true", help="check the arithmetic by hand values")
    parser.add_argument("--check", nargs="*", metavar="NAME",
                        help="recompute case files from their load stream (all cases if no name)")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    arguments = parser.parse_args()
    if not arguments.selftest and arguments.check is None:
        parser.error("give --selftest or --check")
    passed = True
    if arguments.selftest:
        passed = selftest() and passed
    if arguments.check is not None:
        names = arguments.check or sorted(
            entry[:-len(".cfg.hex")] for entry in os.listdir(arguments.cases)
            if entry.endswith(".cfg.hex"))
        if not names:
            print(f"check: no cases in {arguments.cases}")
            passed = False
        for name in names:
            try:
                problem = check_case(arguments.cases, name)
            except (OSError, ValueError) as error:
                problem = str(error)
            print(f"check {name}: {'PASS' if problem is None else 'FAIL ' + problem}")
            passed = passed and problem is None
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
