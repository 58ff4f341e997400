#!/usr/bin/env python3
# Mipgen reference model

import argparse
import bisect
import random
import sys
from fractions import Fraction
from functools import lru_cache

FORMAT_RGBA8 = 0
FORMAT_RGBA8_SRGB = 1
FORMAT_RGB10A2 = 2
FORMAT_R11G11B10F = 3
FORMAT_RGBA16F = 4

FORMAT_NAMES = {
    FORMAT_RGBA8: "RGBA8 UNORM",
    FORMAT_RGBA8_SRGB: "RGBA8 sRGB",
    FORMAT_RGB10A2: "RGB10A2 UNORM",
    FORMAT_R11G11B10F: "R11G11B10F",
    FORMAT_RGBA16F: "RGBA16F",
}

FORMAT_BYTES = {
    FORMAT_RGBA8: 4,
    FORMAT_RGBA8_SRGB: 4,
    FORMAT_RGB10A2: 4,
    FORMAT_R11G11B10F: 4,
    FORMAT_RGBA16F: 8,
}

ERROR_NONE = 0
ERROR_SIZE = 1
ERROR_ALIGN = 2
ERROR_FORMAT = 3

F = 14
G = 16
WEIGHT_ONE = 1 << F

MAX_SIZE = 16384
STRIP_TEXELS = 512
BEAT_BYTES = 32
BURST_BEATS = 16
PAGE_BYTES = 4096
TAIL_SIZE = 32

FP16_ZERO = 0x0000
FP16_ONE = 0x3C00
FP16_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_NAN = 0x7E00
FP16_MAX = 0x7BFF


# FP16 helpers

def fp16_is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x03FF) != 0


def fp16_is_inf(bits):
    return (bits & 0x7FFF) == 0x7C00


def fp16_is_finite(bits):
    return (bits & 0x7C00) != 0x7C00


def fp16_is_negative(bits):
    return (bits & 0x8000) != 0


@lru_cache(maxsize=None)
def fp16_units(bits):
    """Finite FP16 value as a signed integer count of 2^-24."""
    if not fp16_is_finite(bits):
        raise ValueError("FP16 0x%04x is not finite" % bits)
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0:
        units = mantissa
    else:
        units = (mantissa | 0x400) << (exponent - 1)
    return -units if bits & 0x8000 else units


def fp16_value(bits):
    return Fraction(fp16_units(bits), 1 << 24)


def fp16_to_float(bits):
    if fp16_is_nan(bits):
        return float("nan")
    if fp16_is_inf(bits):
        return float("-inf") if bits & 0x8000 else float("inf")
    return fp16_units(bits) / float(1 << 24)


def fp16_round(value):
    """Round a rational to FP16, nearest, ties to even; any zero is +0."""
    value = Fraction(value)
    if value == 0:
        return FP16_ZERO
    sign = 0x8000 if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # find floor(log2) of the magnitude
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    if below:
        exponent -= 1

    # scale to 11 significant bits, subnormals share the step of 2^-14
    step = max(exponent, -14) - 10
    if step >= 0:
        quotient, remainder = divmod(numerator, denominator << step)
        divisor = denominator << step
    else:
        quotient, remainder = divmod(numerator << -step, denominator)
        divisor = denominator
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1

    # pack, a mantissa carry moves into the exponent field
    if quotient == 0:
        return FP16_ZERO
    bits = ((max(exponent, -14) + 14) << 10) + quotient
    if bits >= FP16_INF:
        return sign | FP16_INF
    return sign | bits


def fp16_from_float(number):
    if number != number:
        return FP16_NAN
    if number in (float("inf"), float("-inf")):
        return FP16_INF if number > 0 else FP16_NEG_INF
    return fp16_round(Fraction(number))


def round_half_even(value):
    whole = value.numerator // value.denominator
    remainder = value - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    return whole


# UNORM

@lru_cache(maxsize=None)
def unorm_decode_table(width):
    top = (1 << width) - 1
    return tuple(fp16_round(Fraction(code, top)) for code in range(top + 1))


def unorm_decode(code, width):
    return unorm_decode_table(width)[code]


def unorm_encode(bits, width):
    top = (1 << width) - 1
    if fp16_is_nan(bits) or fp16_is_negative(bits) or bits == FP16_ZERO:
        return 0
    if fp16_is_inf(bits):
        return top
    value = fp16_value(bits)
    if value >= 1:
        return top
    return round_half_even(value * top)


# sRGB

def srgb_to_linear(code):
    x = code / 255
    if x <= 0.04045:
        return x / 12.92
    return ((x + 0.055) / 1.055) ** 2.4


def linear_to_srgb(x):
    if x <= 0.0031308:
        return 12.92 * x
    return 1.055 * x ** (1 / 2.4) - 0.055


@lru_cache(maxsize=None)
def _srgb_decode_tuple():
    return tuple(fp16_from_float(srgb_to_linear(code)) for code in range(256))


@lru_cache(maxsize=None)
def _srgb_threshold_tuple():
    targets = [(k - 0.5) / 255 for k in range(256)]
    thresholds = [0] * 256
    k = 1

    # scan every non-negative finite FP16 value upwards
    for bits in range(FP16_INF):
        encoded = linear_to_srgb(fp16_to_float(bits))
        while k < 256 and encoded >= targets[k]:
            thresholds[k] = bits
            k += 1
        if k == 256:
            break
    if k != 256:
        raise RuntimeError("sRGB threshold %d not reached" % k)
    return tuple(thresholds)


def srgb_decode_table():
    return list(_srgb_decode_tuple())


def srgb_thresholds():
    # entry 0 is unused and holds 0
    return list(_srgb_threshold_tuple())


def srgb_encode(bits):
    if fp16_is_nan(bits) or fp16_is_negative(bits) or bits == FP16_ZERO:
        return 0
    if fp16_is_inf(bits):
        return 255
    return bisect.bisect_right(_srgb_threshold_tuple(), bits, 1) - 1


# Small floats of R11G11B10F

def small_float_encode(bits, shift):
    if fp16_is_nan(bits):
        return FP16_NAN >> shift
    if fp16_is_negative(bits):
        return 0
    quotient = bits >> shift
    remainder = bits & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Texels

def unpack_texel(fmt, raw):
    if fmt in (FORMAT_RGBA8, FORMAT_RGBA8_SRGB):
        codes = [(raw >> (8 * channel)) & 0xFF for channel in range(4)]
        alpha = unorm_decode(codes[3], 8)
        if fmt == FORMAT_RGBA8:
            return tuple(unorm_decode(code, 8) for code in codes[:3]) + (alpha,)
        table = _srgb_decode_tuple()
        return tuple(table[code] for code in codes[:3]) + (alpha,)
    if fmt == FORMAT_RGB10A2:
        red = unorm_decode(raw & 0x3FF, 10)
        green = unorm_decode((raw >> 10) & 0x3FF, 10)
        blue = unorm_decode((raw >> 20) & 0x3FF, 10)
        alpha = unorm_decode((raw >> 30) & 0x3, 2)
        return (red, green, blue, alpha)
    if fmt == FORMAT_R11G11B10F:
        red = (raw & 0x7FF) << 4
        green = ((raw >> 11) & 0x7FF) << 4
        blue = ((raw >> 22) & 0x3FF) << 5
        return (red, green, blue, FP16_ONE)
    if fmt == FORMAT_RGBA16F:
        return tuple((raw >> (16 * channel)) & 0xFFFF for channel in range(4))
    raise ValueError("format %d has no texel layout" % fmt)


def encode_texel(fmt, channels):
    red, green, blue, alpha = channels
    if fmt == FORMAT_RGBA8:
        codes = [unorm_encode(value, 8) for value in channels]
        return codes[0] | codes[1] << 8 | codes[2] << 16 | codes[3] << 24
    if fmt == FORMAT_RGBA8_SRGB:
        codes = [srgb_encode(red), srgb_encode(green), srgb_encode(blue), unorm_encode(alpha, 8)]
        return codes[0] | codes[1] << 8 | codes[2] << 16 | codes[3] << 24
    if fmt == FORMAT_RGB10A2:
        return (unorm_encode(red, 10)
                | unorm_encode(green, 10) << 10
                | unorm_encode(blue, 10) << 20
                | unorm_encode(alpha, 2) << 30)
    if fmt == FORMAT_R11G11B10F:
        return (small_float_encode(red, 4)
                | small_float_encode(green, 4) << 11
                | small_float_encode(blue, 5) << 22)
    if fmt == FORMAT_RGBA16F:
        return red | green << 16 | blue << 32 | alpha << 48
    raise ValueError("format %d has no texel layout" % fmt)


# Filter

def axis_weights(size, i):
    outputs = max(1, size >> 1)
    if not 0 <= i < outputs:
        raise ValueError("output %d outside an axis of %d" % (i, size))
    if size == 1:
        return (WEIGHT_ONE, 0, 0)
    if size % 2 == 0:
        return (WEIGHT_ONE >> 1, WEIGHT_ONE >> 1, 0)
    n = size >> 1
    reciprocal = (1 << (F + G)) // (2 * n + 1)
    w0 = ((n - i) * reciprocal + (1 << (G - 1))) >> G
    w2 = ((i + 1) * reciprocal + (1 << (G - 1))) >> G
    return (w0, WEIGHT_ONE - w0 - w2, w2)


def filter3(taps, weights):
    active = [tap for tap, weight in zip(taps, weights) if weight != 0]

    # special operands
    if any(fp16_is_nan(tap) for tap in active):
        return FP16_NAN
    positive = FP16_INF in active
    negative = FP16_NEG_INF in active
    if positive and negative:
        return FP16_NAN
    if positive:
        return FP16_INF
    if negative:
        return FP16_NEG_INF

    # exact sum, one rounding
    total = sum(weight * fp16_units(tap) for tap, weight in zip(taps, weights) if weight != 0)
    return fp16_round(Fraction(total, 1 << (24 + F)))


def filter_line(line):
    """Filter one line of FP16 channel tuples 2:1."""
    size = len(line)
    output = []
    for i in range(max(1, size >> 1)):
        weights = axis_weights(size, i)
        taps = [line[index] if index < size else (FP16_ZERO,) * 4 for index in (2 * i, 2 * i + 1, 2 * i + 2)]
        output.append(tuple(filter3((taps[0][channel], taps[1][channel], taps[2][channel]), weights)
                            for channel in range(4)))
    return output


def filter_level(rows):
    """Horizontal then vertical pass over a level of FP16 channel tuples."""
    half_rows = [filter_line(row) for row in rows]
    columns = [filter_line([row[x] for row in half_rows]) for x in range(len(half_rows[0]))]
    return [[column[y] for column in columns] for y in range(len(columns[0]))]


# Chain layout

def level_sizes(width, height):
    sizes = [(width, height)]
    while sizes[-1] != (1, 1):
        level_width, level_height = sizes[-1]
        sizes.append((max(1, level_width >> 1), max(1, level_height >> 1)))
    return sizes


def round_up(value, multiple):
    return (value + multiple - 1) // multiple * multiple


def chain_layout(desc):
    """(base, pitch, width, height) of every level, level 0 first."""
    texel_bytes = FORMAT_BYTES[desc["fmt"]]
    sizes = level_sizes(desc["width"], desc["height"])
    layout = [(desc["src_base"], desc["src_pitch"], sizes[0][0], sizes[0][1])]
    base = desc["dst_base"]
    for width, height in sizes[1:]:
        pitch = round_up(width * texel_bytes, BEAT_BYTES)
        layout.append((base, pitch, width, height))
        base += pitch * height
    return layout


def chain_end(desc):
    layout = chain_layout(desc)
    if len(layout) == 1:
        return desc["dst_base"]
    base, pitch, _, height = layout[-1]
    return base + pitch * height


def descriptor_error(desc):
    """ERROR code of the descriptor checks, lowest code first."""
    width = desc["width"] & 0x7FFF
    height = desc["height"] & 0x7FFF
    fmt = desc["fmt"] & 0x7
    src_base = desc["src_base"] & 0xFF_FFFF_FFFF
    dst_base = desc["dst_base"] & 0xFF_FFFF_FFFF
    pitch = desc["src_pitch"] & 0xF_FFFF

    if not (1 <= width <= MAX_SIZE and 1 <= height <= MAX_SIZE):
        return ERROR_SIZE
    if src_base % BEAT_BYTES or dst_base % BEAT_BYTES or pitch % BEAT_BYTES:
        return ERROR_ALIGN

    # the row is only defined for a valid format
    if fmt in FORMAT_BYTES and pitch < width * FORMAT_BYTES[fmt]:
        return ERROR_ALIGN
    if fmt not in FORMAT_BYTES:
        return ERROR_FORMAT
    return ERROR_NONE


# Bursts

def split_bursts(address, beats):
    bursts = []
    while beats:
        to_page = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
        length = min(beats, BURST_BEATS, to_page)
        bursts.append((address, length))
        address += length * BEAT_BYTES
        beats -= length
    return bursts


def strip_count(width):
    # one strip for every 256 texels of the output row
    return -(-max(1, width >> 1) // (STRIP_TEXELS // 2))


def reads_from_tail(level, width, height):
    return level >= 1 and width <= TAIL_SIZE and height <= TAIL_SIZE


def read_bursts(desc):
    """AXI read bursts (address, beats) of the job in issue order."""
    if descriptor_error(desc):
        return []
    texel_bytes = FORMAT_BYTES[desc["fmt"]]
    bursts = []
    layout = chain_layout(desc)
    for level, (base, pitch, width, height) in enumerate(layout[:-1]):
        if reads_from_tail(level, width, height):
            continue
        for strip in range(strip_count(width)):
            first = STRIP_TEXELS * strip
            end = min(first + STRIP_TEXELS, width)
            if width % 2 and end < width:
                end += 1
            for row in range(height):
                start = base + row * pitch + first * texel_bytes
                beats = -(-((end - first) * texel_bytes) // BEAT_BYTES)
                bursts += split_bursts(start, beats)
    return bursts


def write_bursts(desc):
    """AXI write bursts (address, beats) of the job in issue order."""
    if descriptor_error(desc):
        return []
    texel_bytes = FORMAT_BYTES[desc["fmt"]]
    strip_width = STRIP_TEXELS // 2
    bursts = []
    for base, pitch, width, height in chain_layout(desc)[1:]:
        for strip in range(-(-width // strip_width)):
            texels = min(strip_width, width - strip * strip_width)
            for row in range(height):
                start = base + row * pitch + strip * strip_width * texel_bytes
                bursts += split_bursts(start, -(-(texels * texel_bytes) // BEAT_BYTES))
    return bursts


# Memory access

def read_memory(memory, address, count, offset=0):
    if isinstance(memory, dict):
        return bytes(memory[address + index] for index in range(count))
    if address < offset or address + count > offset + len(memory):
        raise IndexError("bytes 0x%x to 0x%x lie outside the memory" % (address, address + count - 1))
    return bytes(memory[address - offset:address - offset + count])


def write_memory(memory, address, data, offset=0):
    if isinstance(memory, dict):
        for index, byte in enumerate(data):
            memory[address + index] = byte
        return
    if address < offset or address + len(data) > offset + len(memory):
        raise IndexError("bytes 0x%x to 0x%x lie outside the memory" % (address, address + len(data) - 1))
    memory[address - offset:address - offset + len(data)] = data


def read_level(memory, fmt, base, pitch, width, height, offset=0):
    texel_bytes = FORMAT_BYTES[fmt]
    rows = []
    for y in range(height):
        data = read_memory(memory, base + y * pitch, width * texel_bytes, offset)
        rows.append([int.from_bytes(data[x * texel_bytes:(x + 1) * texel_bytes], "little") for x in range(width)])
    return rows


def write_level(memory, fmt, base, pitch, rows, offset=0):
    texel_bytes = FORMAT_BYTES[fmt]
    for y, row in enumerate(rows):
        data = b"".join(raw.to_bytes(texel_bytes, "little") for raw in row)
        write_memory(memory, base + y * pitch, data, offset)


# Whole chain

def next_level(fmt, texels):
    """Raw texel rows of level N+1 from those of level N."""
    unpacked = [[unpack_texel(fmt, raw) for raw in row] for row in texels]
    return [[encode_texel(fmt, channels) for channels in row] for row in filter_level(unpacked)]


def mip_chain(desc, memory, offset=0):
    """Write the chain of desc into memory and return the ERROR code.

    memory is a dict of byte address to byte, or a bytearray whose first
    byte lies at address offset. A rejected descriptor writes nothing.
    """
    code = descriptor_error(desc)
    if code:
        return code
    fmt = desc["fmt"]
    layout = chain_layout(desc)
    base, pitch, width, height = layout[0]
    texels = read_level(memory, fmt, base, pitch, width, height, offset)
    for base, pitch, width, height in layout[1:]:
        texels = next_level(fmt, texels)
        write_level(memory, fmt, base, pitch, texels, offset)
    return ERROR_NONE


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if not condition:
            self.failures += 1
            print("  FAIL %s" % message)

    def section(self, title):
        print("self-test: %s" % title)
        sys.stdout.flush()


def test_rounding(test):
    test.section("FP16 rounding")
    for bits in list(range(0, 0x7C00, 7)) + [0x0001, 0x03FF, 0x0400, FP16_MAX]:
        for sign in (0, 0x8000):
            if bits == 0:
                continue
            test.check(fp16_round(fp16_value(sign | bits)) == sign | bits, "0x%04x is not exact" % (sign | bits))
    cases = [
        (Fraction(1, 3), 0x3555),
        (Fraction(65519), FP16_MAX),
        (Fraction(65520), FP16_INF),
        (Fraction(-65520), FP16_NEG_INF),
        (Fraction(1, 1 << 25), FP16_ZERO),
        (Fraction(3, 1 << 25), 0x0002),
        (Fraction(-1, 1 << 25), FP16_ZERO),
        (Fraction(-3, 1 << 26), 0x8001),
        (Fraction(2047, 1 << 24) + Fraction(1, 1 << 25), 0x0800),
    ]
    for value, expected in cases:
        test.check(fp16_round(value) == expected, "round(%s) gives 0x%04x" % (value, fp16_round(value)))


def test_filter(test):
    test.section("filter3 on worked cases")
    half = (8192, 8192, 0)
    third = axis_weights(3, 0)
    test.check(third == (5461, 5462, 5461), "weights of size 3 are %s" % (third,))
    cases = [
        ((0x3C00, 0x4000, 0x0000), half, 0x3E00),
        ((0x3C00, 0x3C01, 0x0000), half, 0x3C00),
        ((0x3C01, 0x3C02, 0x0000), half, 0x3C02),
        ((0x3C00, 0x3C00, 0x3C00), third, 0x3C00),
        ((0x3C00, 0x0000, 0x0000), third, 0x3555),
        ((0x3C00, 0xBC00, 0x0000), half, FP16_ZERO),
        ((0x0001, 0x0000, 0x0000), half, FP16_ZERO),
        ((0x0003, 0x0000, 0x0000), half, 0x0002),
        ((0x8001, 0x0000, 0x0000), half, FP16_ZERO),
        ((0x03FF, 0x0401, 0x0000), half, 0x0400),
        ((FP16_MAX, FP16_MAX, 0x0000), half, FP16_MAX),
        ((0x8000, 0x7E00, 0x7C00), (16384, 0, 0), FP16_ZERO),
        ((0x7C01, 0x3C00, 0x0000), (16384, 0, 0), FP16_NAN),
        ((0x3C00, 0x3C00, 0x7C01), half, 0x3C00),
        ((0x3C00, 0xFE00, 0x3C00), third, FP16_NAN),
        ((FP16_INF, FP16_NEG_INF, 0x0000), half, FP16_NAN),
        ((FP16_INF, FP16_MAX, 0x0000), half, FP16_INF),
        ((0x3C00, FP16_NEG_INF, FP16_NEG_INF), third, FP16_NEG_INF),
        ((FP16_INF, 0x3C00, FP16_NEG_INF), third, FP16_NAN),
    ]
    for taps, weights, expected in cases:
        result = filter3(taps, weights)
        test.check(result == expected, "filter3(%s, %s) gives 0x%04x, not 0x%04x" % (
            tuple("0x%04x" % tap for tap in taps), weights, result, expected))


def test_weights(test):
    test.section("weights")
    for size in range(3, MAX_SIZE, 2):
        n = size >> 1
        reciprocal = (1 << (F + G)) // size
        smallest = (reciprocal + (1 << (G - 1))) >> G
        largest = (n * reciprocal + (1 << (G - 1))) >> G
        test.check(smallest >= 1, "size %d has a zero outer weight" % size)
        test.check(smallest + largest < WEIGHT_ONE, "size %d has no centre weight" % size)
    sizes = list(range(1, 130)) + [511, 513, 1023, 1025, 4095, 8191, 16383, 16384]
    generator = random.Random(14)
    sizes += [generator.randrange(1, MAX_SIZE + 1) for _ in range(40)]
    for size in sizes:
        for i in range(max(1, size >> 1)):
            weights = axis_weights(size, i)
            test.check(sum(weights) == WEIGHT_ONE and min(weights) >= 0,
                       "weights %s of size %d output %d" % (weights, size, i))
            if size % 2 and size > 1:
                n = size >> 1
                ideal = [Fraction((n - i) * WEIGHT_ONE, size), Fraction(i + 1, size) * WEIGHT_ONE]
                test.check(abs(weights[0] - ideal[0]) <= 1 and abs(weights[2] - ideal[1]) <= 1,
                           "weights %s of size %d output %d are off" % (weights, size, i))
    print("  every odd size for positive weights, every output of %d sizes" % len(sizes))


def test_codes(test):
    test.section("UNORM, sRGB and small-float round trips")
    for width in (2, 8, 10):
        for code in range(1 << width):
            test.check(unorm_encode(unorm_decode(code, width), width) == code, "UNORM%d code %d" % (width, code))
    table = srgb_decode_table()
    thresholds = srgb_thresholds()
    test.check(all(thresholds[k] < thresholds[k + 1] for k in range(1, 255)), "sRGB thresholds are not increasing")
    for code in range(256):
        test.check(srgb_encode(table[code]) == code, "sRGB code %d decodes to 0x%04x" % (code, table[code]))
    for code in range(1, 256):
        test.check(srgb_encode(thresholds[code]) == code and srgb_encode(thresholds[code] - 1) == code - 1,
                   "sRGB threshold %d" % code)
    for shift, bits in ((4, 11), (5, 10)):
        for code in range(1 << bits):
            half = code << shift
            expected = (FP16_NAN >> shift) if fp16_is_nan(half) else code
            test.check(small_float_encode(half, shift) == expected, "small float %d-bit code 0x%x" % (bits, code))
    print("  UNORM2, UNORM8, UNORM10, 256 sRGB codes, 2048 + 1024 small-float codes")


def test_constant_chains(test):
    test.section("constant textures through the chain")
    generator = random.Random(7)
    shapes = [(2, 2), (5, 3), (4, 4), (7, 2), (1, 6), (9, 1), (13, 11)]
    values = {
        FORMAT_RGBA8: [0, 0xFFFFFFFF, 0x80808080] + [generator.getrandbits(32) for _ in range(4)],
        FORMAT_RGBA8_SRGB: [0, 0xFFFFFFFF, 0x7F3F1F0F] + [generator.getrandbits(32) for _ in range(4)],
        FORMAT_RGB10A2: [0, 0xFFFFFFFF, 0x5FF801FF] + [generator.getrandbits(32) for _ in range(4)],
        FORMAT_R11G11B10F: [0, 0x7C0 | 0x7C0 << 11 | 0x3E0 << 22, 0x3BF | 0x001 << 11 | 0x3DF << 22]
        + [generator.getrandbits(32) for _ in range(4)],
        FORMAT_RGBA16F: [0x0001_8001_7BFF_FBFF, 0x7C00_FC00_3C00_0200]
        + [generator.getrandbits(64) for _ in range(4)],
    }
    checked = 0
    for fmt, raws in values.items():
        for raw in raws:
            expected = encode_texel(fmt, tuple(filter3((channel, 0, 0), (WEIGHT_ONE, 0, 0))
                                               for channel in unpack_texel(fmt, raw)))
            if all(fp16_is_finite(channel) and channel != 0x8000 for channel in unpack_texel(fmt, raw)):
                test.check(expected == raw, "format %d texel 0x%x is not kept" % (fmt, raw))
            for width, height in shapes:
                texels = [[raw] * width for _ in range(height)]
                for _ in range(len(level_sizes(width, height)) - 1):
                    texels = next_level(fmt, texels)
                    test.check(all(value == expected for row in texels for value in row),
                               "format %d texel 0x%x changes at %dx%d" % (fmt, raw, width, height))
                checked += 1
    print("  %d chains" % checked)


def test_layout(test):
    test.section("chain layout, bursts and descriptor checks")
    desc = {"src_base": 0x1FC0, "src_pitch": 4160, "width": 1027, "height": 5, "fmt": FORMAT_RGBA8,
            "dst_base": 0x7FE0}
    layout = chain_layout(desc)
    test.check([(width, height) for _, _, width, height in layout] == level_sizes(1027, 5), "level sizes")
    for (base, pitch, width, height), (next_base, _, _, _) in zip(layout[1:], layout[2:]):
        test.check(next_base == base + pitch * height and pitch % 32 == 0, "level at 0x%x is not packed" % base)
    for bursts in (read_bursts(desc), write_bursts(desc)):
        for address, beats in bursts:
            test.check(1 <= beats <= BURST_BEATS and address % BEAT_BYTES == 0, "burst 0x%x %d" % (address, beats))
            test.check(address // PAGE_BYTES == (address + beats * BEAT_BYTES - 1) // PAGE_BYTES,
                       "burst 0x%x %d crosses 4 KiB" % (address, beats))
    written = sum(beats for _, beats in write_bursts(desc))
    test.check(written == sum(pitch * height for _, pitch, _, height in layout[1:]) // BEAT_BYTES,
               "write beats do not cover the chain")
    test.check(strip_count(513) == 1 and strip_count(514) == 2 and strip_count(1) == 1, "strip counts")

    good = dict(desc)
    test.check(descriptor_error(good) == ERROR_NONE, "good descriptor rejected")
    faults = [
        ({"width": 0}, ERROR_SIZE),
        ({"height": 16385}, ERROR_SIZE),
        ({"src_base": 0x1FC8}, ERROR_ALIGN),
        ({"dst_base": 0x7FE8}, ERROR_ALIGN),
        ({"src_pitch": 4112}, ERROR_ALIGN),
        ({"src_pitch": 4100}, ERROR_ALIGN),
        ({"fmt": 5}, ERROR_FORMAT),
        ({"fmt": 7, "src_pitch": 32}, ERROR_FORMAT),
        ({"fmt": 7, "src_pitch": 40}, ERROR_ALIGN),
        ({"width": 0, "fmt": 6}, ERROR_SIZE),
    ]
    for change, expected in faults:
        faulty = dict(good)
        faulty.update(change)
        test.check(descriptor_error(faulty) == expected, "descriptor %s gives %d" % (change, descriptor_error(faulty)))
        memory = {}
        test.check(mip_chain(faulty, memory) == expected and not memory, "rejected descriptor %s wrote" % change)


def self_test():
    test = SelfTest()
    test_rounding(test)
    test_filter(test)
    test_weights(test)
    test_codes(test)
    test_constant_chains(test)
    test_layout(test)
    if test.failures:
        print("self-test: %d checks failed" % test.failures)
        return 1
    print("self-test: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mipgen reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
