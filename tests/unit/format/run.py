#!/usr/bin/env python3
# Usage: python3 tests/unit/format/run.py [--seed N] [--work DIR]

import argparse
import random
import struct
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import mipgen_model  # noqa: E402

SOURCES = [
    ROOT / "rtl" / "mipgen_pkg.sv",
    ROOT / "rtl" / "srgb_tables_pkg.sv",
    ROOT / "rtl" / "unpack_texel.sv",
    ROOT / "rtl" / "encode_texel.sv",
    Path(__file__).resolve().parent / "format_tb.sv",
]

HALF_CORNERS = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x0002, 0x0003, 0x01ff, 0x0200, 0x03fe, 0x03ff, 0x0400, 0x0401,
    0x07ff, 0x1c00, 0x3400, 0x37ff, 0x3800, 0x3801, 0x3bfe, 0x3bff, 0x3c00, 0x3c01, 0xbc00, 0xbbff,
    0x7bf7, 0x7bf8, 0x7bfb, 0x7bfc, 0x7bfd, 0x7bfe, 0x7bff, 0xfbff, 0x7c00, 0xfc00, 0x7c01, 0x7e00,
    0x7dff, 0x7fff, 0xfc01, 0xfe00, 0xffff, 0x0008, 0x0018, 0x0010, 0x0028, 0x0030,
]


def log(message):
    print(message, flush=True)


def half_of(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def pack_channels(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def unpack_inputs(rng):
    vectors = []

    # Every code of every channel for the 8-bit formats
    for fmt in (0, 1):
        for code in range(256):
            raw = pack_channels([(code + 64 * c) & 255 for c in range(4)], 8)
            vectors.append((fmt, raw))

    # Every 10-bit and 2-bit code
    for code in range(1024):
        raw = pack_channels([(code + 341 * c) & 1023 for c in range(3)], 10) | (code & 3) << 30
        vectors.append((2, raw))

    # Every 11-bit and 10-bit float code
    for code in range(2048):
        raw = code | ((code * 7 + 5) & 2047) << 11 | ((code * 3 + 1) & 1023) << 22
        vectors.append((3, raw))

    # FP16 corners and random texels
    for index, corner in enumerate(HALF_CORNERS):
        others = [HALF_CORNERS[(index + 11 * c) % len(HALF_CORNERS)] for c in range(1, 4)]
        vectors.append((4, pack_channels([corner] + others, 16)))
    for _ in range(2000):
        vectors.append((4, rng.getrandbits(64)))

    # The upper half of a 4-byte texel must be ignored
    return [(fmt, raw | rng.getrandbits(32) << 32 if fmt < 4 else raw) for fmt, raw in vectors]


def encode_halves(rng):
    halves = set(HALF_CORNERS)

    # Rounding boundaries of every UNORM code, one ulp either side
    for bits in (2, 8, 10):
        top = (1 << bits) - 1
        for code in range(top):
            middle = half_of((code + 0.5) / top)
            halves.update({middle - 1, middle, middle + 1})

    # sRGB thresholds and decoded codes
    thresholds = mipgen_model.srgb_thresholds()
    for value in thresholds[1:]:
        halves.update({value - 1, value, value + 1})
    halves.update(mipgen_model.srgb_decode_table())

    # Every R11 and B10 tie, and its neighbours
    for bits in range(0, 0x7c00, 16):
        halves.update({bits | 7, bits | 8, bits | 9, bits | 15, bits | 16, bits | 17, bits | 24})

    halves = {value & 0xffff for value in halves}
    halves.update(value | 0x8000 for value in list(halves))
    halves.update(rng.getrandbits(16) for _ in range(4000))
    return sorted(halves)


def encode_inputs(rng):
    halves = encode_halves(rng)
    vectors = []
    for fmt in (0, 1, 2, 3):
        shuffled = [halves[:] for _ in range(4)]
        for channel in shuffled[1:]:
            rng.shuffle(channel)
        for index in range(len(halves)):
            vectors.append((fmt, pack_channels([shuffled[c][index] for c in range(4)], 16)))
    for _ in range(2000):
        vectors.append((4, rng.getrandbits(64)))
    return vectors


def unpack_expected(fmt, raw):
    return pack_channels(mipgen_model.unpack_texel(fmt, raw), 16)


def encode_expected(fmt, texel):
    return mipgen_model.encode_texel(fmt, [(texel >> (16 * c)) & 0xffff for c in range(4)])


def write_vectors(path, vectors, model):
    with open(path, "w") as file:
        for fmt, value in vectors:
            file.write(f"{fmt:x} {value:016x} {model(fmt, value):016x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=Path("/var/cache/mipgen-work/format"))
    args = parser.parse_args()
    start = time.monotonic()
    rng = random.Random(args.seed)
    args.work.mkdir(parents=True, exist_ok=True)

    # Make the vectors with the reference model
    unpack_vectors = unpack_inputs(rng)
    encode_vectors = encode_inputs(rng)
    log(f"model: {len(unpack_vectors)} unpack and {len(encode_vectors)} encode vectors")
    write_vectors(args.work / "unpack.vec", unpack_vectors, unpack_expected)
    write_vectors(args.work / "encode.vec", encode_vectors, encode_expected)
    log(f"model: vectors written in {time.monotonic() - start:.1f} s")

    # Build the testbench
    build = args.work / "obj"
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--top-module", "format_tb",
        "-Mdir", str(build), "-o", "format_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + [str(source) for source in SOURCES]
    log("verilator: building")
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        log("verilator: not found")
        log("0 passed, 1 failed")
        return 1
    if result.returncode != 0:
        log(result.stdout + result.stderr)
        log("0 passed, 1 failed")
        return 1
    log(f"verilator: built, {time.monotonic() - start:.1f} s elapsed")

    # Run it
    result = subprocess.run(
        [str(build / "format_tb"), f"+unpack={args.work / 'unpack.vec'}",
         f"+encode={args.work / 'encode.vec'}", f"+verilator+seed+{args.seed}"],
        capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    summary = [line for line in lines if line.endswith(" failed")]
    for line in lines:
        if line not in summary:
            log(line)
    log(f"total time {time.monotonic() - start:.1f} s")
    if result.returncode != 0 or not summary:
        log(result.stderr.rstrip())
        log("0 passed, 1 failed")
        return 1
    log(summary[-1])
    passed, failed = (int(word) for word in summary[-1].replace(",", "").split()[0::2])
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
