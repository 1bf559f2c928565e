"""Frame-level model of the inverse tone mapper, as the top-level testbench sees it."""

from dataclasses import dataclass, field

import numpy as np

import pixel
import ring
import spatial
import stats

# Bench clocks in picoseconds
PIX_PERIOD_PS = 952
RING_PERIOD_PS = 10000

# Specified timing, in pix_clk cycles
MIN_BLANK_CLOCKS = 2000
LINK_GO_LEAD_CLOCKS = 1000

# Output clocks not compared after the pixel reset pin falls, since the outputs need only be
# low from the third clock on
RESET_OUTPUT_CLOCKS = 3

# The model does not follow the synchronizers and the generator cycle by cycle. These bounds,
# in pix_clk cycles, say how late one domain can see an event of the other and how long the
# blanking work takes. The model refuses a stimulus whose result depends on where inside such
# a bound an event falls, except for a configuration switch at a frame start, where it gives
# the frame both possible results.
CROSSING_CLOCKS = 200
ACCESS_CLOCKS = 120
STATUS_CLOCKS = 200
STATS_CLOCKS = 400
BUILD_CLOCKS = 1000

# A ring reset returns the ring side of every crossing to idle, but the acknowledge of a
# transfer that the pixel side has just closed can still reach it after the reset, and
# COMMIT_PENDING can read 1 for 3 ring clocks. The model refuses a STATUS read or a COMMIT
# for 3 ring clocks from its first edge out of reset, which is two ring clocks after the
# first edge that samples ring_rst_n high, so a COMMIT sent as the first frame is taken.
STALE_ACKNOWLEDGE_CLOCKS = 3 * RING_PERIOD_PS // PIX_PERIOD_PS

# HIST_READY is set at most this long after the line timer ends a linked frame, even when
# the frame has met the rewrite of the curve before it
HIST_READY_CLOCKS = 300
MEAN_CLOCKS = 60

# Abandon points of a build, in clocks from the frame's end at the line timer (T after its
# last vi_sol) to the next accepted vi_sof at the pins. A vi_sof at TEST_END_OFFSET reaches
# the generator in the last clock of the scene-cut test. The mean's division ends about 40
# clocks after the test, so the model refuses a vi_sof in MEAN_DOUBT, and phase 2 never
# starts before the 276 clocks of phase 1 have passed.
TEST_END_OFFSET = 286
MEAN_DOUBT = (TEST_END_OFFSET + 20, TEST_END_OFFSET + 60)
REWRITE_OFFSET = TEST_END_OFFSET + 276

# A vi_sof in OVERLAP_OFFSETS, counted as above, meets the rewrite, which runs to its end,
# and the frame it starts is built once the rewrite has ended. REWRITE_END bounds that end,
# which output reads of the new frame can delay. In linked mode the same holds with the
# offsets counted from LINK_GO as the model executes it.
OVERLAP_OFFSETS = (REWRITE_OFFSET + 20, REWRITE_OFFSET + 200)
REWRITE_END = (820, 900)
LINKED_OVERLAP_OFFSETS = (490, 660)
LINKED_REWRITE_END = (720, 800)

CONFIG_ONLY_PIXELS = ("saturation", "highlight_strength", "highlight_knee", "epsilon")
STATUS_ADDRESSES = (ring.ADDR_STATUS, ring.ADDR_FRAME_COUNT, ring.ADDR_SCENE_CUTS,
                    ring.ADDR_LAST_MEAN, ring.ADDR_LAST_MAX, ring.ADDR_OWN_CUT)
RESULT_ADDRESSES = {"frame_count": ring.ADDR_FRAME_COUNT, "scene_cuts": ring.ADDR_SCENE_CUTS,
                    "scene_cut": ring.ADDR_STATUS, "own_cut": ring.ADDR_OWN_CUT,
                    "last_mean": ring.ADDR_LAST_MEAN, "last_max": ring.ADDR_LAST_MAX}
EVENT_BITS = {"short_blank": ring.STATUS_SHORT_BLANK, "link_late": ring.STATUS_LINK_LATE}


class UnsafeStimulus(Exception):
    pass


# Stimulus

@dataclass
class Line:
    start: int
    pixels: list
    sof: bool = False


@dataclass
class PixelReset:
    start: int
    length: int


@dataclass
class RingFrame:
    data: list
    not_before: int = 0
    gaps: tuple = (0, 0, 0, 0)


@dataclass
class RingReset:
    length: int
    not_before: int = 0


@dataclass
class RingIdle:
    length: int
    not_before: int = 0


@dataclass
class Stimulus:
    lines: list = field(default_factory=list)
    pixel_resets: list = field(default_factory=list)
    ring: list = field(default_factory=list)
    end: int = 0


def read_frame(address, hop=0, not_before=0, gaps=(0, 0, 0, 0)):
    return RingFrame(ring.frame_bytes(True, hop, address), not_before, gaps)


def write_frame(address, value, hop=0, not_before=0, gaps=(0, 0, 0, 0)):
    return RingFrame(ring.frame_bytes(False, hop, address, value), not_before, gaps)


# Expected results

@dataclass
class OutputLine:
    start: int
    src_line: int
    sof: bool
    pixels: list
    alternative: list = None


@dataclass
class Expected:
    lines: list = field(default_factory=list)
    ignore: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    ring_end: int = 0
    frames: list = field(default_factory=list)


# Clock conversions

def bench_now(ring_clock):
    """pix_clk edge that the bench drives at the ring_clk falling edge before ring_clock."""
    return (ring_clock * RING_PERIOD_PS - 1) // PIX_PERIOD_PS + 1


def pix_clock_of_ring(ring_clock):
    """First pix_clk rising edge at or after a ring_clk rising edge."""
    time = ring_clock * RING_PERIOD_PS + RING_PERIOD_PS // 2
    return -(-(time - PIX_PERIOD_PS // 2) // PIX_PERIOD_PS)


def ring_pins(commands):
    """ring_* pin values at every ring_clk edge, as the bench's ring process drives them."""
    pins = [(0, 0, 0, 0)]
    for command in commands:
        while bench_now(len(pins)) < command.not_before:
            pins.append((1, 0, 0, 0))
        if isinstance(command, RingReset):
            pins.extend([(0, 0, 0, 0)] * command.length)
            continue
        if isinstance(command, RingIdle):
            pins.extend([(1, 0, 0, 0)] * command.length)
            continue
        for index, value in enumerate(command.data):
            pins.extend([(1, 0, 0, 0)] * command.gaps[index])
            pins.append((1, 1, int(index == 0), value))
    return pins + [(1, 0, 0, 0)] * (ring.RING_LATENCY + 1)


# Per-pixel arithmetic of a whole frame

def frame_luma(rgb):
    return np.asarray(pixel.luma_in((rgb[..., 0], rgb[..., 1], rgb[..., 2])), dtype=np.int64)


def frame_output(rgb, luma, curve, config):
    _, mask = spatial.highlight_mask(luma, config["epsilon"], config["highlight_knee"],
                                     config["highlight_strength"])
    words = np.asarray(curve, dtype=np.int64)[luma >> 4]
    red, green, blue = pixel.pixel_path((rgb[..., 0], rgb[..., 1], rgb[..., 2]), luma, mask, words,
                                        config["saturation"], config["highlight_strength"])
    return (np.asarray(red) << 24) | (np.asarray(green) << 12) | np.asarray(blue)


def stats_config(config):
    return stats.Config(**{name: config[name] for name in stats.Config.__dataclass_fields__})


# Pixel side of the indexed histogram access

class HostAccess:
    def __init__(self, mapper):
        self.mapper = mapper

    def fetch(self, index):
        waiting = self.mapper.waiting
        return 0 if waiting is None else waiting.counts[index]

    def write_partner(self, index, count):
        if self.mapper.waiting is not None:
            self.mapper.waiting.partner[index] = count

    def go(self, cut):
        self.mapper.link_go(cut)


@dataclass
class Frame:
    index: int
    start: int
    rgb: np.ndarray
    luma: np.ndarray = None
    config: dict = None
    output: np.ndarray = None
    alternative: np.ndarray = None
    last_input: int = 0
    input_done: int = None
    output_done: int = None
    next_start: int = None
    period: int = 0
    counts: list = None
    partner: list = None
    cancelled: bool = False
    following: "Frame" = None
    build_from: tuple = None
    overlapped: bool = False


class Mapper:
    """Pixel side, statistics and ring side of one mapper, stepped through time-ordered events."""

    def __init__(self):
        self.block = ring.RingBlock(histogram=HostAccess(self))
        self.state = stats.State()
        self.time = 0
        self.waiting = None
        self.status_busy = []
        self.event_busy = []
        self.status_reads = []
        self.status_clears = []
        self.deferred_events = []
        self.last_commit = None
        self.last_close = None
        self.last_access = None
        self.last_access_address = None
        self.ring_resets = []
        self.quiet_resets = []
        self.open_alternative = None
        self.reset_after_commit = False
        self.overlap_curve = None
        self.wrap_block()

    def wrap_block(self):
        """Note the time of the ring accesses that the model needs to keep apart."""
        block = self.block
        commit = block.commit
        read = block.read
        write = block.write
        ring_reset_begin = block.ring_reset_begin
        ring_reset_end = block.ring_reset_end

        def timed_commit():
            if self.transfer_closing():
                raise UnsafeStimulus(f"commit at clock {self.time} may or may not find the previous transfer open")
            if self.acknowledge_stale():
                raise UnsafeStimulus(f"commit at clock {self.time} may meet the acknowledge of a transfer closed "
                                     "before the ring reset")
            was_open = block.transfer_open
            commit()
            if not was_open:
                self.last_commit = self.time
                self.reset_after_commit = False

        def timed_read(address):
            if address in STATUS_ADDRESSES:
                self.check_status_read(address)
            if address in (ring.ADDR_HIST_OWN_HI, ring.ADDR_HIST_OWN_LO) and self.access_open():
                raise UnsafeStimulus(f"read of the fetched count at clock {self.time} before the fetch is done")
            return read(address)

        def timed_write(address, value):
            if address in (ring.ADDR_HIST_INDEX, ring.ADDR_HIST_PARTNER_LO, ring.ADDR_LINK_GO):
                if self.access_open():
                    raise UnsafeStimulus(f"histogram access at clock {self.time} while the previous one is open")
                self.last_access = self.time
                self.last_access_address = address
            if address == ring.ADDR_STATUS:
                names = {name for name, bit in EVENT_BITS.items() if value >> bit & 1}
                if names:
                    self.status_clears.append((self.time, names))
            write(address, value)

        def timed_ring_reset_begin():
            # The reset is noted before the ring side forgets the transfer it cuts
            if self.last_access is not None and self.time - self.last_access < ACCESS_CLOCKS \
                    and self.last_access_address != ring.ADDR_HIST_INDEX:
                raise UnsafeStimulus(f"ring reset at clock {self.time} may or may not cut the partner store or "
                                     "LINK_GO before the pixel side takes it")
            closing = block.transfer_open or (self.last_close is not None
                                              and self.time < self.last_close + CROSSING_CLOCKS)
            self.ring_resets.append([self.time, None, closing])
            ring_reset_begin()

        def timed_ring_reset_end():
            self.ring_resets[-1][1] = self.time
            ring_reset_end()

        block.commit = timed_commit
        block.read = timed_read
        block.write = timed_write
        block.ring_reset_begin = timed_ring_reset_begin
        block.ring_reset_end = timed_ring_reset_end

    def reset_since(self, time):
        """The last ring reset, as [begin, end, closing], if it began at or after time."""
        if time is not None and self.ring_resets and self.ring_resets[-1][0] >= time:
            return self.ring_resets[-1]
        return None

    def transfer_closing(self):
        """A transfer closed less than CROSSING_CLOCKS ago, and no ring reset has since
        returned the ring side to idle."""
        if self.last_close is None or not self.last_close <= self.time < self.last_close + CROSSING_CLOCKS:
            return False
        return self.reset_since(self.last_close) is None

    def acknowledge_stale(self):
        """Inside the first ring clocks after a ring reset that met an open or closing transfer."""
        if not self.ring_resets:
            return False
        _, end, closing = self.ring_resets[-1]
        return closing and end is not None and end <= self.time < end + STALE_ACKNOWLEDGE_CLOCKS

    def access_open(self):
        """A histogram access started less than ACCESS_CLOCKS ago and not cut by a ring reset."""
        if self.last_access is None or self.time - self.last_access >= ACCESS_CLOCKS:
            return False
        return self.reset_since(self.last_access) is None

    # Status as the ring side reads it

    def busy(self, start, end, addresses=STATUS_ADDRESSES, modelled=0):
        """Status registers in addresses may change from start, and reach the ring side by end.
        The model's own change, at clock modelled, is on the ring side at once."""
        if addresses:
            self.status_busy.append((start, max(end + STATUS_CLOCKS, modelled), tuple(addresses)))

    def set_status(self, start, end, **values):
        self.busy(start, end)
        self.block.set_status(**values)

    def check_status_reads(self):
        """Windows are known only once the build or the event behind them is modelled, which can
        be later than a read inside them, so reads and clears are checked at the end of the run."""
        for time, address in self.status_reads:
            for start, end, addresses in self.status_busy:
                if address in addresses and start <= time <= end:
                    raise UnsafeStimulus(f"read of register {address:#04x} at clock {time} while status changes "
                                         f"({start}..{end})")
            for start, end, name in self.event_busy:
                if address == ring.ADDR_STATUS and start <= time <= end:
                    raise UnsafeStimulus(f"status read at clock {time} while a {name} event crosses ({start}..{end})")
        # A STATUS bit that the model learns late can fall in the window of a quiet reset
        for start, end in self.quiet_resets:
            late = any(ring.ADDR_STATUS in addresses and busy_start <= end and start <= busy_end
                       for busy_start, busy_end, addresses in self.status_busy)
            for time, address in self.status_reads:
                if late and address == ring.ADDR_STATUS and start <= time <= end:
                    raise UnsafeStimulus(f"status read at clock {time} after a ring reset while status changes")
        for time, names in self.status_clears:
            for start, end, name in self.event_busy:
                if name in names and start <= time <= end:
                    raise UnsafeStimulus(f"{name} clear at clock {time} while an event crosses ({start}..{end})")

    def check_status_read(self, address):
        self.status_reads.append((self.time, address))
        if address == ring.ADDR_STATUS:
            if self.transfer_closing():
                raise UnsafeStimulus(f"status read at clock {self.time} while a transfer may be closing")
            if self.access_open():
                raise UnsafeStimulus(f"status read at clock {self.time} while a histogram access may be closing")
            if self.acknowledge_stale():
                raise UnsafeStimulus(f"status read at clock {self.time} may see COMMIT_PENDING of a transfer "
                                     "closed before the ring reset")

    def status_of_state(self):
        names = ("frame_count", "scene_cuts", "scene_cut", "own_cut", "last_mean", "last_max")
        return {name: getattr(self.state, name) for name in names}

    # Pixel-side events

    def pixel_reset_begin(self, frames):
        self.block.pixel_reset_begin()
        self.state = stats.State()
        self.waiting = None
        self.open_alternative = None
        self.overlap_curve = None
        self.deferred_events = []
        for frame in frames:
            frame.cancelled = True

    def pixel_reset_end(self):
        self.block.pixel_reset_end()
        self.last_close = self.time
        self.set_status(self.time, self.time + CROSSING_CLOCKS, hist_ready=0, **self.status_of_state())

    def ring_reset_begin(self):
        """The ring side's status copy reads 0 until the first status transfer after the reset.
        STATUS is held only if that transfer can change one of its bits."""
        levels = self.block.pixel_status
        if levels["scene_cut"] or levels["hist_ready"]:
            self.busy(self.time, self.time + CROSSING_CLOCKS)
        else:
            self.busy(self.time, self.time + CROSSING_CLOCKS,
                      tuple(address for address in STATUS_ADDRESSES if address != ring.ADDR_STATUS))
            self.quiet_resets.append((self.time, self.time + CROSSING_CLOCKS + STATUS_CLOCKS))
        if self.last_commit is not None and self.time - self.last_commit < CROSSING_CLOCKS:
            self.reset_after_commit = True

    def start_frame(self, frame):
        for name in self.deferred_events:
            self.block.status_event(name)
        self.deferred_events = []
        if self.waiting is not None:
            self.finish_linked(None, frame.start)

        before = dict(self.block.active)
        commit_near = self.last_commit is not None and frame.start - CROSSING_CLOCKS < self.last_commit <= frame.start
        was_open = self.block.transfer_open
        config = self.block.sof()
        if was_open and not self.block.transfer_open:
            self.last_close = frame.start
        # A transfer that a ring reset may have cut stays in doubt until a later one is
        # applied, one that lands next to the frame start only for this frame
        alternative = None
        if config != before:
            self.open_alternative = before if self.reset_after_commit else None
            if commit_near:
                alternative = before
        self.reset_after_commit = False
        if alternative is None:
            alternative = self.open_alternative
        if alternative is not None:
            changed = [name for name in config if config[name] != alternative[name]]
            if any(name not in CONFIG_ONLY_PIXELS for name in changed):
                raise UnsafeStimulus(f"frame at clock {frame.start} may start with either of two sets, differing in {changed}")
            if not changed:
                alternative = None

        # The frame's own status changes, from its count at the line timer's end to the wait in
        # linked mode, or to the next frame that cuts it short. Outside linked mode the build
        # gives the windows of its results.
        frame.config = config
        if frame.input_done is not None and config["linked"]:
            end = frame.input_done + HIST_READY_CLOCKS + MEAN_CLOCKS
            end = min(end, frame.next_start or end)
            self.busy(frame.input_done, end)
        elif frame.input_done is not None:
            built = None if frame.output_done is None else max(frame.output_done + 1, frame.input_done + STATS_CLOCKS)
            self.busy(frame.input_done, built or float("inf"), (ring.ADDR_FRAME_COUNT,))

        curve = self.state.curve_words()
        frame.luma = frame_luma(frame.rgb)
        frame.output = frame_output(frame.rgb, frame.luma, curve, config)
        if alternative is not None:
            frame.alternative = frame_output(frame.rgb, frame.luma, curve, alternative)

        # A frame that meets the rewrite can see the old curve or the new one
        if self.overlap_curve is not None:
            if alternative is not None:
                raise UnsafeStimulus(f"frame at clock {frame.start} meets a rewrite and a configuration change")
            frame.alternative = frame_output(frame.rgb, frame.luma, self.overlap_curve, config)
            self.overlap_curve = None

    def frame_ready(self, frame):
        """Statistics drained: in linked mode the generator waits for the host."""
        if not frame.config["linked"] or self.cut_short(frame):
            return
        settings = stats_config(frame.config)
        zones = stats.zone_stats(frame.luma.tolist(), settings)
        own_cut, _ = stats.scene_cut(zones, self.state.zones, settings)
        frame.counts = stats.histogram(frame.luma.tolist())
        frame.partner = [0] * stats.HIST_BINS
        self.waiting = frame

        # The wait follows the count, the scene-cut test and the mean
        self.set_status(frame.last_input, self.time, hist_ready=1, own_cut=own_cut,
                        frame_count=(self.state.frame_count + 1) & 0xFFFF, last_max=max(m for _, m in zones),
                        last_mean=stats.frame_mean(zones, sum(frame.counts)))

    def cut_short(self, frame):
        """The next frame started before the statistics were drained."""
        return frame.next_start is not None and frame.next_start <= frame.input_done + STATS_CLOCKS

    def abandon_point(self, frame):
        """Where the next vi_sof cuts the frame's build short, 0 if it comes after the build or
        during its rewrite. The build starts at the frame's end, or when a rewrite it met ends."""
        if frame.next_start is None or frame.next_start - frame.last_input - 1 >= max(MIN_BLANK_CLOCKS, 2 * frame.period):
            return 0
        points = {self.abandon_at(frame, frame.next_start - start) for start in frame.build_from}
        if len(points) > 1:
            raise UnsafeStimulus(f"frame at {frame.next_start} meets the build of the frame at {frame.start} "
                                 "at a point that depends on when the rewrite before it ended")
        point = points.pop()
        frame.overlapped = point is None
        return point or 0

    def abandon_at(self, frame, offset):
        """Abandon point of a vi_sof offset clocks after the build starts, None for the rewrite."""
        if offset < TEST_END_OFFSET:
            return stats.ABANDON_BEFORE_TEST
        if offset < MEAN_DOUBT[0]:
            return stats.ABANDON_AFTER_TEST
        if offset < MEAN_DOUBT[1]:
            raise UnsafeStimulus(f"frame at {frame.next_start} may come before or after the mean of the frame at "
                                 f"{frame.start} is divided")
        if offset < REWRITE_OFFSET or frame.config["linked"]:
            return stats.ABANDON_AFTER_MEAN
        if OVERLAP_OFFSETS[0] <= offset <= OVERLAP_OFFSETS[1]:
            return None
        raise UnsafeStimulus(f"blanking after the frame at {frame.start} is short, but not short enough to be "
                             "sure that the rewrite has not started")

    def overlap(self, frame, ends, old_curve):
        """The next frame met the rewrite of this one, which ended within ends."""
        self.overlap_curve = old_curve
        following = frame.following
        if following is not None and following.input_done is not None:
            following.build_from = tuple(max(following.input_done, end) for end in ends)

    def event(self, frame, linked):
        """Every abandon and every overlap is an event, whatever the one before it was. It comes
        with the next frame's vi_sof, which the model can reach after the build."""
        name = "link_late" if linked else "short_blank"
        if not (getattr(self.state, name) or frame.overlapped):
            return
        start = self.time if frame.next_start is None else frame.next_start
        self.event_busy.append((start, max(start + STATUS_CLOCKS, self.time), name))
        if self.time < start:
            self.deferred_events.append(name)
        else:
            self.block.status_event(name)

    def build(self, frame):
        linked = frame.config["linked"]
        if linked and not self.cut_short(frame):
            return
        abandon = self.abandon_point(frame)
        old_curve = self.state.curve_words()
        before = self.status_of_state()
        self.state, _ = stats.run_frame(frame.luma.tolist(), stats_config(frame.config), self.state, abandon=abandon)
        if linked:
            end = frame.next_start if abandon else max(self.time, frame.build_from[1] + STATS_CLOCKS) + BUILD_CLOCKS
            self.set_status(frame.input_done, end, hist_ready=0, **self.status_of_state())
        else:
            # The count changes at the frame's end and the results by the end of the mean, or
            # at the vi_sof that abandons the build. Only registers whose value changes are held.
            after = self.status_of_state()
            end = frame.next_start if abandon else frame.build_from[1] + MEAN_DOUBT[1]
            changed = {RESULT_ADDRESSES[name] for name in after if after[name] != before[name]}
            self.busy(frame.input_done, end, changed, modelled=self.time)
            self.block.set_status(**after)
        self.event(frame, linked)
        if frame.overlapped:
            self.overlap(frame, tuple(frame.build_from[0] + end for end in REWRITE_END), old_curve)

    def link_go(self, cut):
        frame = self.waiting
        if frame is None:
            return
        if frame.next_start is not None and self.time + CROSSING_CLOCKS > frame.next_start - LINK_GO_LEAD_CLOCKS:
            offset = frame.next_start - self.time
            if not LINKED_OVERLAP_OFFSETS[0] <= offset <= LINKED_OVERLAP_OFFSETS[1]:
                raise UnsafeStimulus(f"LINK_GO at clock {self.time} is too close to the frame at {frame.next_start}")
            frame.overlapped = True
        self.finish_linked(cut, self.time + BUILD_CLOCKS)

    def finish_linked(self, cut, end):
        frame = self.waiting
        self.waiting = None
        abandon = self.abandon_point(frame) if cut is None else 0
        old_curve = self.state.curve_words()
        self.state, _ = stats.run_frame(frame.luma.tolist(), stats_config(frame.config), self.state,
                                        partner=frame.partner, link_cut=cut, abandon=abandon)
        self.set_status(self.time, end, hist_ready=0, **self.status_of_state())
        self.event(frame, True)
        if frame.overlapped:
            self.overlap(frame, tuple(self.time + end for end in LINKED_REWRITE_END), old_curve)


class Node(ring.RingNode):
    """Ring node that also lists the value of every read addressed to this block."""

    def __init__(self, block, reads):
        super().__init__(block)
        self.reads = reads

    def byte(self, valid, start, data):
        out = super().byte(valid, start, data)
        if valid and self.position == 3 and self.target and self.read_frame:
            self.reads.append(self.value)
        return out


# Frames as the input timing accepts them

def accepted_frames(timing, rgb_by_clock):
    starts = timing["sof_accepted"]
    frames = []
    for index, image in enumerate(spatial.collect_frames(timing, rgb_by_clock)):
        frames.append(Frame(index, starts[index], image))
    taken = np.nonzero(timing["accepted"])[0]
    for frame in frames:
        clocks = taken[timing["in_frame"][taken] == frame.index]
        frame.last_input = int(clocks[-1])
        frame.period = int(timing["line_period"][frame.last_input])
        done = [t for t in timing["in_frame_done"] if t > frame.last_input]
        if done and (frame.index + 1 == len(frames) or done[0] < starts[frame.index + 1]):
            frame.input_done = done[0]
        last = [o for o in timing["out_frame_done"] if timing["frame"][o] == frame.index]
        frame.output_done = last[0] if last else None
    for frame, following in zip(frames, frames[1:]):
        frame.next_start = following.start
        frame.following = following
    for frame in frames:
        if frame.input_done is not None:
            frame.build_from = (frame.input_done, frame.input_done)
    return frames


def run(stimulus, depth):
    """Expected output lines, ring read values and ignore windows of one bench run."""
    clocks = stimulus.end + depth + 1
    valid = np.zeros(clocks, dtype=bool)
    sol = np.zeros(clocks, dtype=bool)
    sof = np.zeros(clocks, dtype=bool)
    rst_n = np.ones(clocks, dtype=bool)
    rgb = np.zeros((clocks, 3), dtype=np.int64)
    line_at = {}
    for index, line in enumerate(stimulus.lines):
        end = line.start + len(line.pixels)
        if valid[line.start:end].any():
            raise UnsafeStimulus(f"line at clock {line.start} overlaps another")
        valid[line.start:end] = True
        sol[line.start] = True
        sof[line.start] = line.sof
        rgb[line.start:end] = line.pixels
        line_at[line.start] = index
    rst_n[0] = False
    for reset in stimulus.pixel_resets:
        rst_n[reset.start:reset.start + reset.length] = False

    timing = spatial.video_timing(valid, sol, sof, rst_n, depth)
    frames = accepted_frames(timing, rgb)

    # Pixel-side events in time order; the rank orders events of one clock
    events = []
    falling = np.nonzero(~rst_n[1:] & rst_n[:-1])[0] + 1
    rising = np.nonzero(rst_n[1:] & ~rst_n[:-1])[0] + 1
    for t in falling:
        events.append((int(t), 0, "reset_begin", None))
    for t in rising:
        events.append((int(t), 1, "reset_end", None))
    for frame in frames:
        events.append((frame.start, 2, "frame", frame))
        if frame.input_done is not None:
            events.append((frame.input_done + HIST_READY_CLOCKS, 3, "ready", frame))
        if frame.output_done is not None:
            events.append((max(frame.output_done + 1, frame.input_done + STATS_CLOCKS), 4, "build", frame))
    events.sort(key=lambda event: (event[0], event[1]))

    mapper = Mapper()
    mapper.block.pixel_reset_begin()
    pins = ring_pins(stimulus.ring)
    expected = Expected(ring_end=len(pins))
    node = Node(mapper.block, expected.reads)
    open_frames = []

    def pixel_event(time, kind, frame):
        mapper.time = time
        if kind == "reset_begin":
            mapper.pixel_reset_begin(open_frames)
            open_frames.clear()
        elif kind == "reset_end":
            mapper.pixel_reset_end()
        elif frame.cancelled:
            return
        elif kind == "frame":
            open_frames.append(frame)
            mapper.start_frame(frame)
        elif kind == "ready":
            mapper.frame_ready(frame)
        elif kind == "build":
            mapper.build(frame)
            open_frames.remove(frame)

    for ring_clock, (ring_rst_n, ring_valid, ring_start, ring_data) in enumerate(pins):
        time = pix_clock_of_ring(ring_clock)
        while events and events[0][0] <= time:
            when, _, kind, frame = events.pop(0)
            pixel_event(when, kind, frame)
        mapper.time = time
        in_reset = mapper.block.ring_in_reset
        node.clock(ring_rst_n, ring_valid, ring_start, ring_data)
        if mapper.block.ring_in_reset and not in_reset:
            mapper.ring_reset_begin()
    for when, _, kind, frame in events:
        pixel_event(when, kind, frame)
    mapper.check_status_reads()

    expected.lines = output_lines(timing, frames, line_at, stimulus.end)
    expected.ignore.append((1, RESET_OUTPUT_CLOCKS - 1))
    for t in falling:
        expected.ignore.append((int(t), RESET_OUTPUT_CLOCKS))
    expected.frames = frames
    check_line_timing(expected.lines, frames, timing, stimulus, depth)
    return expected


def output_lines(timing, frames, line_at, end):
    lines = []
    valid = timing["valid"]
    clocks = np.nonzero(valid[:end + 1])[0]
    index = 0
    while index < len(clocks):
        start = clocks[index]
        if not timing["sol"][start]:
            raise UnsafeStimulus(f"output pixel at clock {start} without a start of line")
        stop = index + 1
        while stop < len(clocks) and clocks[stop] == clocks[stop - 1] + 1 and not timing["sol"][clocks[stop]]:
            stop += 1
        frame = frames[timing["frame"][start]]
        y = int(timing["y"][start])
        xs = timing["x"][clocks[index:stop]]
        pixels = [int(value) for value in frame.output[y, xs]]
        other = None
        if frame.alternative is not None:
            other = [int(value) for value in frame.alternative[y, xs]]
        source = source_line(timing, frame.index, y, line_at)
        lines.append(OutputLine(int(start), source, bool(timing["sof"][start]), pixels, other))
        index = stop
    return lines


def source_line(timing, frame, y, line_at):
    taken = (timing["in_frame"] == frame) & (timing["in_y"] == y) & (timing["in_x"] == 0) & timing["accepted"]
    return line_at[int(np.nonzero(taken)[0][0])]


def check_line_timing(lines, frames, timing, stimulus, depth):
    """Output line y carries the timing of input line y + 1, the last line one period after its own."""
    for line in lines:
        if len(line.pixels) != len(stimulus.lines[line.src_line].pixels):
            continue
        following = line.src_line + 1
        source = stimulus.lines[line.src_line]
        if following < len(stimulus.lines) and not stimulus.lines[following].sof \
                and stimulus.lines[following].start - source.start <= spatial.MAX_LINE_PERIOD:
            reference = stimulus.lines[following].start
        else:
            frame = frames[timing["frame"][line.start]]
            reference = source.start + frame.period
        if line.start != reference + depth:
            raise UnsafeStimulus(f"output line at clock {line.start} does not follow its reference line at {reference}")
