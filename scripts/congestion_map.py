#!/usr/bin/env python3
"""Picture of the global-route congestion map written by flow/congestion_map.tcl.

Each tile is coloured by its usage over its capacity, summed over the signal
layers M2 to M7: dark blue when empty, through green and yellow to red at
100%. A tile in which any one layer is over its capacity is drawn white.
North is up. The script prints the figures that the picture shows and fails on
a missing file, an unreadable row or a grid with holes.
"""

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy as np


def read_map(path):
    rows = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["x_um", "y_um", "usage", "capacity", "worst_layer", "worst_ratio"]
        if reader.fieldnames != expected:
            raise ValueError(f"{path}: header {reader.fieldnames}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((float(row["x_um"]), float(row["y_um"]), float(row["usage"]),
                             float(row["capacity"]), float(row["worst_ratio"])))
            except (TypeError, ValueError):
                raise ValueError(f"{path}: line {number} cannot be read: {row}")
    if not rows:
        raise ValueError(f"{path}: no tiles")
    data = np.array(rows)
    xs = np.unique(data[:, 0])
    ys = np.unique(data[:, 1])
    if len(xs) * len(ys) != len(data):
        raise ValueError(f"{path}: {len(data)} tiles do not fill a {len(xs)} by {len(ys)} grid")
    ix = np.searchsorted(xs, data[:, 0])
    iy = np.searchsorted(ys, data[:, 1])
    usage = np.zeros((len(ys), len(xs)))
    capacity = np.zeros((len(ys), len(xs)))
    worst = np.zeros((len(ys), len(xs)))
    usage[iy, ix] = data[:, 2]
    capacity[iy, ix] = data[:, 3]
    worst[iy, ix] = data[:, 4]
    return xs, ys, usage, capacity, worst


def colour(ratio):
    """Blue to green to yellow to red over 0 to 1."""
    stops = np.array([[0.0, 20, 30, 120], [0.4, 30, 160, 70], [0.7, 240, 220, 40], [1.0, 220, 30, 30]])
    ratio = np.clip(ratio, 0.0, 1.0)
    channels = [np.interp(ratio, stops[:, 0], stops[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", type=pathlib.Path)
    parser.add_argument("--image", type=pathlib.Path, required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()
    try:
        xs, ys, usage, capacity, worst = read_map(args.csv)
    except (OSError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1
    ratio = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)
    pixels = colour(ratio)
    pixels[worst > 1.0] = (255, 255, 255)
    pixels = pixels[::-1]
    pixels = np.repeat(np.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    write_png(args.image, pixels)
    used = capacity > 0
    print(f"congestion_map: {len(xs)} by {len(ys)} tiles; usage over capacity on M2 to M7: "
          f"mean {ratio[used].mean():.1%}, 99th percentile {np.percentile(ratio[used], 99):.1%}, "
          f"highest {ratio[used].max():.1%}; tiles with a layer over capacity: {int((worst > 1.0).sum())}")
    print(f"congestion_map: wrote {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
