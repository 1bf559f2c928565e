#!/usr/bin/env python3
"""Stimulus and expected outputs of the spatial unit bench, from model/spatial.py."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import spatial  # noqa: E402

LUMA_LATENCY = 8
POST_DEPTH = 26
SPATIAL_DEPTH = 3 + 21
DEPTH = 2 + LUMA_LATENCY + SPATIAL_DEPTH
RESET_CLOCKS = 8
WINDOW = spatial.POST_RESET_CLOCKS


class Stimulus:
    """Pin values per clock, built line by line."""

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.rst_n = []
        self.valid = []
        self.sol = []
        self.sof = []
        self.rgb = []
        self.luma = []

    def idle(self, clocks, reset=False):
        for _ in range(clocks):
            self.rst_n.append(not reset)
            self.valid.append(False)
            self.sol.append(False)
            self.sof.append(False)
            self.rgb.append(self.random.integers(0, 1024, 3))
            self.luma.append(int(self.random.integers(0, 4096)))

    def line(self, rgb, luma, period, first=False):
        width = len(luma)
        for x in range(width):
            self.rst_n.append(True)
            self.valid.append(True)
            self.sol.append(x == 0)
            self.sof.append(first and x == 0)
            self.rgb.append(rgb[x])
            self.luma.append(int(luma[x]))
        self.idle(period - width)

    def frame(self, rgb, luma, period, blanking):
        height = luma.shape[0]
        for y in range(height):
            self.line(rgb[y], luma[y], period, first=(y == 0))
        self.idle(blanking)

    def start(self):
        self.idle(RESET_CLOCKS, reset=True)
        self.idle(WINDOW + 4)


def random_image(random, height, width, kind):
    """Y12 test images with flat areas, edges, highlights and noise."""
    if kind == "noise":
        return random.integers(0, 4096, (height, width))
    if kind == "flat":
        return np.full((height, width), int(random.integers(0, 4096)))
    if kind == "checker":
        yy, xx = np.mgrid[0:height, 0:width]
        return np.where((yy + xx) % 2 == 0, 4095, 0)
    if kind == "extremes":
        return random.choice([0, 1, 4094, 4095], (height, width))
    if kind == "texture":
        level = int(random.integers(2200, 3000))
        image = level + random.normal(0, 12, (height, width))
        image[:, width // 2:] += 40
        return np.clip(np.round(image), 0, 4095).astype(np.int64)
    base = np.linspace(0, 4095, width)[None, :] * np.ones((height, 1))
    spots = random.random((height, width)) < 0.1
    image = base + random.normal(0, 60, (height, width))
    image[spots] = 4095 - random.integers(0, 200, spots.sum())
    return np.clip(np.round(image), 0, 4095).astype(np.int64)


def pattern_rgb(height, width, frame):
    """A per-pixel RGB pattern: every pixel of a line differs from its neighbours."""
    yy, xx = np.mgrid[0:height, 0:width]
    red = (xx * 7 + yy * 3 + frame) % 1024
    green = (xx // 4 + yy * 131 + 17 * frame) % 1024
    blue = (xx ^ (yy * 5)) % 1024
    return np.stack([red, green, blue], axis=-1)


def write_case(directory, stimulus, epsilon, knee, strength, corrupt=False):
    clocks = len(stimulus.valid)
    valid = np.array(stimulus.valid)
    sol = np.array(stimulus.sol)
    sof = np.array(stimulus.sof)
    rst_n = np.array(stimulus.rst_n)
    rgb = np.array(stimulus.rgb, dtype=np.int64)
    luma = np.array(stimulus.luma, dtype=np.int64)

    timing = spatial.video_timing(valid, sol, sof, rst_n, depth=DEPTH)
    total = clocks + DEPTH + POST_DEPTH + 8

    # Model outputs per frame
    rgb_frames = spatial.collect_frames(timing, rgb) if timing["in_frame"].max() >= 0 else []
    luma_frames = spatial.collect_frames(timing, luma) if rgb_frames else []
    masks = [spatial.highlight_mask(image, epsilon, knee, strength) for image in luma_frames]

    expected = np.zeros(total, dtype=object)
    for o in np.nonzero(timing["valid"])[0]:
        frame = timing["frame"][o]
        x = timing["x"][o]
        y = timing["y"][o]
        red, green, blue = (int(v) for v in rgb_frames[frame][y, x])
        center = int(masks[frame][0][y, x])
        mask = int(masks[frame][1][y, x])
        word = (1 << 52) | (int(timing["sol"][o]) << 51) | (int(timing["sof"][o]) << 50)
        word |= (red << 40) | (green << 30) | (blue << 20) | (center << 8) | mask
        expected[o] = word
    for t in timing["sof_accepted"]:
        expected[t + 3] |= 1 << 63
    for t in timing["in_frame_done"]:
        expected[t + 3] |= 1 << 62
    for o in timing["out_frame_done"]:
        expected[o + POST_DEPTH] |= 1 << 61
    if corrupt:
        first = int(np.nonzero(timing["valid"])[0][len(masks[0][1]) // 2])
        expected[first] ^= 1 << 8

    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stimulus.hex", "w") as handle:
        for t in range(total):
            if t < clocks:
                word = (int(rst_n[t]) << 45) | (int(valid[t]) << 44) | (int(sol[t]) << 43)
                word |= (int(sof[t]) << 42) | (int(rgb[t][0]) << 32) | (int(rgb[t][1]) << 22)
                word |= (int(rgb[t][2]) << 12) | int(luma[t])
            else:
                word = 1 << 45
            handle.write(f"{word:016x}\n")
    with open(directory / "expected.hex", "w") as handle:
        for t in range(total):
            handle.write(f"{int(expected[t]):016x}\n")
    with open(directory / "config.hex", "w") as handle:
        for value in (total, epsilon, knee, strength):
            handle.write(f"{value:08x}\n")
    outputs = int(timing["valid"].sum())
    print(f"{directory.name}: {total} clocks, {len(masks)} frames, {outputs} output pixels")


def case_small(seed, height, width, period, kinds, epsilon, knee, strength):
    stimulus = Stimulus(seed)
    stimulus.start()
    for index, kind in enumerate(kinds):
        luma = random_image(stimulus.random, height, width, kind)
        rgb = pattern_rgb(height, width, index)
        stimulus.frame(rgb, luma, period, max(2000, 2 * period))
    return stimulus, epsilon, knee, strength


def case_one_line(seed):
    stimulus = Stimulus(seed)
    stimulus.start()
    random = stimulus.random
    # One-line frame right after reset, then a measured frame, then one line again
    stimulus.frame(pattern_rgb(1, 64, 0), random_image(random, 1, 64, "ramp"), 100, 8000)
    stimulus.frame(pattern_rgb(4, 64, 1), random_image(random, 4, 64, "noise"), 80, 2000)
    stimulus.frame(pattern_rgb(1, 16, 2), random_image(random, 1, 16, "noise"), 32, 8000)
    stimulus.frame(pattern_rgb(2, 16, 3), random_image(random, 2, 16, "checker"), 32, 2000)
    return stimulus, 256, 2900, 200


def case_full_width(seed, height, frames):
    stimulus = Stimulus(seed)
    stimulus.start()
    random = stimulus.random
    for index in range(frames):
        luma = random_image(random, height, 3840, "ramp" if index == 0 else "texture")
        stimulus.frame(pattern_rgb(height, 3840, index), luma, 3889, 2 * 3889)
    return stimulus, 256, 2048, 64


def case_minimum_blanking(seed):
    stimulus = Stimulus(seed)
    stimulus.start()
    random = stimulus.random
    for index, width in enumerate((16, 48, 3840)):
        period = width + 16
        luma = random_image(random, 3, width, "noise")
        stimulus.frame(pattern_rgb(3, width, index), luma, period, max(2000, 2 * period))
    return stimulus, 100, 2500, 128


def case_protocol(seed):
    """Refused frames: inside the post-reset window, during the synthetic line and guard,
    and in the middle of a frame; then a reset in mid-frame and recovery."""
    stimulus = Stimulus(seed)
    random = stimulus.random
    stimulus.idle(RESET_CLOCKS, reset=True)
    stimulus.idle(100)
    stimulus.frame(pattern_rgb(3, 32, 0), random_image(random, 3, 32, "noise"), 48, 1000)
    stimulus.frame(pattern_rgb(4, 32, 1), random_image(random, 4, 32, "noise"), 48, 0)
    # Next frame starts in the synthetic line, the one after in the guard
    stimulus.idle(48 - 32 + 10)
    stimulus.frame(pattern_rgb(2, 32, 2), random_image(random, 2, 32, "noise"), 48, 2000)
    stimulus.frame(pattern_rgb(3, 32, 3), random_image(random, 3, 32, "ramp"), 48, 40)
    stimulus.frame(pattern_rgb(2, 32, 4), random_image(random, 2, 32, "noise"), 48, 2000)
    # A new frame exactly one period after the last line, then one in the middle of a frame
    stimulus.frame(pattern_rgb(2, 32, 5), random_image(random, 2, 32, "noise"), 48, 0)
    stimulus.frame(pattern_rgb(3, 32, 6), random_image(random, 3, 32, "noise"), 48, 2000)
    luma = random_image(random, 2, 32, "noise")
    rgb = pattern_rgb(2, 32, 12)
    stimulus.line(rgb[0], luma[0], 48, first=True)
    stimulus.line(rgb[1], luma[1], 38)
    stimulus.frame(pattern_rgb(3, 32, 13), random_image(random, 3, 32, "noise"), 48, 2000)
    # Line period above the default: line 1 comes too late and the frame has one line
    stimulus.idle(RESET_CLOCKS, reset=True)
    stimulus.idle(WINDOW + 4)
    stimulus.frame(pattern_rgb(2, 64, 7), random_image(random, 2, 64, "noise"), 3900, 9000)
    stimulus.frame(pattern_rgb(3, 64, 8), random_image(random, 3, 64, "noise"), 3889, 9000)
    # Reset in mid-frame, a frame in the last clock of the window, then one in the first
    # clock after the window of the next reset
    luma = random_image(random, 6, 32, "noise")
    rgb = pattern_rgb(6, 32, 10)
    for y in range(3):
        stimulus.line(rgb[y], luma[y], 48, first=(y == 0))
    stimulus.line(rgb[3][:20], luma[3][:20], 20)
    stimulus.idle(5, reset=True)
    stimulus.idle(WINDOW - 1)
    stimulus.frame(pattern_rgb(3, 32, 14), random_image(random, 3, 32, "noise"), 48, 2000)
    stimulus.frame(pattern_rgb(3, 32, 15), random_image(random, 3, 32, "ramp"), 48, 2000)
    stimulus.idle(1, reset=True)
    stimulus.idle(WINDOW)
    stimulus.frame(pattern_rgb(3, 32, 11), random_image(random, 3, 32, "noise"), 48, 2000)
    return stimulus, 0, 1800, 100


CASES = {
    "small_32x6": lambda: case_small(1, 6, 32, 48, ["noise", "ramp", "texture", "texture"], 256, 2048, 64),
    "small_64x3": lambda: case_small(2, 3, 64, 113, ["ramp", "checker", "extremes"], 1, 2600, 90),
    "flat_48x4": lambda: case_small(3, 4, 48, 64, ["flat", "extremes", "texture"], 65535, 1500, 40),
    "one_line": lambda: case_one_line(4),
    "full_width": lambda: case_full_width(5, 4, 2),
    "minimum_blanking": lambda: case_minimum_blanking(6),
    "protocol": lambda: case_protocol(7),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--luma-latency", type=int, default=LUMA_LATENCY)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected mask bit, for the bench's own failure check")
    args = parser.parse_args()
    global DEPTH
    DEPTH = 2 + args.luma_latency + SPATIAL_DEPTH
    for name in args.cases:
        stimulus, epsilon, knee, strength = CASES[name]()
        suffix = "_corrupt" if args.corrupt else ""
        write_case(args.output / (name + suffix), stimulus, epsilon, knee, strength, args.corrupt)


if __name__ == "__main__":
    main()
