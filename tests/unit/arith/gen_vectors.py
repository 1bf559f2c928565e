#!/usr/bin/env python3
"""Vector files for the arithmetic unit testbenches, from the bit-exact model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import gen_tables  # noqa: E402
import pixel  # noqa: E402

RANDOM_VECTORS = 20000
EXPANSION_DEPTH = 11


def pack(fields):
    """Concatenate (value, bits) fields, first field most significant, into one integer."""
    word = 0
    for value, bits in fields:
        value = int(value)
        if not 0 <= value < (1 << bits):
            raise ValueError(f"field value {value} does not fit {bits} bits")
        word = (word << bits) | value
    return word


def write(path, words, counted=True):
    """One hex word a line, after the vector count unless counted is false."""
    with open(path, "w") as out:
        if counted:
            out.write(f"{len(words):x}\n")
        for word in words:
            out.write(f"{word:x}\n")


def random_codes(rng, count):
    codes = rng.integers(0, 1024, size=(3, count))
    # Dark, bright and single-channel pixels
    dark = rng.integers(0, 40, size=(3, count // 4))
    codes[:, : count // 4] = dark
    codes[rng.integers(0, 3, count // 8), np.arange(count // 8) + count // 4] = 0
    return codes


def corner_codes():
    ramp = np.arange(1024)
    rows = [np.stack([ramp, ramp, ramp]), np.stack([ramp, np.zeros(1024, int), np.full(1024, 1023)]),
            np.stack([np.full(1024, 1), ramp[::-1], ramp])]
    return np.concatenate(rows, axis=1)


def linearizer_vectors(bits, rng):
    codes = np.concatenate([corner_codes(), random_codes(rng, RANDOM_VECTORS)], axis=1)
    exponent, mantissas = pixel.linearize(list(codes), bits)
    words = []
    for i in range(codes.shape[1]):
        fields = [(codes[c, i], 10) for c in range(3)]
        fields += [(exponent[i], 6)] + [(mantissas[c][i], bits) for c in range(3)]
        words.append(pack(fields))
    return words, (codes, exponent, mantissas)


def random_block(rng, bits, count, exponent_low=0):
    """Block float pixels with the largest channel normalized, and some all-zero ones."""
    mantissas = rng.integers(0, 1 << bits, size=(3, count))
    largest = rng.integers(0, 3, count)
    mantissas[largest, np.arange(count)] |= 1 << (bits - 1)
    exponent = rng.integers(exponent_low, 63, count)
    small = rng.random(count) < 0.2
    mantissas[:, small] >>= rng.integers(0, bits, size=(3, int(small.sum())))
    mantissas[largest[small], np.arange(count)[small]] |= 1 << (bits - 1)
    zero = rng.random(count) < 0.01
    mantissas[:, zero] = 0
    exponent[zero] = 63
    return exponent, mantissas


def luma_vectors(rng):
    codes = np.concatenate([corner_codes(), random_codes(rng, RANDOM_VECTORS)], axis=1)
    y12 = pixel.luma_in(list(codes))
    words = []
    for i in range(codes.shape[1]):
        words.append(pack([(codes[c, i], 10) for c in range(3)] + [(y12[i], 12)]))
    return words


def curve_table(rng):
    words = []
    for index in range(256):
        if index < 192:
            value = int(rng.integers(256, 16384))
            slope = int(rng.integers(-min(value, 2048), 2048))
        else:
            value = int(rng.integers(0, 65536))
            slope = int(rng.integers(-32768, 32768))
        words.append((value << 16) | (slope & 0xFFFF))
    return words


EXPANSION_CONFIGS = [(80, 64), (64, 0), (0, 255), (255, 255), (128, 17), (40, 200), (200, 1), (80, 64)]


def expansion_vectors(bits, rng, linearized):
    codes, lin_exponent, lin_mantissas = linearized
    block_exponent, block_mantissas = random_block(rng, bits, RANDOM_VECTORS // 2, 15)
    exponent = np.concatenate([lin_exponent, block_exponent])
    mantissas = [np.concatenate([a, b]) for a, b in zip(lin_mantissas, block_mantissas)]
    count = len(exponent)
    y12 = rng.integers(0, 4096, count)
    mask8 = rng.integers(0, 256, count)
    mask8[rng.random(count) < 0.3] = 0
    mask8[rng.random(count) < 0.05] = 255
    curve = curve_table(rng)
    curve_word = np.array([curve[y >> 4] for y in y12], dtype=np.int64)

    group = np.arange(count) * len(EXPANSION_CONFIGS) // count
    saturation = np.array([EXPANSION_CONFIGS[g][0] for g in group])
    strength = np.array([EXPANSION_CONFIGS[g][1] for g in group])
    out_exponent, out_mantissas = pixel.expansion(exponent, mantissas, y12, mask8, curve_word,
                                                  saturation, strength, bits)

    # Configuration changes reach later stages while earlier pixels are in flight
    check = np.ones(count, dtype=np.int64)
    for i in range(1, count):
        if group[i] != group[i - 1]:
            check[max(0, i - EXPANSION_DEPTH):i] = 0

    words = []
    for i in range(count):
        fields = [(check[i], 1), (saturation[i], 8), (strength[i], 8), (y12[i], 12), (mask8[i], 8)]
        fields += [(exponent[i], 6)] + [(mantissas[c][i], bits) for c in range(3)]
        fields += [(out_exponent[i], 6)] + [(out_mantissas[c][i], bits) for c in range(3)]
        words.append(pack(fields))
    return words, curve, (out_exponent, out_mantissas)


def matrix_vectors(bits, rng, expanded):
    block_exponent, block_mantissas = random_block(rng, bits, RANDOM_VECTORS // 2)
    full = (1 << bits) - 1
    corner_mantissas = np.array([[0, full, full, 0, 0, full, 1], [0, full, 0, full, 0, 0, 1], [0, full, 0, 0, full, 0, 1]])
    exponent = np.concatenate([expanded[0], block_exponent, np.full(7, 20)])
    mantissas = [np.concatenate([a, b, corner]) for a, b, corner in zip(expanded[1], block_mantissas, corner_mantissas)]
    out_exponent, out_mantissas = pixel.color_matrix(exponent, mantissas, bits)
    words = []
    for i in range(len(exponent)):
        fields = [(exponent[i], 6)] + [(mantissas[c][i], bits) for c in range(3)]
        fields += [(out_exponent[i], 6)] + [(out_mantissas[c][i], bits) for c in range(3)]
        words.append(pack(fields))
    return words


def pq_vectors(bits, rng):
    # Every exponent with each sub-segment boundary, either side of it
    corner = []
    for exponent in range(64):
        for segment in range(gen_tables.PQ_SEGMENTS):
            start = (gen_tables.PQ_SEGMENTS + segment) << (bits - 1 - gen_tables.PQ_SUBSEGMENT_BITS)
            for m in (start, start + 1, start - 1, start + (1 << (bits - 5))):
                corner.append((exponent, m, m >> 1, m >> 7))
        corner.append((exponent, 0, 1, (1 << bits) - 1))
    corner_exponent = np.array([v[0] for v in corner])
    corner_mantissas = [np.array([v[1 + c] for v in corner]) for c in range(3)]

    block_exponent, block_mantissas = random_block(rng, bits, RANDOM_VECTORS)
    exponent = np.concatenate([corner_exponent, block_exponent])
    mantissas = [np.concatenate([a, b]) for a, b in zip(corner_mantissas, block_mantissas)]
    codes = pixel.pq_encode(exponent, mantissas, bits)
    words = []
    for i in range(len(exponent)):
        fields = [(exponent[i], 6)] + [(mantissas[c][i], bits) for c in range(3)]
        fields += [(codes[c][i], 12) for c in range(3)]
        words.append(pack(fields))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--linear-bits", type=int, default=16, choices=gen_tables.LINEAR_BITS_RANGE)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bits = args.linear_bits
    rng = np.random.default_rng(args.seed)
    args.output.mkdir(parents=True, exist_ok=True)

    lin_words, linearized = linearizer_vectors(bits, rng)
    write(args.output / "linearizer.hex", lin_words)
    write(args.output / "luma.hex", luma_vectors(rng))
    expansion_words, curve, expanded = expansion_vectors(bits, rng, linearized)
    write(args.output / "expansion.hex", expansion_words)
    write(args.output / "curve.hex", curve, counted=False)
    write(args.output / "matrix.hex", matrix_vectors(bits, rng, expanded))
    write(args.output / "pq.hex", pq_vectors(bits, rng))
    return 0


if __name__ == "__main__":
    sys.exit(main())
