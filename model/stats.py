"""Bit-exact frame model of the luma statistics and the curve generator."""

from dataclasses import dataclass, field, replace

HIST_BINS = 128
ZONE_COLUMNS = 16
ZONE_ROWS = 8
ZONES = ZONE_COLUMNS * ZONE_ROWS
CURVE_WORDS = 256
UNIT_GAIN = 1024

# Where the next vi_sof cuts a build short, before phase 2 (True counts as the first)
ABANDON_BEFORE_TEST = 1
ABANDON_AFTER_TEST = 2
ABANDON_AFTER_MEAN = 3

COUNT_BITS = 24
ZONE_SUM_MAX = (1 << 44) - 1
MEAN_SUM_MAX = (1 << 36) - 1
RECIPROCAL_DIVIDEND = (1 << 33) - 1


@dataclass
class Config:
    linked: int = 0
    zone_width: int = 240
    zone_height: int = 270
    filter_strength: int = 64
    cut_zone_threshold: int = 512
    cut_count_threshold: int = 32
    gain_low: int = 2048
    gain_high: int = 10240


@dataclass
class State:
    """What the block keeps from one frame to the next.

    No frame tags are kept. The counts and zone sums of every frame start from zero, and
    the last frame's zones are those of the last accepted frame. The RTL gives the same
    after a pause of any length without a phase 1, since its frame-tag scrub keeps a word
    written 256 or more frames earlier from counting as current or as the last frame's.
    """
    values: list = field(default_factory=lambda: [UNIT_GAIN] * CURVE_WORDS)
    slopes: list = field(default_factory=lambda: [0] * CURVE_WORDS)
    top: int = UNIT_GAIN
    zones: list = field(default_factory=lambda: [(0, 0)] * ZONES)
    frame_count: int = 0
    scene_cuts: int = 0
    scene_cut: int = 0
    own_cut: int = 0
    last_mean: int = 0
    last_max: int = 0
    short_blank: int = 0
    link_late: int = 0

    def curve_words(self):
        return [((v & 0xFFFF) << 16) | (s & 0xFFFF) for v, s in zip(self.values, self.slopes)]


def zone_geometry(cfg):
    return max(8, cfg.zone_width), max(1, cfg.zone_height)


def histogram(frame):
    counts = [0] * HIST_BINS
    for line in frame:
        for y in line:
            counts[y >> 5] += 1
    return counts


def zone_stats(frame, cfg):
    """Sum and maximum per zone, list indexed by row * 16 + column."""
    zone_width, zone_height = zone_geometry(cfg)
    sums = [0] * ZONES
    maxima = [0] * ZONES
    for row_index, line in enumerate(frame):
        row = min(row_index // zone_height, ZONE_ROWS - 1)
        for x, y in enumerate(line):
            zone = row * ZONE_COLUMNS + min(x // zone_width, ZONE_COLUMNS - 1)
            sums[zone] = min(ZONE_SUM_MAX, sums[zone] + y)
            maxima[zone] = max(maxima[zone], y)
    return list(zip(sums, maxima))


def scene_cut(now, last, cfg):
    """Own scene-cut decision and the number of changed zones."""
    zone_width, zone_height = zone_geometry(cfg)
    limit = cfg.cut_zone_threshold * zone_width * zone_height
    changed = sum(1 for (a, _), (b, _) in zip(now, last) if abs(a - b) > limit)
    return int(changed >= cfg.cut_count_threshold), changed


def frame_mean(now, pixels):
    total = 0
    for zone_sum, _ in now:
        total = min(MEAN_SUM_MAX, total + min(zone_sum, MEAN_SUM_MAX))
    if pixels == 0:
        return 0
    return min(4095, total // pixels)


def boundary_gains(counts, cfg):
    """Gains at the 257 segment boundaries from the bin counts.

    The cdf is normalised by one reciprocal of the pixel count N.  N is shifted
    left by s until bit 31 is set, its top 17 bits Nh give R = (2^33 - 1) // Nh,
    and each cdf value c gives C = (((c << s) >> 15) * R) >> 17, below 65536.
    """
    total = sum(counts)
    shift = 31 - (total.bit_length() - 1) if total else 31
    reciprocal = RECIPROCAL_DIVIDEND // (total << shift >> 15) if total else 0
    delta = cfg.gain_high - cfg.gain_low
    even = []
    cdf = 0
    for count in counts:
        fraction = (((cdf << shift) >> 15) * reciprocal) >> 17
        square = (fraction * fraction) >> 16
        even.append(cfg.gain_low + ((delta * square) >> 16))
        cdf += count
    even.append(cfg.gain_high)
    gains = []
    for b in range(HIST_BINS):
        gains.append(even[b])
        gains.append((even[b] + even[b + 1]) >> 1)
    gains.append(even[HIST_BINS])
    return gains


def filter_gains(gains, old, strength, cut):
    """Frame-to-frame filter, old[i] from the curve words and old[256] = top."""
    weight = 256 if cut else min(strength, 256)
    return [o + (((g - o) * weight) >> 8) for g, o in zip(gains, old)]


def saturate16(value):
    return max(-32768, min(32767, value))


def build_curve(gains_filtered):
    values = gains_filtered[:CURVE_WORDS]
    slopes = [saturate16(gains_filtered[i + 1] - gains_filtered[i]) for i in range(CURVE_WORDS)]
    return values, slopes


def run_frame(frame, cfg, state, partner=None, link_cut=None, abandon=0):
    """One frame through the statistics and the generator.

    partner: the other mapper's bin counts in linked mode, link_cut the combined
    scene-cut bit written with LINK_GO (None: LINK_GO never came).
    abandon: where the next vi_sof cut the build short, so that the curve is kept. Before
    the end of the scene-cut test nothing of the frame is reported. After it OWN_CUT,
    LAST_MAX and, outside linked mode, SCENE_CUT and SCENE_CUTS are, and LAST_MEAN only
    once its division has finished. A linked frame without LINK_GO counts as abandoned
    after the mean unless told otherwise.
    """
    new = replace(state, values=list(state.values), slopes=list(state.slopes))
    now = zone_stats(frame, cfg)
    counts = histogram(frame)
    pixels = sum(counts)
    new.frame_count = (state.frame_count + 1) & 0xFFFF
    new.zones = now
    if cfg.linked and link_cut is None and not abandon:
        abandon = ABANDON_AFTER_MEAN
    if abandon:
        new.short_blank = 0 if cfg.linked else 1
        new.link_late = 1 if cfg.linked else 0
        if abandon >= ABANDON_AFTER_TEST:
            own_cut, _ = scene_cut(now, state.zones, cfg)
            new.own_cut = own_cut
            new.last_max = max(m for _, m in now)
            if not cfg.linked:
                new.scene_cut = own_cut
                new.scene_cuts = (state.scene_cuts + own_cut) & 0xFFFF
        if abandon >= ABANDON_AFTER_MEAN:
            new.last_mean = frame_mean(now, pixels)
        return new, counts
    own_cut, _ = scene_cut(now, state.zones, cfg)
    cut = link_cut if cfg.linked else own_cut
    new.own_cut = own_cut
    new.scene_cut = cut
    new.scene_cuts = (state.scene_cuts + cut) & 0xFFFF
    new.last_max = max(m for _, m in now)
    new.last_mean = frame_mean(now, pixels)
    if cfg.linked:
        counts = [a + b for a, b in zip(counts, partner)]
    gains = boundary_gains(counts, cfg)
    filtered = filter_gains(gains, state.values + [state.top], cfg.filter_strength, cut)
    new.values, new.slopes = build_curve(filtered)
    new.top = filtered[CURVE_WORDS]
    new.short_blank = 0
    new.link_late = 0
    return new, counts
