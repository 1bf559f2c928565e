=======================================
ITM inverse tone mapper: specification
=======================================

The inverse tone mapper (ITM) turns standard-dynamic-range video into HDR. It takes one
10-bit BT.709 RGB pixel per clock at 1.05 GHz and returns one 12-bit PQ (SMPTE ST 2084)
BT.2020 RGB pixel per clock, a little more than one line later. The SoC carries two of
them, one per half of an 8K60 frame or one per 4K120 input, so each sees at most 3,840
active pixels in a line period of 3,889 clocks and at most 4,320 lines in a frame. There
is no backpressure. The block is hardened flat as the single level ``itm`` on the ASAP7
kit, restricted to the fab's yield-approved cell list, with seven SRAM macros and about
50,000 cell instances.

The gain that expands each pixel comes from a tone curve. The block builds that curve
itself in every vertical blanking interval, from the luma histogram of the frame that just
ended, and filters it from frame to frame so that the picture does not pump. A scene cut,
seen as a large change in the zone statistics, resets the filter. Highlights get an extra
boost from a mask that finds small bright areas with a 3x3 local maximum and a
self-guided filter on luma. The 3x3 window is the reason for the line of delay, because
output line y can only be finished once input line y+1 has arrived.

Configuration and status go over a daisy-chained register ring of 8-bit frames on its own
100 MHz clock. Everything seen at the ports, including the ring protocol and the register
map, is given in the interface specification.

Data flow
=========

The pixel path is a straight pipeline, with two side paths that feed the curve and a
line of storage in the middle.

.. code-block:: text

   vi_* -> video in --+--> luma --+--> luma line buffer -> 3x3 window -> highlight mask ----+
                      |           |                                                        |
                      |           +--> histogram, zone statistics -> curve generator       |
                      |                                                     |              |
                      |                                                 curve RAM          |
                      |                                                     |              |
                      +--> RGB line buffer -> linearizer ------------> expansion <---------+
                                                                            |
                                             vo_* <- video out <- PQ <- color matrix

The input side computes a 12-bit linear luma (Y12) straight from the 10-bit codes, with a
small table per channel, and needs no linearizer. Y12 feeds the luma line buffer, the
histogram and the zone statistics. The RGB line buffer stores the 10-bit input codes, not
linear values, because a 10-bit code is the smallest exact form of the pixel. The only
linearizer of the block therefore sits after the buffer. The RGB of a pixel leaves the
buffer together with its mask and centre Y12, and the linearizer follows, with Y12 and
the mask delayed beside it. The expansion stage looks up the curve gain for the pixel's
Y12, restores saturation, applies the gain and the highlight boost in linear light, and
hands the result to the BT.709 to BT.2020 matrix and the PQ encoder.

Output line y carries the timing of input line y+1, delayed by a fixed number of clocks.
The last line of a frame has no next line, so a line timer produces its timing one line
period after its own start. All four borders of the window are replicated.

Numeric formats
===============

Linear light uses block floating point per pixel. The three channels share a 6-bit
exponent E and each has an unsigned mantissa of ``LINEAR_BITS`` (L) bits. The value is
m x 2^(16-L-E), in units where SDR reference white (code 1023) is 1.0, or 100 nits.
Reference white, for example, is m = 2^(L-1) with E = 15. The linearizer gives exponents
from 15 (white) to 39 (code 1), and the curve gain moves them down, but never below 4.
E = 63 with zero mantissas stands for black. The largest channel is normalized (its
mantissa MSB is set) everywhere except after the color matrix, which can leave it one bit
short, and the PQ encoder normalizes each channel on its own. ``LINEAR_BITS`` is the
block's only sizing parameter, legal from 14 to 18, and its default is 14. The first
synthesis at 16 gave 62,247 cells and the synthesis at 14 gives 60,706, so 14 is the
legal width nearest the planned 50,000. Throughput is one pixel per clock at every legal
value.

We chose block floating point because of the darkest codes. ΔE ITP (ITU-R BT.2124) is
measured on PQ values, and PQ is very steep near black, so a small relative error there
is a large ΔE. In a plain 16-bit fixed-point linear format with 1.0 at full scale, the
darkest codes round to a few LSBs or to zero. With the curve's default gain of 2.0 at
black, that gives the following errors (computed with the PQ curve of SMPTE ST 2084 for
a grey pixel):

=========  ================  ====================  ===========================
10-bit     linear value      16-bit fixed point    ΔE ITP of the rounding
=========  ================  ====================  ===========================
4          1.66e-6           0 LSB                 2.4
8          8.78e-6           1 LSB                 2.2
16         4.64e-5           3 LSB                 0.1 (1.2 at half an LSB)
64         1.29e-3           85 LSB                0.1
=========  ================  ====================  ===========================

The requirement is 1.0 at most, so the plain format fails for every code below about 16,
whichever rounding is used. With a shared exponent the relative error is 2^-(L-1) at every
level, and the darkest codes are as exact as white. The shared exponent costs one
normalizing shifter per stage that can change the magnitude. The two smaller channels
of a strongly saturated colour lose low bits against the largest one, and the ΔE check
below covers that.

The other formats are fixed point.

=====================  ===============  ==============================================
quantity               format           note
=====================  ===============  ==============================================
linear luma Y12        u12              within 1 of round(4095 x BT.709 luma)
curve word             16 + 16 bits     value (u6.10 gain) and signed slope to the next
curve gain g           u6.10            1024 is 1.0, so the gain reaches 64
saturation             u2.6             64 is 1.0
saturation weights     u0.12            871, 2929 and 296 (R, G, B), sum 4096
gain and boost factor  12 bits          normalized, then applied to all channels
matrix coefficients    u0.14            every row sums to 2^14
highlight mask         u8               0 to 255
highlight strength     u8               scales the mask
PQ output              u12              SMPTE ST 2084 code, 4095 at 10,000 nits
=====================  ===============  ==============================================

The bit-exact model fixes every width and rounding. It must stay within ΔE ITP 1.0
maximum and 0.3 mean of the floating-point model over the noise-dithered 128-step colour
cube of the reference paper ("Region of Interest-Based Parameter Optimization for
Approximate Image Processing on FPGAs", Section 6.1.3). Every channel takes the values
8i plus a uniform noise of 0 to 7 codes, for i from 0 to 127, which is 2,097,152 pixels.
The floating-point model does not quantize its PQ output. The cube is a test of the
per-pixel arithmetic, so it runs with the mask at 0, a flat curve and the default
saturation of 80, once at a gain of 1.0 and once at 4.0. The check
(``python3 model/delta_e.py --linear-bits L``) prints the maximum and the mean of each
pass and fails above either limit. With the tables cut by four bits
(``--truncate-tables 4``) it fails at a maximum of 1.22.

======  ===================  ===================
L       gain 1.0, max/mean   gain 4.0, max/mean
======  ===================  ===================
14      0.426 / 0.093        0.465 / 0.095
16      0.390 / 0.091        0.441 / 0.093
18      0.390 / 0.091        0.441 / 0.093
======  ===================  ===================

The spatial filter and the curve are tested by the testbench against the bit-exact model.

Units
=====

Each unit is one module in its own file. The depths are the register stages from input
to output of each unit, as built.

====================  ===================  ==========================================  ==========
unit                  module               job                                         depth
====================  ===================  ==========================================  ==========
video in              itm_video_in         pin registers, frame acceptance, line       2
                                           period, line timer, synthetic line
output timing         itm_video_timing     output flags, RGB read tap, frame end       none
luma                  itm_luma             Y12 from the 10-bit codes                   3
luma line buffer      itm_luma_linebuf     two luma lines, three-row column stream     3
RGB line buffer       itm_rgb_linebuf      10-bit RGB, one line plus slack             one line
highlight mask        itm_highlight_mask   3x3 maximum, self-guided filter, mask,      21
                                           window column x+1 included
histogram             itm_histogram        128 bins, read-increment-write every pixel  side path
zone statistics       itm_zone_stats       sum and maximum of 16 x 8 zones             side path
curve generator       itm_curve_generator  scene cut, curve build, filter, rewrite     blanking
curve RAM             itm_curve_ram        curve lookup port and generator port        2, inside
                                                                                       expansion
linearizer            itm_linearizer       gamma-2.4 EOTF per channel by segmented     5
                                           table and interpolation, shared exponent
expansion             itm_expansion        curve gain, saturation compensation,        11
                                           highlight boost
color matrix          itm_color_matrix     BT.709 to BT.2020                           3
PQ encoder            itm_pq_encoder       segmented table with interpolation          4
output registers      itm                  vo_* pin registers                          1
ring node             itm_ring_node        frames, forwarding, hop count, alignment    ring
ring registers        itm_ring_regs        shadows, status copy, access registers      ring
crossings             itm_config_cdc,      configuration, status and access            both
                      itm_status_cdc,      transfers
                      itm_access_cdc
====================  ===================  ==========================================  ==========

Two rules keep every stage inside the 952 ps period at the slow corner. Every multiplier
is split over two register stages, with its partial products reduced in carry-save form
in the first (itm_compressor) and the final addition in the second. No SRAM output feeds
logic before a register. We aim for about 25% slack at synthesis, which is roughly twelve
levels of complex logic or a 24-bit adder per stage.

Input luma
----------

Each channel's share of Y12, that is 4095 times its BT.709 weight times its linear value,
comes from a 64-entry table indexed by the top six bits of its code and is interpolated
by the low four bits. The three shares and a rounding constant are summed in carry-save
form, and Y12 is within 1 of round(4095 x Y). Computing luma from the codes saves a
second linearizer on the input side.

Linearizer
----------

A code is split into octaves by its leading one. Codes below 32 have an entry each, and
the octaves from 32 to 1023 have 16 sub-segments each. A segment entry holds a base and
a delta, the best-fit line over the codes of the segment, and the value is the base plus
the delta times the code's fraction within the segment, followed by normalization. The
three channels are then shifted in one step to the exponent of the largest. This is the
two-level segmentation of the reference paper, Section 5.2.1, with sections that follow
the octaves of the input. The table script of the model (``python3 model/gen_tables.py``)
writes the tables of the linearizer, the input luma and the PQ encoder for every legal
``LINEAR_BITS`` into a generated package of the RTL.

Highlight mask
--------------

The mask works on Y12 in a 3x3 window. It takes the maximum of the nine samples and runs
a radius-1 self-guided filter, whose coefficients are not averaged a second time. With S1
the sum and S2 the sum of squares of the window, the variance is kept scaled by 81, as
n = 9 x S2 - S1^2, so no division by 9 is needed. For the centre sample I:

* k = 81 x max(EPSILON, 1), rounded up to a multiple of 32,
* a = floor(256 x (n >> 5) / ((n + k) >> 5)), the coefficient var/(var + eps) as u0.8,
  from an 8-stage restoring divider,
* mean = (S1 x 7282) >> 16,
* q = mean + floor(a x (I - mean) / 256),
* m = (q + maximum) >> 1,
* mask = min(255, (max(m - HIGHLIGHT_KNEE, 0) x HIGHLIGHT_STRENGTH) >> 8).

The divider sets most of the unit's depth.

Expansion, matrix and PQ
------------------------

The curve RAM is indexed by Y12[11:4], and the gain is the word's value plus
(slope x Y12[3:0]) >> 4 with the slope signed, clamped to 0 to 65,535. Saturation
compensation comes first, on the linear mantissas. With Ys = (871 R + 2929 G + 296 B) / 4096,
each channel becomes max(0, Ys + ((c - Ys) x SATURATION) >> 6). The gain and the boost
1 + mask x HIGHLIGHT_STRENGTH / 2^14 are then multiplied into one factor, normalized to
12 bits, which multiplies all three channels. Saturation compensation is homogeneous in
the pixel value, so in real arithmetic this equals the order gain, saturation, boost.
The expansion reads HIGHLIGHT_STRENGTH with the mask as the pixel enters and SATURATION
six clocks later, and both change only when a new frame's configuration is applied.

The matrix coefficients are in units of 2^-14 and every row sums to 2^14. Each output
is computed as its own input plus two weighted channel differences, which equals the
full 3x3 product exactly and needs six constant multipliers instead of nine.

The PQ encoder normalizes each channel and scales it by 0.01 (100 nits in 10,000). Its
table has 8 sub-segments in each octave of exponents 9 to 42, with values in quarter
codes, interpolated by the next 8 bits and rounded to 12 bits. A channel below the
table's range (exponent above 42) gives code 0, and one above it (exponent below 9)
gives 4095.

The encoder's error against the unrounded ST 2084 code, over every input of exponents 9
to 42 in the bit-exact model, is the following. The table has the same entries at every
``LINEAR_BITS``, and L = 15 to 17 lie between the two columns.

=========================  ===============  ===============
input                      error at L = 14  error at L = 18
=========================  ===============  ===============
below 9,600 nits           -1.15 to +0.91   -1.20 to +0.91
9,600 to 10,000 nits       -4.97 to +4.51   -5.00 to +4.51
10,000 to 10,184 nits      -4 to -1         -4 to -1
=========================  ===============  ===============

The segment from 9,600 to 10,400 nits holds the 10,000-nit clip. Its line runs from the
curve at 9,600 nits to the clipped 4095 at 10,400 nits, so the output steps up by 4 codes
at 9,600 nits (4078 to 4082) and is up to 5 codes low just below 10,000 nits, where the
curve reaches 4095 and the line only 4091. For a grey pixel the worst error there is a
ΔE ITP of 0.87 at L = 14 and 0.88 at L = 18. From 10,184 nits on the output is 4095.
The colour cube of the ΔE check reaches only about 400 nits, so it does not reach this
segment.

Latency
=======

Latency is counted in clocks from the edge that samples input pixel (x, y) at the
``vi_*`` pins to the edge at which the pixel is presented on the ``vo_*`` pins. The output
pixel (x, y) needs input (x+1, y+1), which arrives one line period T and one clock after
input (x, y). We call D the post-line depth, counted from the input pixel (x, y+1) at the
pins to the output pixel (x, y) at the pins. D includes the one clock of the window's
right-hand column, so the latency is T + D for every pixel, the synthetic last line
included.

The requirement allows one line plus 80 clocks, 3,969 clocks at T = 3,889. The chain of
depths on the post-line path is the following. The RGB line buffer read runs beside the
luma path and the mask, and adds nothing.

==========================================  ======
stage on the post-line path                 clocks
==========================================  ======
video in                                    2
luma                                        3
luma line buffer                            3
window column x+1 and highlight mask        21
linearizer                                  5
expansion, curve read included              11
color matrix                                3
PQ encoder                                  4
output registers                            1
D                                           53
limit                                       80
reserve for stages that closure adds        27
==========================================  ======

So the latency is 3,942 clocks at T = 3,889. The testbench's workload run measures it as
``FIGURE latency_clocks`` and reports 3,942.

Statistics and curve generator
==============================

The histogram has 128 bins of Y12[11:5]. Every valid input pixel reads its bin,
increments it two clocks later and writes it back in the next clock, one pixel per
clock. The three newer counts still in the pipeline are forwarded, so a pixel of the
same bin as one in flight takes its count from the pipeline, and the read of a bin that
is written in the same clock is suppressed and never used.

The zone statistics split the frame into a 16 x 8 grid of zones of ``ZONE_WIDTH`` by
``ZONE_HEIGHT`` pixels. Columns past the 16th count into the last column and rows past
the 8th into the last row. For each zone the block keeps the sum and the maximum of Y12,
for this frame and the last one, in the zone RAM, whose top address bit is the frame
parity. Each line is cut into runs at the zone borders, and every finished run is added
to its zone word by one read-modify-write.

Both RAMs tag their words with the frame index modulo 256, which advances at every
accepted ``vi_sof``. The age of a word is the current frame index minus its tag, modulo
256. A bin counts only at age 0, and a zone word counts as this frame's at age 0 and as
the last frame's at age 1, so neither RAM needs a clear at the start of a frame. Phase 1
of the generator rewrites every bin and every word of the older zone half with the
current tag.

Frame-tag scrub
---------------

Without a phase 1, a word that nothing writes ages by one every accepted frame and would
come back to age 0 after 256 frames. That happens in linked mode while the host has
stopped the exchange, and when the vertical blanking stays short enough to abandon every
build. From release 1.1 each of the two RAMs has a scrub that prevents it. The scrub
walks through the words in address order, one step a word, and in each step reads the
word and, if its age is 2 or more, rewrites its tag as the current frame index minus 2.
Such a word counts as zero before and after the step, so the scrub changes no count, sum,
maximum, status register or output pixel. Release 1.0 has no scrub, and release 1.1
has it.

A step takes three consecutive idle clocks of its RAM. The first reads the word, which
arrives through the RAM wrapper's output register two clocks later, and the third tests
its age and writes it, or leaves it for a word of age 0 or 1. A step that meets a clock
that is not idle is abandoned without a write and repeated from its read. After a
completed step the scrub moves to the next word, from the last word back to word 0 (128
bins, and 256 zone words over both halves). Only the tag of a scrubbed word is defined,
as the frame index minus 2 of the write clock. The rest is whatever the pixel path's
write data holds in that clock. That is safe because every reader masks every field of a
word by its age, and phase 2 reads only the words that phase 1 wrote in the same build.

A clock is idle for the histogram when the generator does not hold the register file, no
valid pixel is at the histogram's input, and no pixel is in the read, data, add or write
stage of its pipeline. A pixel at the input in clock c reads in c + 1 and writes in
c + 4, so the register file is idle from c + 5 at the earliest, and a step never reads a
bin in the clock in which a pixel writes it. A clock is idle for the zone RAM when the
generator does not hold the RAM, no valid pixel is at the zone statistics' input in this
clock or the one before, no finished run waits, and the read-modify-write pipeline is
empty. The generator holds the register file from the first clock of the scene-cut test
to the end of phase 1, including the linked wait and its fetches and partner stores, and
holds the zone RAM from the first clock of the test to the end of phase 2. Both are held
in the post-reset clear. So a pixel's update, a run's update or a partner store never
falls between the read and the write of a step, no count is forwarded across a step, and
the scrub and any other request never use a port in the same clock.

A pixel reset returns the scrub to word 0 with no step in progress at the first edge
that the unit's reset acts on. A write in the clock in which the unit's reset is first
low can still happen, which is harmless because it writes age 2 and the post-reset
window then clears every word.

The bound follows from the gap after the last line of a frame. The line timer ends the
frame T clocks after its last ``vi_sol``, which is T - W + 1 clocks (at least 17) after
its last valid pixel, and the drain adds 24 clocks. The RAMs see the last pixel 3 clocks
after the input does, so each has T - W + 22 clocks (at least 38) from the last pixel at
its input to the first clock of the scene-cut test. For W = 16, T = 32 and the last pixel
at the RAMs in clock 50, the test starts in clock 88:

=======================  ============================  ===================  =====
RAM                      last use by the pixel path    idle clocks          steps
=======================  ============================  ===================  =====
histogram                write of the last pixel, 54   55 to 87, 33         11
zone RAM                 write of the last run, by 62  63 to 87, 25         8
=======================  ============================  ===================  =====

The zone RAM's last use allows for two runs that end one clock apart at the end of the
line. A word must be revisited within 253 accepted frames, which at least 2 zone steps
and 1 histogram step in every frame would give. Every frame that ends while the
generator is idle completes at least 8 steps in the zone RAM and 11 in the histogram,
and that is every frame of a pause without a phase 1 except possibly the first. A pass
then takes at most 33 accepted frames in the zone RAM and 13 in the histogram, a word of
age 2 or more is set back to age 2 at least once in that time, and no word reaches age
256. After a pause of any length without a phase 1, no word written 256 or more
accepted frames earlier counts as current or as the last frame's. The horizontal
blanking between lines adds steps, but the bound does not need it.

The counters are sized for the largest frame, a half of 8K60 with 3,840 x 4,320 =
16,588,800 pixels. The own count of one bin fits its 24 bits (2^24 is 16,777,216), and
in linked mode the sum of the own and the partner count fits 25 bits. Even a zone that
collected the whole half at Y12 = 4,095 would sum to 67,931,136,000, below the 2^36
(68,719,476,736) at which the zone sums and their total saturate. The pixel count of the
frame, which divides that total into the mean, has 24 bits as well. The statistics unit
bench runs one such half (case ``big_frame``) and compares the counts, the curve and
LAST_MEAN with the model. The top-level testbench has no 4,320-line frame, which would
exceed its time limit.

=====================  =====  =======  ==========================================
word                   bits   field    content
=====================  =====  =======  ==========================================
histogram bin          63:56  tag      frame index modulo 256
                       55:32  own      this block's count
                       31:8   partner  partner's count in linked mode, else 0
                       7:0             0
zone statistics        63:56  tag      frame index modulo 256
                       55:44  max      maximum Y12 of the zone
                       43:0   sum      sum of Y12, saturating
phase 1 result         63:56  tag      frame index modulo 256
                       55:32           0
                       31:16  even     filtered gain at boundary 2j
                       15:0   odd      filtered gain at boundary 2j + 1
=====================  =====  =======  ==========================================

The generator starts when the line timer ends the frame, T clocks after its last
``vi_sol``, or, for a frame that ends while the rewrite of the curve before it still runs
(its ``vi_sof`` came during that rewrite), once that rewrite has ended. Such a frame's
steps, HIST_READY and phase 2 included, count as if its line timer had ended it at R, the
first edge at which a ``vi_sof`` finds the curve before complete (interface
specification, Blanking below the minimum). It runs these steps:

1. Drain (24 clocks), for the statistics still in flight. The scene-cut limit is formed
   meanwhile.
2. Scene-cut test (262 clocks). A zone has changed if its sum differs from the last
   frame's by more than ``CUT_ZONE_THRESHOLD`` x ``ZONE_WIDTH`` x ``ZONE_HEIGHT``, the
   area of a full zone, and the frame is a scene cut if at least ``CUT_COUNT_THRESHOLD``
   zones have changed. In parallel the generator sums the 128 bins into the pixel count
   N and forms one reciprocal of it with a sequential divider. Then the same divider forms
   the frame's mean, the sum of the zone sums (each and the total saturated at 36 bits)
   divided by the pixel count and capped at 4,095, about 40 clocks after the test. The
   maximum, the mean and the decision go to the status registers.
3. In linked mode, a wait for the host's exchange (see the interface specification).
4. A wait until the last output pixel of the frame has left, since phase 1 reads the
   curve that the output is still using.
5. Phase 1 (276 clocks). The generator reads the 128 bins, forms the cumulative
   distribution and derives the gain at the 257 segment boundaries. Each gain is moved
   from the old curve's value towards the new one by ``FILTER_STRENGTH`` / 256, all the
   way on a scene cut. The results go, two to a word (boundaries 2j and 2j + 1 in word j),
   into the older half of the zone RAM, which the scene-cut test has already read, so the generator needs no large
   register file. Every bin is cleared after it has been read, and all 128 words of the
   older zone half are rewritten.
6. Phase 2 (259 clocks, two for each zone word). The generator writes the 256 curve
   words, from the top down, each with its value and the slope to the next boundary.

The gain rule of phase 1 runs from ``GAIN_LOW`` at black to ``GAIN_HIGH`` at the top
along the square of the normalized cumulative count, so luma levels that hold many
pixels get the steeper part of the curve. In integers, N is shifted left by s until its
bit 31 is set, and R = (2^33 - 1) // (N << s >> 15). For boundary 2b (Y12 = 32b), with
c the count of the bins below b:

* C = (((c << s) >> 15) x R) >> 17, the cumulative fraction in 16 bits,
* G = ``GAIN_LOW`` + floor((``GAIN_HIGH`` - ``GAIN_LOW``) x ((C x C) >> 16) / 2^16),
  signed,
* G at boundary 256 is ``GAIN_HIGH``, and an odd boundary takes the mean of its two
  neighbours, rounded down,
* the filtered gain is old + floor((G - old) x w / 256), with w = ``FILTER_STRENGTH``
  (values above 256 act as 256) or 256 on a scene cut, and old the value of the old
  curve word, or the kept gain of boundary 256,
* the slope of word i is the filtered gain of boundary i+1 minus that of boundary i,
  saturated to -32,768 and 32,767.

In linked mode N and c use the sum of the own and the partner count of each bin. A bin
whose partner count the host has not written in this frame counts 0 for the partner.

A ``vi_sof`` before phase 2 abandons the build, a build still owed included, and keeps
the old curve. One during phase 2 lets it finish, with the output's reads first, and the
new frame's zone updates are dropped until it ends. Both set SHORT_BLANK, or LINK_LATE in
linked mode.

An abandon also stops the division of the mean, so LAST_MEAN is reported only when the
division finished before the ``vi_sof``, which the interface specification states. In
release 1.0 a ``vi_sof`` in the last clock of the scene-cut test broke that rule. The
test set the mean pending in the same clock in which the abandon cleared it, the set won,
and the mean was divided in idle and reported about 40 clocks into the next frame. We
hold the RTL to be wrong and the interface specification right, because the written rule
was the intent and the exception came from two assignments to one register in one clock,
not from a decision. From release 1.1 the abandon wins, which moves the
boundary of the rule by one clock and changes nothing else. The mean is status only and
feeds no curve. A host that sees SHORT_BLANK or LINK_LATE must allow that LAST_MEAN can
belong to an earlier frame than LAST_MAX and OWN_CUT, under either release.

The minimum vertical blanking follows from this sequence. The line timer ends the frame
T clocks after its last ``vi_sol``, about T - W clocks after its last valid pixel, and
steps 1 and 2 take 286 clocks. Phase 1 cannot start before the last output pixel has
left, T + D clocks after the last valid input pixel, and phases 1 and 2 take 535 clocks
together. Counted at the pins, with the registers of the video input and output
included, a ``vi_sof`` finds the curve complete from max(T - W + 824, T + D + 533) clocks
after the last valid pixel on, which is at most T + 808 (with W = 16). The
interface specification asks for max(2,000, 2T). For T up to 1,000 the 2,000 clocks
exceed T + 808, and above 1,000, 2T does. The closest case is T = 1,000 with W = 16,
which leaves 192 clocks.
With that blanking phase 2 also ends before the next ``vi_sof``, so the next frame's zone
updates and output never meet the rewrite.

In linked mode, the generator waits after the scene-cut test with HIST_READY set until
the host has exchanged the histograms and the scene-cut decision over the ring. The two
mappers of an 8K frame therefore build the same curve and leave no seam at column 3,840.
The build after LINK_GO fits inside the 1,000 clocks that the interface specification
asks for before the next ``vi_sof``. Phase 1 still waits for the frame's last output
pixel, so the next ``vi_sof`` must also come at least T + D + 533 clocks after the last
valid pixel, as outside linked mode. Only a short exchange makes that the larger bound.
The exchange itself takes at least 5,632 ring clocks for a ring of two mappers, so the
minimum vertical blanking in linked mode is about 61,000 clocks (16 lines) at full
width. An 8K60 frame at T = 3,889 spans about 4,500 line periods
(1.05 GHz / 60 / 3,889), which leaves about 180 lines of blanking after the 4,320
active ones.

Memories
========

==================  =====  ===========================================  ==============================================
macro               count  use                                          accesses
==================  =====  ===========================================  ==============================================
fakeram7_256x256    2      luma lines y and y-1, 16 Y12 in 16-bit       one read per 16 clocks each, and one write
                           slots a word, 240 words a line               per 16 clocks into the older line
fakeram7_256x256    2      RGB, one 512-word circular buffer of 8       one read and one write per 8 clocks in all
                           pixels a word in 32-bit slots
fakeregfile_128x64  1      histogram                                    one read and one write every clock
fakeram_256x64      1      zone sums and maxima, phase 1 results        one read-modify-write per zone crossing,
                                                                        at least 8 clocks apart
fakeram7_256x32     1      curve, 16-bit value and 16-bit slope         one read per output pixel, writes only
                                                                        between output frames
==================  =====  ===========================================  ==============================================

Each macro sits behind a wrapper module of our own (itm_sram_256x256, itm_sram_128x64_rf,
itm_sram_256x64, itm_sram_256x32), and each macro type has a behavioural model of our own
for the testbenches. We need our own models because the kit's fakeram models OR a write
into the old word and its fakeregfile model has other ports than the LEF. The models
replace the word on a write, return read data one clock after the address, and flag a
read and a write of one address in the same cycle, which the design never issues.

Luma line buffer. The two macros hold the two previous lines. While line y+1 arrives,
the block reads word k+1 of both stored lines at the same address in the 14th clock of
word k, three pixels before it is needed, and writes word k of the new line into the
macro of the older line in the 16th clock, once its last pixel is in. Word 0 of both
lines is fetched again after a line has ended. So a word is always read before the new
line overwrites it, and a macro never sees two accesses in one clock. The roles of the
two macros swap after every line. The last write of a line and the fetch of word 0 fall
into the horizontal blanking, which is why the interface specification asks for at least
16 clocks of it. The top and bottom rows are replicated from the stored lines, and the
synthetic last line is read from the memories alone.

RGB line buffer. The RGB of pixel (x, y) is needed 29 clocks after input (x, y+1) has
reached the pins, to meet the mask, and an in-place buffer would already have
overwritten it. The two macros therefore form one circular buffer of 512 words. The write
pointer advances by the line's word count (480 words for 3,840 pixels), and the read
trails it by exactly one line. The 32 spare words give 256 clocks of slack against the
overwrite. The write and the read take different fixed slots of each 8-clock word period.

Histogram. The 1R1W register file takes a read and a write every clock, which is why it
is the only register file. The forwarding described above keeps same-bin updates exact.
In blanking the curve generator owns both ports.

Zone RAM. Zone crossings are at least 8 clocks apart because ``ZONE_WIDTH`` is clamped
to at least 8, so the single port has time for the read and the write of each crossing.
The scene-cut test and both phases use it only in vertical blanking.

Curve RAM. The output side reads one word per output pixel and has priority. Phase 1
reads the old curve, and phase 2 writes the new one, both between output frames and in
cycles without an output read. After a pixel reset the generator writes the default
curve, a gain of 1.0 in every segment (value 1024, slope 0).

Clock domains and crossings
===========================

``pix_clk`` and ``ring_clk`` are asynchronous. Each has its own active-low reset, which the
SoC delivers already synchronized to its clock, so every flip-flop has a synchronous
reset or none (the kit's scan flip-flops have no asynchronous reset). Only control state
is reset. Each reset is registered at its pin and fanned out through one more register
stage (itm_reset_tree), and the data behind each port is delayed by the same two
registers, so that a transfer in the first cycle after a reset is handled. The ring
bytes pass two such alignment registers and the node's output register, so a byte is
forwarded three ring clocks after it arrives.

Three four-phase handshakes cross between the domains, each with a held data word beside
a synchronized request and acknowledge (itm_sync, three flip-flops into the pixel
domain, two into the ring domain):

* the configuration crossing (itm_config_cdc) carries a committed register set from the
  ring side's staging copy into the pixel side's pending copy, and the reload request
  after a pixel reset the other way,
* the status crossing (itm_status_cdc) carries counters, flags and events the other way,
* the access crossing (itm_access_cdc) carries linked-mode histogram accesses and their
  results.

Because every crossing is four-phase, a reset of either side returns it to idle without a
false transfer. The handshake synchronizers have no reset, so that each side sees the
true state of the other through a reset of its own domain. For the same reason both
resets must be held together for at least 4 ring clocks at power-up, to flush them. The
pixel side takes its copy of a held word once, in the first clock in which it sees the
request, and the ring side changes a held word at the earliest one ring clock after the
request has dropped. This relies on the ring period (10 ns) being longer than four pixel
clocks. The data words are timed with a one-pixel-period maximum delay and no hold
check, as the constraints state.

Floorplan
=========

The outline follows from the cell and macro areas at 53% starting utilization. Our
estimate of the synthesized cells is 8,500 um2. The macros, from the kit's LEF, add up to
12,506 um2.

==================  =====================  =====  ===========
macro               size (um)              count  area (um2)
==================  =====================  =====  ===========
fakeram7_256x256    33.25 x 84.00          4      11,172
fakeregfile_128x64  8.36 x 33.60           1      281
fakeram_256x64      16.72 x 42.00          1      702
fakeram7_256x32     8.36 x 42.00           1      351
total                                             12,506
==================  =====================  =====  ===========

At 53%, (8,500 + 12,506) / 0.53 = 39,634 um2 of core, and a 2:1 rectangle of that area
is 281.5 x 140.8 um. The floorplan script rounds this to whole rows and sites, about
282 x 141 um. The cell area is an estimate, so the first synthesis replaces it, and the
outline is fixed at RTL freeze.

At the freeze, synthesis gives 7,759 um2 of cells, so (7,759 + 12,506) / 0.53 = 38,236 um2
of core, and a 2:1 rectangle of that area is 276.5 x 138.3 um. Rounded up to whole rows
and sites, the core is 513 rows by 5,131 sites, 277.074 x 138.510 um, and with the 1.08 um
margin on each side the die is 279.234 x 140.670 um (39,280 um2). The floorplan script
holds these numbers instead of deriving them again, so that a change of synthesis
settings or an ECO netlist cannot move the die that the SoC floorplan is built around.
``make check-floorplan`` holds the placed design to them and reports the utilization
that the cells give inside them. Cells then fill only about 31% of the area left by the
macros, so the placement density is set above that, to keep the datapath in a compact
stream instead of spreading it over the die.

.. code-block:: text

   north  | HIST >< ZONE | LUMA0 >< LUMA1 | RGB0 >< RGB1 | >< CURVE |        (macro row, 84 um)
   west   vi_*  video in, luma | window, mask | linearizer | expansion, matrix, PQ  vo_*   east
   west   pix_clk, pix_rst_n (SW corner)
   south  scan_* (west half)    ring_* (east half)

The macros stand in one row flush with the north core edge, in data-flow order from west
to east. The row is 84 um high, so the logic band south of it is about 57 um high over
the full width. Every macro has all its signal pins on its west edge on M4. The left
macro of each pair is therefore mirrored about the y axis, so that both pin edges face a
shared channel between them. The channel holds the word registers of the pair and the
hold buffers that the SRAM inputs need (up to five for each input, about 1,300 inputs in
all). The kit's hold-buffer cells are all below unit drive and are removed from the
libraries, so hold repair uses ordinary buffers, which are larger.

=================  ===============================================  ==========
channel            contents (estimate)                              width (um)
=================  ===============================================  ==========
HIST >< ZONE       about 200 registers, up to 1,100 hold buffers    10
LUMA0 >< LUMA1     about 1,000 registers, up to 2,700 hold buffers  16
RGB0 >< RGB1       about 500 registers, up to 2,700 hold buffers    12
before CURVE       about 80 registers, up to 220 hold buffers       8
=================  ===============================================  ==========

A width is the area of its registers (0.36 um2 for a scan flip-flop) and buffers
(0.07 um2 for BUFx2) at 60% local density over the height of the taller macro, plus
2 um on each side for pin access, rounded up. For the luma pair that is
(365 + 195) / 0.6 / 84 = 11.1 um, plus 4 um. Every macro also has a 2 um placement
halo on its sides without pins. The row, with channels and halos, is then about 226 um
long from the west core edge, which leaves about 56 um at its east end open over the
full height for the expansion, matrix and PQ stages.

The pixel datapath runs west to east along the band south of the macros. The video
input pins are on the west edge and the video output pins on the east edge, both inside
the band. The ring and scan pins are on the south edge, scan in the west half and the
ring in the east half. ``pix_clk`` and ``pix_rst_n`` are on the west edge at the
southwest corner. Floorplan, pins, macros, power grid and the clock trunk are placed by
Tcl scripts that find their objects by query.

Signals route on M1 to M7. M8 and M9 carry power only.

Clocking
========

``pix_clk`` enters at the southwest corner, while the largest logic and the output edge
are east, up to about 420 um of path away. The requirement caps insertion delay at
350 ps and skew at 80 ps, and an ideal tree of LVT buffers to the far corner already
takes about 310 ps. So we use every lever that the approved list leaves us:

* a hand-placed trunk of large buffers on M7 from the corner to a tap point in the
  middle of the logic band (the core's centre lies inside the macro row),
* clock buffers and inverters of drive 4 or more only, SLVT allowed (only SLVT
  sequential cells are banned) and counted in the 28% share,
* clock tree synthesis below the tap point only,
* the SRAM clock pins hang on the register tree, not on a tree of their own, each SRAM
  behind a leaf buffer of its own at the registers' depth,
* no clock gates in the first pass.

The budget below is at the slow corner (SS, 0.63 V, 100 C) with maximum RC, before the
5% derate. It is derived from the kit's SS delay tables of the buffers named, with
estimates for the wires. The derate adds about 16 ps to the total, which stays under
350 ps.

=====  ===================================  ============================  ==========  ==========
level  from and to                          cells                         insertion   skew share
=====  ===================================  ============================  ==========  ==========
0      pin to root buffer                   one BUFx24, SLVT              25 ps       0
1      trunk to the tap point, about        two BUFx24 on M7              95 ps       0
       170 um
2      tap point to branch points of        BUFx16f                       75 ps       25 ps
       the band and the channels
3      branch to cluster buffers            BUFx12f or BUFx8              60 ps       20 ps
4      leaf buffers to clock pins           BUFx4f or BUFx6f              55 ps       20 ps
total                                                                     310 ps      65 ps
limit                                                                     350 ps      80 ps
=====  ===================================  ============================  ==========  ==========

Levels 0 and 1 are common to every sink and add no skew. The 15 ps left of the skew
limit covers the derate on the uncommon part of the tree.

The registers at the pixel ports (the ``vi_*`` and ``pix_rst_n`` pin registers and the
``vo_*`` output registers) must be clocked within 40 ps of the mean arrival of
``pix_clk``, because the port budgets count from the mean arrival and sign-off allows them
5% of the period (47.6 ps). The input registers sit at the west edge close to the root
and the output registers at the east edge farthest from it, so neither may take a short
or long branch of its own. Both hang at the same depth as the rest of the tree, with
the mean arrival as their target.

``ring_clk`` enters on the south edge and drives a small tree with the same cell list.
Its insertion delay and skew have no target beyond sign-off's, since its period is 10 ns.

The builder spreads its branch points on a grid over the whole core, and those that
fall on the macro row are pushed to the nearest free site, far from the leaves at the
west edge. The tree stage therefore moves each branch buffer to the centre of its loads,
the deepest first, and gives each SRAM clock pin a BUFx12f of its own at the pin, fed
from the nearest branch buffer above the register leaves.

The project's clock script reports insertion delay and skew of the routed design at
every corner, over register and macro clock pins, with the constraints' 5% derates and
the common path removed. Insertion delay is the latest late arrival. Skew is the
largest late arrival at one sink less the early arrival at another, less the late minus
early arrival at the pin where their paths split, over every pair of sinks.

Power grid and IR drop
======================

Standard-cell rails are on M1 and M2. Straps alternate direction up the stack in each
layer's preferred direction (M5 vertical, M6 horizontal, M7 vertical), and the main mesh is
on M8 (horizontal) and M9 (vertical). The M9 straps are the block's supply pins. The
SRAMs' supply pins are on M4 and are joined to the stack by a macro grid of M5 straps
over each macro.

Static IR drop is at most 3% per rail at the typical corner (0.7 V), so 21 mV on VDD and
21 mV on VSS, measured from the block's own supply pins. The SoC's grid above the block
has its own share of the drop and is not part of this budget. The power is that of the
testbench's sustained workload on the routed netlist, with the macro budgets added: 4 mW
for each fakeram7_256x256 and 1.5 mW for each of the other three macros.

Before any run, our rough estimate of the block's power is about 50 mW at the typical
corner. It is an estimate, built as follows, and the power figure of the first routed run
replaces it.

=================================  ===================================================  ==========
part                               basis                                                estimate
=================================  ===================================================  ==========
flip-flop clocking                 about 9,000 flip-flops at about 1.25 fJ a cycle       12 mW
                                   (the kit's TT clock-pin energy and capacitance)
clock buffers and wires            about 40% of the above                               5 mW
data logic                         about 41,000 cells at about 0.3 fJ a cycle           13 mW
leakage                                                                                 under 1 mW
macros                             4 x 4 mW + 3 x 1.5 mW (the budgets)                  20.5 mW
total                                                                                   about 50 mW
=================================  ===================================================  ==========

At 50 mW the supply current is about 72 mA, so the grid must hold the effective
resistance from the supply pins to the worst cell below about 0.29 ohm on each rail. The
four large macros stand side by side and draw 16 mW between them, so the macro grid over
the row is the densest part of the grid. The strap pitches are set by the first IR run.

Libraries and cells
===================

The restricted Liberty files are derived at build time from the installed kit by the
library script (``make libs``), which removes cells only. It removes:

* every cell below unit drive (names with ``xp``, for example NAND2xp5 and the HB hold
  buffers),
* every AOI and OAI cell with three inputs in a branch (AOI31, AOI33, OAI331 and so on),
* every AO and OA cell with such a branch (AO33, AO333, OA331 and so on), since each is
  an AOI or OAI stage with an output inverter,
* every SLVT sequential cell, clock gates and latches included.

Clock buffers and inverters of drive below 4 stay in the libraries for data paths, and
the clock tree synthesis cell list excludes them. Synthesis maps to LVT only, and
flip-flops are LVT. SLVT cells come in through timing repair on critical paths and through
the clock tree. At 50,000 instances the 28% cap allows about 14,000 SLVT instances, of
which the clock tree takes a few hundred. The cell audit of the routed netlist
(``make audit``) reports the banned instances (there must be none) and the SLVT share.
It is seen to fail on three small netlists that hold one banned cell each
(``make audit-fails``).

Scan
====

The flow inserts 16 scan chains in the ``pix_clk`` domain (``scan_in[15:0]``,
``scan_out[15:0]``) and one in the ``ring_clk`` domain (``scan_in[16]``, ``scan_out[16]``).
No chain crosses a domain, and no chain ends on the first stage of a synchronizer. With
about 9,000 flip-flops in the pixel domain (an estimate), a pixel chain is about 560
long. The SRAMs are not scanned. The RTL leaves ``scan_en`` and ``scan_in`` unread and
ties ``scan_out`` to 0, and the scan step connects them. A shift simulation flushes every
chain.

Modes
=====

=====  ===========================  ===========  =========  =========================
mode   pix_clk                      ring_clk     scan_en    use
=====  ===========================  ===========  =========  =========================
func   1.05 GHz (0.952 ns)          100 MHz      0          normal operation
shift  100 MHz                      100 MHz      1          scan load and unload
=====  ===========================  ===========  =========  =========================

The sign-off constraints hold ``scan_en`` at 1 in ``shift`` and at 0 in ``func``. The
flow's own constraints leave it free, so that the shift paths get hold repair. Setup is
timed at the slow corner and hold also at the fast corner (FF), with 5% OCV, 30 ps
setup and 8 ps hold uncertainty on ``pix_clk`` and 300 ps and 8 ps on ``ring_clk``. The
port budgets of both modes, the scan ports included, are in the interface specification.

Physical flow
=============

The flow is one OpenROAD script a stage, each saving a database, driven by make:

=============  ==================================================================================
stage          content
=============  ==================================================================================
libs           restricted Liberty files, derived from the kit by removing cells
synth          Yosys on the restricted libraries, flat
floorplan      outline, macros, taps, pins; power grid in a stage of its own (pdn)
place          scan replacement, global placement, scan stitching by location, repair, legalizing
cts            clock tree of drive-4 and larger SLVT buffers; each branch buffer moved to the
               centre of its loads; each SRAM clock pin gets a BUFx12f of its own, fed from the
               nearest branch buffer above the register leaves; then the constraints again with
               the tree built, setup repair and hold repair (10 ps margin)
grt            global route without overflow, repair on its parasitics (hold margin 15 ps)
route          detailed route, then LVT and SLVT fillers and decaps
eco            extraction of the routed wires; clock-pin slew at TT and hold at every corner;
               a hold miss is first mended by giving the clock leaf buffer of its launching
               register its LVT twin (same footprint and pins, no wire changes), kept only when
               hold improves, setup stays met and the leaf's pins stay under 58 ps; otherwise,
               and where a clock pin is over 58 ps, leaf upsizing, hold repair and an
               incremental reroute of the nets that changed (again with the wires of a pin's
               net destroyed when the router stops on DRT-1231); with no miss nothing changes
final, gds     final database, netlist, DEF and constraints; GDS with the platform's layer map
handoff        views for chip integration from the final database: abstract LEF, timing models
               at SS, TT and FF, netlist, SPEF, constraints and cell audit (integration notes)
=============  ==================================================================================

A wider hold margin in the early stages did not pay. At 25 ps in the tree stage, nearly
every scan input (10,348 endpoints) came under repair, which stopped at 11,002 buffers
with -47.6 ps left; at 25 ps in global route, each buffer rerouted its nets and the
repair had not ended after 30 minutes. The kit's technology LEF has no antenna rules, so
the flow has no antenna repair and sign-off's antenna check has nothing to judge.

Functional ECO
==============

Functional ECO 1 put the frame-tag scrub and the LAST_MEAN correction into the routed
database of release 1.0 as a netlist patch. Its route held every start wire, and the
router then left corner-spacing and end-of-line errors between new and held wires
(record e06), so it was never signed off. Release 1.1 takes the same RTL change, with
three defects mended after it (record d01), through a new run of the whole flow.

ECO 1's patches (``eco/``), stages (``flow/eco1.mk`` and the ``flow/eco1_*`` scripts) and
sign-off configuration (``signoff/itm_eco1.toml``) stay in the tree, outside the build
and CI. They apply to release 1.0's RTL and run at commit 795d184, where the RTL, bench,
constraints and flow scripts of 1.0 stood unchanged, so that ``make`` rebuilt the routed
database of 1.0 exactly. There the ECO's stages start from ``build/itm/6_final.odb`` and
write everything under ``build/eco1/``, as this section describes.

No tool works out a functional patch for us, so the patch is written by hand as the RTL
of the changed logic alone, next to the RTL patch that the bench and the equivalence
proof use:

===========================  ===========================================================
file                         content
===========================  ===========================================================
``eco/rtl.patch``            unified diff against ``rtl/``, new files included
``eco/tb.patch``             unified diff against ``tb/`` and ``tests/``
``eco/model.patch``          unified diff against ``model/``
``eco/netlist/*.sv``         the netlist patch: a top module with the changed logic,
                             which instantiates the new RTL units and the glue
``eco/netlist/sites.json``   where each port bit of that module meets the database
===========================  ===========================================================

The patch module mirrors the RTL's hierarchy (an instance ``u_histogram`` that holds the
new unit, for example), so that its flattened register names are those of the
resynthesized block. Its ports are tied to the routed database by ``sites.json``:

================  =============================================================================
key               meaning
================  =============================================================================
``top``           name of the patch module
``files``         its sources, from the repository root; they may name files of
                  ``build/eco1/source/rtl/``
``clock``         the port that takes ``pix_clk``; each new flop gets the leaf net of the
                  nearest start flop instead
``inputs``        one site for each input bit but the clock (``name`` or ``name[3]``)
``outputs``       a list of pins for each output bit
================  =============================================================================

================  ======================================  ====================================================
port              site                                    meaning
================  ======================================  ====================================================
input             ``{"register_n": "INSTANCE"}``          the net on QN of that flop of the start database, so
                                                          the port carries the register inverted and the
                                                          module inverts it
input             ``{"pin": "INSTANCE/PIN"}``             the net on that pin in the start database, before
                                                          any interception
output            ``[{"pin": "INSTANCE/PIN"}, ...]``      each pin leaves its net and is driven by the port;
                                                          the old net usually comes back as an input of the
                                                          same pin
================  ======================================  ====================================================

Instance names are those of ``6_final.odb``, with or without the backslashes that the
database puts before the brackets of an escaped name. The ECO runs in these stages, each
a make target with the content stamps of the flow:

================  ==================================================================================
target            content
================  ==================================================================================
``eco1-source``   copy of ``rtl/``, ``tb/``, ``model/``, ``tests/cases`` and ``design.json`` in
                  ``build/eco1/source/`` with the patches applied; its ``design.json`` names the
                  copy's files and adds the files that the RTL patch creates
``eco1-synth``    the patched RTL through ``flow/synth.tcl``, for the equivalence proof only
``eco1-patch``    the patch module alone through ``flow/synth.tcl`` (same libraries, register
                  mapping, dont-use list and ABC script), and its cell count
``eco1-insert``   cells and nets of the patch in a copy of ``6_final.odb``; sites resolved,
                  pins intercepted, flops made scan flops as in placement, each stitched into
                  the pixel chain of the nearest start flop ahead of that flop and clocked by
                  its leaf net; new chain lengths in ``reports/scan_chains.txt``; start cells
                  that drive nothing once the pins are intercepted removed, back to the first
                  cell with another load (``reports/removed_cells.txt``)
``eco1-place``    fillers out; each new cell, flops first, from the mean place of its neighbours
                  to the nearest 5 um square whose cells, new ones and their padding included,
                  fill at most 40% of its rows; legalized from there with every start cell
                  locked and two free sites beside each new cell
``eco1-route``    route of every net without wires (the stages above take the wires off each
                  net whose pins they change) with every other net's wires held: the
                  database goes out as DEF, and a session of its own makes each routed net a
                  special net with its segments and vias as special wires, routes the open
                  nets globally and in detail, and gives each held net its own wires back.
                  After a route with markers, each new cell within 1 um of a marker moves two
                  rows towards the other pins of its nets, with a placement blockage on the
                  marker, and the route runs again from a new DEF, up to three attempts. No
                  held net is freed, so only new nets and the start nets whose pins the ECO
                  changed are routed again (``flow/eco1_held.sh``)
``eco1-repair``   setup, hold, slew, capacitance and clock-pin slew on extracted wires, as in the
                  block's ECO stage, and nothing changes when nothing misses. First, each start
                  net with both start loads and patch loads gets a buffer at its driver for the
                  patch loads (``eco1_site_buffer_*``). The repair may then buffer any net; a
                  start cell that it resizes keeps the new size only at the same width, and
                  every start cell stays locked in the legalization
``eco1-reroute``  the route stage again after the repair
``eco1-hold``     on the second route's extracted wires, each site buffer whose input net lies
                  on a hold path under 3 ps takes the buffer of the largest input capacitance
                  (BUFx12f), since taking the patch loads off a start net speeds up its start
                  paths; legalized with every other cell locked, and its two nets routed again
                  by the route stage (``eco1-hold-route``)
``eco1-fill``     the start fillers back wherever no new cell lies, the gaps filled
``eco1-eco``      the block's own ECO stage, ``flow/eco.tcl`` unchanged, in ``build/eco1/eco/``:
                  a hold miss on extracted wires goes by giving the clock leaf buffer of the
                  launching register its LVT twin where hold and setup then pass, else by
                  hold buffers and a route of what changed
``eco1-final``,   ``flow/eco1_finish.tcl`` (the block's final stage, reporting on extracted
                  wires, since the database from the DEF session keeps no global-route guides)
                  and ``flow/stream.sh`` on ``build/eco1/``
``eco1-gds``
================  ==================================================================================

At commit 795d184 ``make eco1`` runs them all. The ECO was not part of CI, since it
starts from a routed database. Its sign-off configuration, ``signoff/itm_eco1.toml``, has the limits of 1.0,
a ``[frozen]`` table against ``build/itm/6_final.odb`` and goals on the cells that the
ECO adds and the nets that it routes again.

Verification
============

The specification and the bit-exact model come first. The self-checking top-level
testbench is written from the specification and compares every output pixel and every
ring byte with vectors from the model, and it checks the output timing and the latency
itself. The vectors are generated by ``python3 tests/cases/gen_cases.py``, and
``tests/run_bench.sh`` builds the testbench with Verilator and runs it once for each of
these runs:

=======================  =================================================================
run                      content
=======================  =================================================================
test=frames              seven frames of several sizes at the minimum vertical blanking,
                         with configuration changes, so that the curve follows them
test=short_blank         blanking of 200 clocks, SHORT_BLANK set and cleared, and frames
                         that start while the last line of the frame before is still due
test=pix_reset           pixel reset alone in mid-frame with uncommitted writes, a
                         ``vi_sof`` in the first clock after it, then the reloaded
                         configuration
test=ring_reset          ring reset alone in the request and acknowledge phases of a
                         transfer, next to a ``vi_sof``, in the middle of a write frame,
                         and before a pixel reset
test=ring                every register, clamps, hop counts, gaps, partial frames, back-
                         to-back commits and commits next to a ``vi_sof``
test=stats               same-bin streaks, 8 x 1 zones on a line of 20 zones, scene cuts,
                         a curve whose steps saturate the slope, and a ramp over every
                         curve segment
test=linked              one mapper in linked mode with the testbench as host and as the
                         other half, a frame without LINK_GO, and accesses outside the
                         wait
test=workload            two frames of full-width lines (3,840 pixels in 3,889 clocks)
test=long_pause          more than 256 accepted frames without a phase 1, in linked mode
                         with the host stopped and with blanking that abandons every
                         build, then the counts, zone words, status and the first curve
                         built against the model
test=scrub               scrub steps that meet a pixel update of the same bin, forwarding
                         during a scrub, each reset alone in mid-scrub and an access in
                         the first clock after it
test=last_mean           a ``vi_sof`` that reaches the generator in the last clock of the
                         scene-cut test
test=defects             the cases below in turn, each after both resets
=======================  =================================================================

The run test=defects plays the cases named in ``tests/cases/defects.list``. Before each
case after the first, the testbench asserts both resets for the case's power-up clocks
with the clocks running, then stops both clocks low and starts them again together. Each
case thus meets the clock phases and counters of a run of its own, and it is checked as
one. A mismatch names its case, and the run passes only when every case passes. The cases
cover the defects mended after release 1.0 and short ring resets:

=======================  =================================================================
case                     content
=======================  =================================================================
both_resets              both resets while a committed set waits, the pixel reset ending
                         while the ring side's request is still in its synchronizer, then
                         a frame before the reload, which must run on the defaults
rewrite_overlap          a frame whose line timer ends while the rewrite of the curve
                         before it still runs, then a frame on the curve built from it
linked_overlap           the same in linked mode, where the short frame's HIST_READY must
                         come
short_blank_repeat       abandon after abandon, with SHORT_BLANK cleared between
link_late_repeat         six linked frames without LINK_GO, with LINK_LATE cleared after
                         each
overlap_repeat           overlap after overlap, with SHORT_BLANK cleared between
overlap_abandon          abandon after overlap, with SHORT_BLANK cleared between
abandon_overlap          overlap after abandon, with SHORT_BLANK cleared between
ring_reset_commit        a ring reset of 1 to 3 ring clocks around a ``vi_sof`` that
                         applies a commit, then a shadow write and a COMMIT at once
ring_reset_fetch         a linked fetch cut 1 to 10 ring clocks after byte 3 of
                         HIST_INDEX, then a fetch of another bin at once
=======================  =================================================================

The workload run prints ``FIGURE pixel_rate`` (0.987400, output pixels over clocks of
whole line periods) and ``FIGURE latency_clocks`` (3,942), and it gives the activity for
power. A second testbench instantiates two mappers in linked mode, feeds them the two
halves of a frame, plays the host's exchange and compares their curves word for word.
Each unit also has its own testbench against the model (``make -C tests/unit/<area>``,
for the areas arith, spatial, stats and ring). The design review lists which test or run
covers each known hazard.

RTL freeze
==========

The RTL of release 1.0 was frozen at commit 0f47125, the source of the first full run to
GDS. That of release 1.1 is commit e8f523f, which adds the frame-tag scrub and the
LAST_MEAN rule and mends the three defects of record d01. An RTL change needs a reason
from a report, a review finding or a failing test, and its commit message gives it.

State at release
================

Release 1.1 is the block of run r15, a new run of the whole flow from a clean checkout
of commit e8f523f, signed off by ``make signoff`` at commit eeb2fdd with the release bars
(both modes, every corner, nothing open) and every one of the project's own checks.
Release 1.0 (run r13, commit 7d3944f) is superseded, since its clock skew at SS with the
derate is 85.0 ps (record c02). The main figures are these:

========================================  ====================  ====================  ==============
figure                                    1.1, r15              1.0, r13              limit
========================================  ====================  ====================  ==============
setup slack, SS, extracted                +33.6 ps              +41.5 ps              0
hold slack, FF / TT / SS                  +6.6 / +19.7 /        +2.0 / +16.6 /        0
                                          +21.8 ps              +25.5 ps
``pix_clk`` insertion and skew at SS,     241.3 and 54.9 ps     285.2 and 85.0 ps     350 and 80 ps
with the derate
clock-pin slew at TT                      40.1 ps               55.27 ps              60 ps
static IR drop, worst rail                1.68% (11.7 mV)       1.67% (11.7 mV)       3%
power on the workload                     73.1 mW (estimate)    73.2 mW (estimate)    none
die area                                  39,280 um2            39,280 um2            39,300 um2
cells placed                              64,377                64,494                100,000
latency and pixel rate                    3,942 clocks,         3,942 clocks,         3,969, 0.9874
                                          0.987400              0.987400
========================================  ====================  ====================  ==============

The clock figures of 1.0 are those of the clock script as it now is, on a rebuild of
1.0's database. The clock tree is the stock builder's from the southwest corner, with
its branch buffers moved to the centre of their loads and a leaf buffer for each SRAM,
not the planned trunk on M7.

These items stay listed as known limitations:

* No clock gates are used. They are a power measure, and an ICG under a leaf buffer would
  have added 40 to 56 ps to an insertion budget that looked tight before routing. If the
  power figure calls for them, they will stand only at the roots of subtrees where one
  enable covers many registers (the word registers and the curve generator), behind a
  wrapper whose test enable is ``scan_en`` and whose enable includes the reset.
* The histogram's and the RGB line buffer's assertions, qualified by the first reset,
  are bound in from the bench, which passes every random start of record a01
  (``make bench-seeds``). Sign-off's bench takes no ``bind``, and its RTL runs start
  from zeros.
* The pins are placed by the pin script in both releases, and 66 scan and output pins of
  1.1 lie elsewhere along their edges than in 1.0.
