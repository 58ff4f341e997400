#!/usr/bin/env python3
# Usage: python3 tests/unit/filter/run_filter_test.py [--seed N] [--work DIR]

import argparse
import random
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import mipgen_model  # noqa: E402

SOURCES = [
    ROOT / "rtl" / "mipgen_pkg.sv",
    ROOT / "rtl" / "filter_channel.sv",
    ROOT / "rtl" / "filter_weights.sv",
    Path(__file__).resolve().parent / "filter_tb.sv",
]

TAP_CORNERS = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x0002, 0x0003, 0x01ff, 0x0200, 0x03ff, 0x83ff, 0x0400, 0x0401,
    0x8400, 0x3bff, 0x3c00, 0x3c01, 0xbc00, 0x4000, 0x4c00, 0x7800, 0x7bfe, 0x7bff, 0xfbff, 0x7c00,
    0xfc00, 0x7c01, 0x7e00, 0x7fff, 0xfc01, 0xfe00, 0xffff,
]

SPECIAL_TAPS = [0x0000, 0x8000, 0x3c00, 0xbc00, 0x7bff, 0x7c00, 0xfc00, 0x7e00, 0xfd55]

WEIGHT_SETS = [
    (16384, 0, 0), (8192, 8192, 0), (0, 16384, 0), (0, 0, 16384), (5461, 5462, 5461), (1, 16382, 1),
    (16383, 1, 0), (32767, 32767, 32767), (0, 0, 0), (1, 0, 0), (32767, 0, 1),
]

SIZES = [1, 2, 3, 5, 255, 513, 16383, 16384]
SIZES_EXTRA = [4, 7, 9, 257, 511, 1025, 4097, 8191]
DONT_CARE = 0xFFFF


def log(message):
    print(message, flush=True)


def random_weights(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return rng.choice(WEIGHT_SETS)
    if choice == 1:
        return tuple(rng.getrandbits(15) if rng.randrange(4) else 0 for _ in range(3))
    size = rng.randrange(1, mipgen_model.MAX_SIZE + 1)
    return mipgen_model.axis_weights(size, rng.randrange(max(1, size >> 1)))


def random_tap(rng):
    choice = rng.randrange(8)
    if choice == 0:
        return rng.choice(TAP_CORNERS)
    if choice == 1:
        return rng.getrandbits(10) | rng.getrandbits(1) << 15
    return rng.getrandbits(16)


def finite_tap(rng):
    while True:
        tap = rng.getrandbits(16)
        if mipgen_model.fp16_is_finite(tap):
            return tap


def channel_inputs(rng):
    vectors = []

    # Every corner in every position, with every weight set
    for corner in TAP_CORNERS:
        for weights in WEIGHT_SETS:
            for position in range(3):
                taps = [random_tap(rng) for _ in range(3)]
                taps[position] = corner
                vectors.append((tuple(taps), weights))

    # Infinities, NaN and zeros against each other, with zero weights
    for t0 in SPECIAL_TAPS:
        for t1 in SPECIAL_TAPS:
            for t2 in SPECIAL_TAPS:
                for weights in ((5461, 5462, 5461), (0, 8192, 8192), (8192, 0, 8192), (16384, 0, 0)):
                    vectors.append(((t0, t1, t2), weights))

    # Ties between neighbours, subnormal and normal, and at the top
    for _ in range(3000):
        tap = finite_tap(rng) & 0xfbfe
        vectors.append(((tap, tap + 1, random_tap(rng)), (8192, 8192, 0)))
    vectors.append(((0x7bff, 0x4c00, 0x0000), (16384, 16384, 0)))
    vectors.append(((0x7bff, 0x4bff, 0x0000), (16384, 16384, 0)))
    vectors.append(((0xfbff, 0xcc00, 0x0000), (16384, 16384, 0)))

    # Near cancellation
    for _ in range(3000):
        tap = finite_tap(rng)
        other = (tap ^ 0x8000) + rng.randrange(-3, 4)
        other = min(max(other & 0xffff, 0), 0xffff)
        weights = rng.choice([(8192, 8192, 0), (5461, 5461, 0), random_weights(rng)])
        vectors.append(((tap, other, rng.getrandbits(10)), weights))

    # Subnormals only
    for _ in range(2000):
        taps = tuple(rng.getrandbits(10) | rng.getrandbits(1) << 15 for _ in range(3))
        vectors.append((taps, random_weights(rng)))

    # Random
    for _ in range(12000):
        vectors.append((tuple(random_tap(rng) for _ in range(3)), random_weights(rng)))

    rng.shuffle(vectors)
    return vectors


def weight_ops(lanes, sizes, rng):
    """Setup, load and advance steps with the weights expected after each."""
    ops = []

    def expect(size, index):
        outputs = max(1, size >> 1)
        fields = []
        for lane in range(2):
            if lane < lanes and index + lane < outputs:
                fields.extend(mipgen_model.axis_weights(size, index + lane))
            else:
                fields.extend([DONT_CARE] * 3)
        return fields

    for size in sizes:
        ops.append((0, size, [DONT_CARE] * 6))
        outputs = max(1, size >> 1)
        strip = 256 if lanes > 1 else outputs
        for start in range(0, outputs, strip):
            end = min(start + strip, outputs)
            for row in range(2):
                ops.append((1, start if lanes > 1 else 0, expect(size, start)))
                index = start
                stop = end if row == 0 else min(end, start + rng.randrange(1, 64) * lanes)
                while index + lanes < stop:
                    index += lanes
                    ops.append((2, 0, expect(size, index)))
    return ops


def write_channel(path, vectors):
    with open(path, "w") as file:
        for taps, weights in vectors:
            expected = mipgen_model.filter3(taps, weights)
            file.write(" ".join(f"{value:04x}" for value in taps + weights + (expected,)) + "\n")


def write_weights(path, ops):
    with open(path, "w") as file:
        for op, argument, fields in ops:
            file.write(f"{op:x} {argument:04x} " + " ".join(f"{value:04x}" for value in fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=Path("/var/cache/mipgen-work/filter/unit"))
    args = parser.parse_args()
    start = time.monotonic()
    rng = random.Random(args.seed)
    args.work.mkdir(parents=True, exist_ok=True)

    # Make the vectors with the reference model
    channel_vectors = channel_inputs(rng)
    horizontal_ops = weight_ops(2, SIZES + SIZES_EXTRA, rng)
    vertical_ops = weight_ops(1, SIZES + SIZES_EXTRA, rng)
    write_channel(args.work / "channel.vec", channel_vectors)
    write_weights(args.work / "weights2.vec", horizontal_ops)
    write_weights(args.work / "weights1.vec", vertical_ops)
    log(f"model: {len(channel_vectors)} channel vectors, {len(horizontal_ops)} and {len(vertical_ops)} "
        f"weight steps in {time.monotonic() - start:.1f} s")

    # Build the testbench
    build = args.work / "obj"
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "filter_tb",
        "-Mdir", str(build), "-o", "filter_tb",
    ] + [str(source) for source in SOURCES]
    log("verilator: building")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        log(result.stdout + result.stderr)
        log("0 passed, 1 failed")
        return 1
    log(f"verilator: built in {time.monotonic() - start:.1f} s")

    # Run it
    result = subprocess.run(
        [str(build / "filter_tb"), f"+channel={args.work / 'channel.vec'}",
         f"+weights2={args.work / 'weights2.vec'}", f"+weights1={args.work / 'weights1.vec'}",
         f"+verilator+seed+{args.seed}"],
        capture_output=True, text=True)
    lines = result.stdout.rstrip().splitlines()
    summary = [line for line in lines if line.endswith(" failed")]
    for line in lines:
        if line not in summary[-1:]:
            log(line)
    if result.returncode != 0 or not summary:
        log(result.stderr.rstrip())
        log("0 passed, 1 failed")
        return 1
    log(f"total time {time.monotonic() - start:.1f} s")
    log(summary[-1])
    passed, failed = (int(word) for word in summary[-1].replace(",", "").split()[0::2])
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
