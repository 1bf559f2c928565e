diff -ruN a/model/itm.py b/model/itm.py
--- a/model/itm.py
+++ b/model/itm.py
@@ -31,7 +31,15 @@
 STATUS_CLOCKS = 200
 STATS_CLOCKS = 400
 BUILD_CLOCKS = 1000
-ABANDON_CLOCKS = 300
+
+# Abandon points of a build, in clocks from the frame's end at the line timer (T after its
+# last vi_sol) to the next accepted vi_sof at the pins. A vi_sof at TEST_END_OFFSET reaches
+# the generator in the last clock of the scene-cut test. The mean's division ends about 40
+# clocks after the test, so the model refuses a vi_sof in MEAN_DOUBT, and phase 2 never
+# starts before the 276 clocks of phase 1 have passed.
+TEST_END_OFFSET = 286
+MEAN_DOUBT = (TEST_END_OFFSET + 20, TEST_END_OFFSET + 60)
+REWRITE_OFFSET = TEST_END_OFFSET + 276
 
 CONFIG_ONLY_PIXELS = ("saturation", "highlight_strength", "highlight_knee", "epsilon")
 STATUS_ADDRESSES = (ring.ADDR_STATUS, ring.ADDR_FRAME_COUNT, ring.ADDR_SCENE_CUTS,
@@ -318,9 +326,12 @@
                 alternative = None
 
         # The frame's own status changes, from its count at the line timer's end to its build,
-        # which in linked mode waits for LINK_GO
+        # which in linked mode waits for LINK_GO, or to the next frame that cuts it short
+        frame.config = config
         if frame.input_done is not None:
-            if config["linked"]:
+            if self.abandon_point(frame):
+                end = frame.next_start
+            elif config["linked"]:
                 end = frame.input_done + STATS_CLOCKS
             else:
                 last = frame.output_done if frame.output_done is not None else frame.input_done
@@ -328,7 +339,6 @@
             self.status_busy.append((frame.input_done, end + STATUS_CLOCKS))
 
         curve = self.state.curve_words()
-        frame.config = config
         frame.luma = frame_luma(frame.rgb)
         frame.output = frame_output(frame.rgb, frame.luma, curve, config)
         if alternative is not None:
@@ -336,7 +346,7 @@
 
     def frame_ready(self, frame):
         """Statistics drained: in linked mode the generator waits for the host."""
-        if not frame.config["linked"]:
+        if not frame.config["linked"] or self.cut_short(frame):
             return
         settings = stats_config(frame.config)
         own_cut, _ = stats.scene_cut(stats.zone_stats(frame.luma.tolist(), settings), self.state.zones, settings)
@@ -345,21 +355,38 @@
         self.waiting = frame
         self.set_status(frame.last_input, self.time, hist_ready=1, own_cut=own_cut)
 
+    def cut_short(self, frame):
+        """The next frame started before the statistics were drained."""
+        return frame.next_start is not None and frame.next_start <= frame.input_done + STATS_CLOCKS
+
+    def abandon_point(self, frame):
+        """Where the next vi_sof cuts the frame's build short, 0 if it comes after the build."""
+        if frame.next_start is None or frame.next_start - frame.last_input - 1 >= max(MIN_BLANK_CLOCKS, 2 * frame.period):
+            return 0
+        offset = frame.next_start - frame.input_done
+        if offset < TEST_END_OFFSET:
+            return stats.ABANDON_BEFORE_TEST
+        if offset < MEAN_DOUBT[0]:
+            return stats.ABANDON_AFTER_TEST
+        if offset < MEAN_DOUBT[1]:
+            raise UnsafeStimulus(f"frame at {frame.next_start} may come before or after the mean of the frame at "
+                                 f"{frame.start} is divided")
+        if offset < REWRITE_OFFSET or frame.config["linked"]:
+            return stats.ABANDON_AFTER_MEAN
+        raise UnsafeStimulus(f"blanking after the frame at {frame.start} is short, but not short enough to be "
+                             "sure that the rewrite has not started")
+
     def build(self, frame):
-        if frame.config["linked"]:
+        linked = frame.config["linked"]
+        if linked and not self.cut_short(frame):
             return
-        minimum = max(MIN_BLANK_CLOCKS, 2 * frame.period)
-        abandon = False
-        if frame.next_start is not None:
-            blank = frame.next_start - frame.last_input - 1
-            if blank < ABANDON_CLOCKS:
-                abandon = True
-            elif blank < minimum:
-                raise UnsafeStimulus(f"blanking of {blank} clocks after the frame at {frame.start} is short, "
-                                     "but not short enough to be sure that the build was not started")
+        abandon = self.abandon_point(frame)
         self.state, _ = stats.run_frame(frame.luma.tolist(), stats_config(frame.config), self.state, abandon=abandon)
         end = frame.next_start if abandon else self.time + BUILD_CLOCKS
-        self.set_status(frame.input_done, end, short_blank=self.state.short_blank, **self.status_of_state())
+        if linked:
+            self.set_status(frame.input_done, end, hist_ready=0, link_late=self.state.link_late, **self.status_of_state())
+        else:
+            self.set_status(frame.input_done, end, short_blank=self.state.short_blank, **self.status_of_state())
 
     def link_go(self, cut):
         frame = self.waiting
@@ -372,8 +399,9 @@
     def finish_linked(self, cut, end):
         frame = self.waiting
         self.waiting = None
+        abandon = self.abandon_point(frame) if cut is None else 0
         self.state, _ = stats.run_frame(frame.luma.tolist(), stats_config(frame.config), self.state,
-                                        partner=frame.partner, link_cut=cut)
+                                        partner=frame.partner, link_cut=cut, abandon=abandon)
         self.set_status(self.time, end, hist_ready=0, link_late=self.state.link_late, **self.status_of_state())
 
 
diff -ruN a/model/stats.py b/model/stats.py
--- a/model/stats.py
+++ b/model/stats.py
@@ -9,6 +9,11 @@
 CURVE_WORDS = 256
 UNIT_GAIN = 1024
 
+# Where the next vi_sof cuts a build short, before phase 2 (True counts as the first)
+ABANDON_BEFORE_TEST = 1
+ABANDON_AFTER_TEST = 2
+ABANDON_AFTER_MEAN = 3
+
 COUNT_BITS = 24
 ZONE_SUM_MAX = (1 << 44) - 1
 MEAN_SUM_MAX = (1 << 36) - 1
@@ -29,7 +34,13 @@
 
 @dataclass
 class State:
-    """What the block keeps from one frame to the next."""
+    """What the block keeps from one frame to the next.
+
+    No frame tags are kept. The counts and zone sums of every frame start from zero, and
+    the last frame's zones are those of the last accepted frame. The RTL gives the same
+    after a pause of any length without a phase 1, since its frame-tag scrub keeps a word
+    written 256 or more frames earlier from counting as current or as the last frame's.
+    """
     values: list = field(default_factory=lambda: [UNIT_GAIN] * CURVE_WORDS)
     slopes: list = field(default_factory=lambda: [0] * CURVE_WORDS)
     top: int = UNIT_GAIN
@@ -133,14 +144,16 @@
     return values, slopes
 
 
-def run_frame(frame, cfg, state, partner=None, link_cut=None, abandon=False):
+def run_frame(frame, cfg, state, partner=None, link_cut=None, abandon=0):
     """One frame through the statistics and the generator.
 
     partner: the other mapper's bin counts in linked mode, link_cut the combined
     scene-cut bit written with LINK_GO (None: LINK_GO never came).
-    abandon: the next vi_sof arrived before phase 2 started, so the curve is
-    kept.  Status from the scene-cut test is then not updated either, since the
-    tests only abandon with blanking far shorter than that test.
+    abandon: where the next vi_sof cut the build short, so that the curve is kept. Before
+    the end of the scene-cut test nothing of the frame is reported. After it OWN_CUT,
+    LAST_MAX and, outside linked mode, SCENE_CUT and SCENE_CUTS are, and LAST_MEAN only
+    once its division has finished. A linked frame without LINK_GO counts as abandoned
+    after the mean unless told otherwise.
     """
     new = replace(state, values=list(state.values), slopes=list(state.slopes))
     now = zone_stats(frame, cfg)
@@ -148,14 +161,19 @@
     pixels = sum(counts)
     new.frame_count = (state.frame_count + 1) & 0xFFFF
     new.zones = now
-    linked_late = cfg.linked and link_cut is None
-    if abandon or linked_late:
+    if cfg.linked and link_cut is None and not abandon:
+        abandon = ABANDON_AFTER_MEAN
+    if abandon:
         new.short_blank = 0 if cfg.linked else 1
         new.link_late = 1 if cfg.linked else 0
-        if linked_late and not abandon:
+        if abandon >= ABANDON_AFTER_TEST:
             own_cut, _ = scene_cut(now, state.zones, cfg)
             new.own_cut = own_cut
             new.last_max = max(m for _, m in now)
+            if not cfg.linked:
+                new.scene_cut = own_cut
+                new.scene_cuts = (state.scene_cuts + own_cut) & 0xFFFF
+        if abandon >= ABANDON_AFTER_MEAN:
             new.last_mean = frame_mean(now, pixels)
         return new, counts
     own_cut, _ = scene_cut(now, state.zones, cfg)
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -18,6 +18,7 @@
 OUTPUT_DEPTH = 53
 
 HEADER = "// generated by tests/cases/gen_cases.py, do not edit\n"
+ECO_HEADER = "// generated by tests/cases/gen_cases.py of the ECO copy, do not edit\n"
 
 # Bench command codes
 OP_LINE = 0x01
@@ -62,6 +63,7 @@
         self.last_period = 0
         self.last_width = 0
         self.print_rate = False
+        self.header = HEADER
 
     # Video
 
@@ -114,6 +116,10 @@
                         ring.ADDR_LAST_MAX, ring.ADDR_OWN_CUT):
             self.read(address, at)
 
+    def frame_end(self):
+        """Clock at which the line timer ends the last frame, one period after its last sol."""
+        return self.last_input - self.last_width + 1 + self.last_period
+
     def settled(self):
         """Clock from which the status of the last frame can be read."""
         done = self.last_input - self.last_width + 1 + self.last_period
@@ -206,7 +212,7 @@
     }
     for suffix, lines in files.items():
         with open(str(base) + suffix, "w") as handle:
-            handle.write(HEADER)
+            handle.write(case.header)
             handle.writelines(lines)
 
 
@@ -713,6 +719,240 @@
     return case
 
 
+def bin_colours():
+    """Candidate pixels of every histogram bin: greys and two-level colours."""
+    levels = np.arange(1024)
+    high, low = np.meshgrid(np.arange(0, 1024, 4), np.arange(0, 1024, 16), indexing="ij")
+    high = high.reshape(-1)
+    low = low.reshape(-1)
+    candidates = np.concatenate([np.stack([levels, levels, levels], -1),
+                                 np.stack([high, low, high], -1),
+                                 np.stack([low, high, low], -1)])
+    bins = itm.frame_luma(candidates.reshape(1, -1, 3)).reshape(-1) >> 5
+    return [candidates[bins == b] for b in range(stats.HIST_BINS)]
+
+
+def bin_picture(rng, colours, bins, width):
+    """One line per entry of bins, every pixel of the line in that bin."""
+    return np.array([colours[b][rng.integers(0, len(colours[b]), width)] for b in bins])
+
+
+def scattered(rng, colours, height, width, bins):
+    """Pixels drawn from the given bins at random."""
+    chosen = rng.choice(list(bins), (height, width))
+    return np.array([[colours[b][rng.integers(0, len(colours[b]))] for b in row] for row in chosen])
+
+
+def ramp_picture(rng, height, width):
+    ramp = luma_ramp(rng)
+    return np.array((ramp * (1 + height * width // len(ramp)))[:height * width]).reshape(height, width, 3)
+
+
+def fetch_counts(case, bins, start):
+    """Own count of each bin over the ring while the generator waits in linked mode."""
+    spacing = int(itm.ACCESS_CLOCKS / RING_CLOCK) + 1
+    at = start
+    for index in bins:
+        case.write(ring.ADDR_HIST_INDEX, index, at)
+        at = 0
+        case.idle(spacing - 2)
+        case.read(ring.ADDR_HIST_OWN_HI)
+        case.read(ring.ADDR_HIST_OWN_LO)
+
+
+def link_go(case, cut, at):
+    """LINK_GO, and the next frame no earlier than the build needs."""
+    case.write(ring.ADDR_LINK_GO, cut, at)
+    pins = itm.ring_pins(case.stimulus.ring)
+    case.clock = itm.pix_clock_of_ring(len(pins)) + itm.LINK_GO_LEAD_CLOCKS + 2 * itm.CROSSING_CLOCKS
+
+
+def case_long_pause():
+    """More than 256 frames without a phase 1, first in linked mode with the host stopped,
+    then with blanking that abandons every build.
+
+    The first frame of each pause writes bins and zones that none of the next 255 frames
+    touch, so with 8-bit tags and no scrub they would count again in the 257th frame.
+    """
+    case = Case("long_pause", 10)
+    case.header = ECO_HEADER
+    colours = bin_colours()
+    dark = range(3, 16)
+    bright = range(72, 128)
+    case.configure(case.clock - 700, commit=False, linked=1, zone_width=8, zone_height=1, cut_zone_threshold=200,
+                   cut_count_threshold=8, filter_strength=256, highlight_strength=0, gain_low=1024, gain_high=8192)
+
+    # The unlinked first frame takes the reload, the commit links the next ones, and the
+    # first linked frame is built, so that its phase 1 clears every bin
+    start = case.frame(textured(case.rng, 2, 16, 0.5), 32)
+    case.write(COMMIT, 1, start + 300)
+    case.blank()
+    case.frame(scattered(case.rng, colours, 2, 16, dark), 32)
+    link_go(case, 0, case.frame_end() + 600)
+
+    # Host stopped: every wait for LINK_GO ends at the next frame, after the mean
+    case.frame(scattered(case.rng, colours, 8, 64, bright), 80)
+    for _ in range(256):
+        case.clock = case.frame_end() + 420
+        case.frame(scattered(case.rng, colours, 2, 16, dark), 32)
+
+    # The host comes back: every own count, then the build
+    fetch_counts(case, range(stats.HIST_BINS), case.frame_end() + 600)
+    case.read(ring.ADDR_OWN_CUT)
+    link_go(case, 1, 0)
+    case.configure(case.clock - 400, linked=0)
+    case.read_status(case.clock - 200)
+    case.frame(ramp_picture(case.rng, 8, 64), 80)
+    case.blank()
+    case.read_status(case.settled())
+
+    # Blanking below the minimum: every build is abandoned before its scene-cut test ends
+    case.frame(scattered(case.rng, colours, 8, 64, bright), 80)
+    for _ in range(256):
+        case.clock = case.frame_end() + 160
+        case.frame(scattered(case.rng, colours, 2, 16, dark), 32)
+    case.blank()
+    case.read_status(case.settled())
+    case.frame(ramp_picture(case.rng, 8, 64), 80)
+    case.blank()
+    case.read_status(case.settled())
+    return case
+
+
+def case_last_mean():
+    """Builds abandoned by a vi_sof one clock before, in and after the last clock of the
+    scene-cut test, and after the mean, unlinked and linked."""
+    case = Case("last_mean", 11)
+    case.header = ECO_HEADER
+    case.configure(case.clock - 700, commit=False, zone_width=8, zone_height=1, cut_zone_threshold=200,
+                   cut_count_threshold=8, highlight_strength=0)
+    start = case.frame(textured(case.rng, 4, 32, 0.2), 64)
+    case.write(COMMIT, 1, start + 300)
+    case.blank()
+
+    def flat(height, level):
+        return np.clip(level + case.rng.integers(-3, 4, (height, 32, 3)), 0, 1023)
+
+    def abandoned(offset, linked):
+        """A grey frame built, a bright one cut short at offset by a grey one, which is
+        equal to the first in every zone, and the status read in that last frame."""
+        case.frame(flat(10, 500), 100)
+        if linked:
+            link_go(case, 0, case.frame_end() + 600)
+        else:
+            case.blank()
+        case.frame(flat(4, 950), 64)
+        start = case.frame(flat(10, 500), 100, start=case.frame_end() + offset)
+        case.read_status(start + 250)
+        if linked:
+            link_go(case, 0, case.frame_end() + 600)
+        else:
+            case.blank()
+
+    last_clock = itm.TEST_END_OFFSET
+    for offset in (last_clock - 1, last_clock, last_clock + 1, last_clock + 100):
+        abandoned(offset, False)
+    case.configure(case.clock - 700, linked=1)
+    case.frame(flat(10, 500), 100)
+    case.blank()
+    for offset in (last_clock - 1, last_clock, last_clock + 1):
+        abandoned(offset, True)
+    return case
+
+
+def case_scrub():
+    """Lines of one bin each at the minimum horizontal blanking and one and two clocks
+    above it, then each reset alone while the scrub runs.
+
+    A line either starts a bin that this frame has not used yet or repeats the bin of
+    the line before it. The first three such frames are read back bin by bin in linked
+    mode, and the curves of the others show in the frames after them.
+    """
+    case = Case("scrub", 12)
+    case.header = ECO_HEADER
+    colours = bin_colours()
+    width = 16
+    case.configure(case.clock - 700, commit=False, linked=1, gain_low=0, gain_high=0xFFFF, filter_strength=256,
+                   highlight_strength=0)
+    start = case.frame(textured(case.rng, 2, 16, 0.5), 32)
+    case.write(COMMIT, 1, start + 300)
+    case.blank()
+
+    def bin_lines(first, stride, lines=128):
+        bins = []
+        fresh = first
+        for line in range(lines):
+            if line % 3 == 2:
+                bins.append(bins[-1])
+            else:
+                bins.append(fresh % stats.HIST_BINS)
+                fresh += stride
+        return bin_picture(case.rng, colours, bins, width)
+
+    def aged():
+        """Two small frames whose builds are abandoned, so that the next frame finds most
+        words two or more frames old and the scrub rewrites them during its lines."""
+        for _ in range(2):
+            case.frame(scattered(case.rng, colours, 2, width, [0]), width + 16)
+            case.clock = case.frame_end() + 160
+
+    # Linked: every own count read back
+    for blanking, first, stride in ((16, 5, 1), (17, 40, 3), (18, 99, 5)):
+        aged()
+        case.frame(bin_lines(first, stride), width + blanking)
+        fetch_counts(case, range(stats.HIST_BINS), case.frame_end() + 600)
+        link_go(case, 0, 0)
+    case.configure(case.clock - 400, linked=0)
+
+    # Unlinked: the next frame's pixels show the curve of every count
+    for blanking, first, stride in ((16, 0, 2), (17, 11, 4), (18, 23, 6), (16, 64, 7), (17, 3, 5), (18, 77, 3)):
+        aged()
+        case.frame(bin_lines(first, stride), width + blanking)
+        case.blank()
+        case.frame(ramp_picture(case.rng, 8, 64), 80)
+        case.blank()
+    case.read_status(case.settled())
+
+    # Pixel reset alone while the scrub runs in vertical blanking, at three phases of a
+    # step, with a vi_sof in the first clock after it
+    for delay in (0, 1, 2):
+        reset_start = case.frame_end() + 1400 + delay
+        case.pixel_reset(reset_start, 8)
+        case.frame(textured(case.rng, 4, 32, 0.8), 64, start=reset_start + 8)
+        case.clock = max(case.clock + itm.MIN_BLANK_CLOCKS,
+                         reset_start + 8 + itm.spatial.POST_RESET_CLOCKS + WINDOW_MARGIN)
+        case.frame(bin_lines(17 * delay, 1, 24), width + 16)
+        case.blank()
+        case.read_status(case.settled())
+        case.frame(ramp_picture(case.rng, 8, 64), 80)
+        case.blank()
+
+    # Pixel reset alone in the horizontal blanking after a line, the sixth, which the
+    # frame's next line would end
+    start = case.frame(bin_lines(9, 3, 6), width + 16)
+    reset_start = start + 5 * (width + 16) + width + 6
+    case.pixel_reset(reset_start, 8)
+    case.frame(textured(case.rng, 4, 32, 0.8), 64, start=reset_start + 8)
+    case.clock = max(case.clock + itm.MIN_BLANK_CLOCKS, reset_start + 8 + itm.spatial.POST_RESET_CLOCKS + WINDOW_MARGIN)
+    case.frame(bin_lines(30, 1, 24), width + 16)
+    case.blank()
+    case.read_status(case.settled())
+
+    # Ring reset alone while the scrub runs, and a write and read in the first ring clock after it
+    case.frame(bin_lines(50, 5, 24), width + 16)
+    case.blank()
+    case.ring_reset(4, case.frame_end() + 1400)
+    case.write(ADDRESS["saturation"], 77)
+    case.read(ADDRESS["saturation"])
+    case.read(ID)
+    case.frame(bin_lines(70, 3, 24), width + 16)
+    case.blank()
+    case.read_status(case.settled())
+    case.frame(ramp_picture(case.rng, 8, 64), 80)
+    case.blank()
+    return case
+
+
 CASES = {
     "frames": case_frames,
     "short_blank": case_short_blank,
@@ -722,6 +962,9 @@
     "stats": case_stats,
     "linked": case_linked,
     "workload": case_workload,
+    "long_pause": case_long_pause,
+    "scrub": case_scrub,
+    "last_mean": case_last_mean,
 }
 
 
