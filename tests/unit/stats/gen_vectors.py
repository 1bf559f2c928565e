#!/usr/bin/env python3
"""Writes the command scripts of the statistics unit bench from the model."""

import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import stats  # noqa: E402

CONFIG, FRAME, BLANK, LINK, WAIT_IDLE, CHECK_CURVE, CHECK_STATUS, CHECK_IDLE, ACCESS_IDLE, END = range(1, 11)


class Script:
    def __init__(self):
        self.words = []
        self.cfg = stats.Config()
        self.state = stats.State()
        self.pending_link = None

    def emit(self, *words):
        self.words.extend(w & 0xFFFFFFFF for w in words)

    def config(self, **fields):
        self.cfg = replace(self.cfg, **fields)
        c = self.cfg
        self.emit(CONFIG, c.linked, c.zone_width, c.zone_height, c.filter_strength,
                  c.cut_zone_threshold, c.cut_count_threshold, c.gain_low, c.gain_high)

    def frame(self, lines, period, height=None, link_cut=None, partner=None, abandon=False):
        """A frame, with the exchange of linked mode when link_cut is given.

        With a height above len(lines), the lines repeat down the frame, and only
        they go into the script.
        """
        height = height or len(lines)
        width = len(lines[0])
        pixels = [lines[y % len(lines)] for y in range(height)]
        counts = stats.histogram(pixels)
        self.state, _ = stats.run_frame(pixels, self.cfg, self.state, partner, link_cut, abandon)

        self.emit(FRAME, width, height, period, len(lines))
        for line in lines:
            self.emit(*line)
        self.emit(*counts)

        # zone statistics from run_frame, which saves a second pass over a big frame
        for zone_sum, zone_max in self.state.zones:
            self.emit(zone_sum & 0xFFFFFFFF, zone_sum >> 32, zone_max)
        if link_cut is not None:
            self.pending_link = (link_cut, counts, partner)

    def link(self):
        cut, own, partner = self.pending_link
        self.emit(LINK, cut, *own, *partner)

    def blank(self, clocks):
        self.emit(BLANK, clocks)

    def wait_idle(self):
        self.emit(WAIT_IDLE)

    def check_idle(self):
        self.emit(CHECK_IDLE)

    def check_curve(self):
        self.emit(CHECK_CURVE, *self.state.curve_words(), self.state.top)

    def check_status(self, state=None):
        s = state or self.state
        self.emit(CHECK_STATUS, s.short_blank, s.link_late, s.scene_cut, s.own_cut,
                  s.frame_count, s.scene_cuts, s.last_mean, s.last_max)

    def access_idle(self):
        self.emit(ACCESS_IDLE)

    def write(self, path):
        self.emit(END)
        Path(path).write_text("".join(f"{w:08x}\n" for w in self.words))


def uniform(rng, width, height, low=0, high=4095):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def streak_frame(rng, width, height):
    """Runs of one bin and short repeating patterns, so that every forwarding distance occurs."""
    lines = []
    for _ in range(height):
        line = []
        while len(line) < width:
            kind = rng.randrange(6)
            values = [rng.randrange(4096) for _ in range(5)]
            length = rng.randint(1, 12)
            if kind == 0:
                line += [values[0]] * length
            else:
                period = kind
                line += [values[j % period] for j in range(length)]
        lines.append(line[:width])
    return lines


def gradient_frame(width, height, base, spread):
    return [[min(4095, base + (x * spread) // width + y) for x in range(width)] for y in range(height)]


def test_streaks(rng):
    s = Script()
    s.config(zone_width=16, zone_height=2, cut_count_threshold=200)
    s.check_curve()
    for _ in range(3):
        s.frame(streak_frame(rng, 64, 8), 96)
        s.blank(2500)
        s.check_idle()
        s.check_curve()
        s.check_status()
    return s


def test_zones(rng):
    s = Script()
    s.config(zone_width=8, zone_height=1, cut_count_threshold=200)
    s.frame(uniform(rng, 256, 12), 288)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    s.config(zone_width=3, zone_height=0)
    s.frame(uniform(rng, 144, 10), 176)
    s.blank(2500)
    s.check_status()
    s.config(zone_width=17, zone_height=3)
    s.frame(uniform(rng, 256, 26), 288)
    s.blank(2500)
    s.check_status()
    s.config(zone_width=19, zone_height=2)
    s.frame(uniform(rng, 288, 17), 320)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    return s


def test_scene_cut(rng):
    s = Script()
    s.config(zone_width=8, zone_height=2, cut_zone_threshold=300, cut_count_threshold=20)
    s.frame(gradient_frame(64, 8, 100, 400), 96)
    s.blank(2500)
    s.frame(gradient_frame(64, 8, 110, 400), 96)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    s.frame(gradient_frame(64, 8, 3000, 1000), 96)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    s.frame(gradient_frame(64, 8, 3000, 1000), 96)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    s.frame(gradient_frame(64, 8, 200, 300), 96)
    s.blank(2500)
    s.check_curve()
    s.check_status()
    return s


def test_filter(rng):
    s = Script()
    s.config(zone_width=16, zone_height=4, cut_count_threshold=200, gain_low=1500, gain_high=9000)
    for strength in (64, 64, 200, 300, 0, 256):
        s.config(filter_strength=strength)
        s.frame(uniform(rng, 48, 6, rng.randrange(2000), 4095), 80)
        s.blank(2500)
        s.check_curve()
        s.check_status()
    s.config(gain_low=12000, gain_high=800)
    s.frame(uniform(rng, 48, 6), 80)
    s.blank(2500)
    s.check_curve()
    return s


def test_linked(rng):
    s = Script()
    s.config(linked=1, zone_width=16, zone_height=2)
    s.access_idle()
    for cut in (0, 1, 0):
        pixels = uniform(rng, 64, 8, 0, rng.randrange(1000, 4096))
        partner = [rng.randrange(0, 40) for _ in range(stats.HIST_BINS)]
        s.frame(pixels, 96, link_cut=cut, partner=partner)
        s.link()
        s.blank(4000)
        s.check_idle()
        s.check_curve()
        s.check_status()
    s.access_idle()
    return s


def test_blanking(rng):
    s = Script()
    s.config(zone_width=8, zone_height=1, cut_count_threshold=200)
    s.frame(uniform(rng, 16, 3), 1000)
    s.blank(2000)
    s.check_idle()
    s.check_curve()
    s.check_status()
    s.frame(uniform(rng, 16, 4), 32)
    s.blank(2000)
    s.check_idle()
    s.check_curve()
    s.frame(uniform(rng, 64, 4), 80, abandon=True)
    abandoned = s.state
    s.blank(150)
    s.frame(uniform(rng, 64, 4), 80)
    s.check_status(abandoned)
    s.blank(2500)
    s.check_idle()
    s.check_curve()
    s.check_status()
    s.config(linked=1)
    s.frame(uniform(rng, 64, 4), 80)
    late = s.state
    s.blank(3000)
    s.frame(uniform(rng, 64, 4), 80, link_cut=1, partner=[5] * stats.HIST_BINS)
    s.check_status(late)
    s.link()
    s.blank(4000)
    s.check_curve()
    s.check_status()
    return s


def bright_bin_line(rng, width):
    """Three pixels in five in bin 40 (Y12 1,280 to 1,311), the rest anywhere."""
    return [rng.randrange(1280, 1312) if rng.random() < 0.6 else rng.randrange(4096) for _ in range(width)]


def test_big_frame(rng):
    s = Script()
    s.config(zone_width=240, zone_height=540)

    # half of 8K, above 2^23 pixels in the frame and in bin 40
    width, height, period = 3840, 4320, 3889
    s.frame([bright_bin_line(rng, width) for _ in range(4)], period, height)

    # a wrapped 23-bit count reads high
    wrapped_mean = stats.frame_mean(s.state.zones, width * height % (1 << 23))
    assert wrapped_mean > s.state.last_mean + 1000

    s.blank(2 * period)
    s.check_idle()
    s.check_curve()
    s.check_status()

    # count restarts after the big frame
    s.frame(uniform(rng, 64, 8), 96)
    s.blank(2500)
    s.check_idle()
    s.check_curve()
    s.check_status()
    return s


TESTS = {
    "streaks": test_streaks,
    "zones": test_zones,
    "scene_cut": test_scene_cut,
    "filter": test_filter,
    "linked": test_linked,
    "blanking": test_blanking,
    "big_frame": test_big_frame,
}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for index, (name, test) in enumerate(TESTS.items()):
        test(random.Random(index + 1)).write(out / f"{name}.hex")


if __name__ == "__main__":
    main()
