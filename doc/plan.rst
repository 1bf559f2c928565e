=======================================
ITM inverse tone mapper: specification
=======================================

The inverse tone mapper (ITM) turns standard-dynamic-range video into HDR. It takes one
10-bit BT.709 RGB pixel per clock at 1.05 GHz and returns one 12-bit PQ (SMPTE ST 2084)
BT.2020 RGB pixel per clock, a little more than one line later. The SoC carries two of
them, one per half of an 8K60 frame or one per 4K120 input, so each sees at most 3,840
active pixels in a line period of 3,889 clocks. There is no backpressure. The block is
hardened flat as the single level ``itm`` on the ASAP7 kit, restricted to the fab's
yield-approved cell list, with seven SRAM macros and about 50,000 cell instances.

The gain that expands each pixel comes from a tone curve. The block builds that curve
itself in every vertical blanking interval, from the luma histogram of the frame that just
ended, and filters it from frame to frame so that the picture does not pump. A scene cut,
seen as a large change in the zone statistics, resets the filter. Highlights get an extra
boost from a mask that finds small bright areas with a 3x3 local maximum and a
self-guided filter on luma. The 3x3 window is the reason for the line of delay, because
output line y can only be finished once input line y+1 has arrived.

Configuration and status go over a daisy-chained register ring of 8-bit frames on its own
100 MHz clock. Everything seen at the ports, including the ring protocol and the register
map, is specified in the interface specification (doc/interface.rst). This document gives
the function, the numeric formats, the units and their depths, the memories, and the
physical plan.

Data flow
=========

The pixel path is a straight pipeline, with two side paths that feed the curve and a
line of storage in the middle.

.. code-block:: text

   vi_* -> video in -> lin_a -> luma --+--> luma line buffer -> 3x3 window -> highlight mask --+
             |                         |                                                      |
             |                         +--> histogram, zone statistics -> curve generator     |
             |                                                                |               |
             +------> RGB line buffer (10-bit RGB, one line plus slack)       v               |
                              |                                          curve RAM            |
                              v                                               |               |
                            lin_b --------------------------------> expansion <---------------+
                                                                          |
                                          vo_* <- video out <- PQ <- color matrix

The input side linearizes each pixel (``lin_a``) only to compute its 12-bit linear luma
(Y12). Y12 feeds the luma line buffer, the histogram and the zone statistics. The RGB line
buffer stores the 10-bit input codes, not linear values, because a 10-bit code is the
smallest exact form of the pixel. A second linearizer (``lin_b``) therefore sits after
the buffer on the output side. The expansion stage looks up the curve gain for the
pixel's Y12, applies it in linear light, restores saturation, adds the highlight boost,
and hands the result to the BT.709 to BT.2020 matrix and the PQ encoder.

Output line y carries the timing of input line y+1, delayed by a fixed number of clocks.
The last line of a frame has no next line, so a line timer produces its timing one line
period after its own start. All four borders of the window are replicated.

Numeric formats
===============

Linear light uses block floating point per pixel. The three channels share a 6-bit
exponent E and each has an unsigned mantissa of ``LINEAR_BITS`` (L) bits. The value is
m x 2^(16-L-E), in units where SDR reference white (code 1023) is 1.0, or 100 nits. The
largest channel is normalized (its mantissa MSB is set), and an all-zero pixel has E = 63
and zero mantissas. Reference white, for example, is m = 2^(L-1) with E = 15, and the
darkest code (1) lands near E = 39, so the exponent covers the whole range with room for
the curve gain above white. ``LINEAR_BITS`` is the block's only sizing parameter, 16 as
planned and legal from 14 to 18. Throughput is one pixel per clock at every legal value.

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
linear luma Y12        u12              round(4095 x BT.709 luma), from lin_a
curve word             16 + 16 bits     value (u6.10 gain) and signed slope to the next
curve gain g           u6.10            1024 is 1.0, so the gain reaches 64
saturation             u2.6             64 is 1.0
highlight mask         u8               0 to 255
highlight strength     u8               scales the mask
PQ output              u12              SMPTE ST 2084 code, 4095 at 10,000 nits
=====================  ===============  ==============================================

The bit-exact model (model/pixel.py, model/spatial.py, model/stats.py) fixes every width
and rounding. It must stay within ΔE ITP 1.0 maximum and 0.3 mean of the floating-point
model (model/float_model.py) over the noise-dithered 128-step colour cube of the
reference paper ("Region of Interest-Based Parameter Optimization for Approximate Image
Processing on FPGAs", Section 6.1.3). That is 128 steps of 8 codes per channel, and every
pixel gets its own uniform noise inside its step. The cube is a test of the per-pixel
arithmetic, so it runs with the mask at 0 and a flat curve, once at a gain of 1.0 and
once at 4.0. The check (model/delta_e.py) prints the maximum and the mean of each pass
and fails above either limit. The spatial filter and the curve are tested by the
testbench against the bit-exact model.

Units
=====

Each unit is one module in ``rtl/<module>.sv``. The depths are the register stages from
input to output of each unit. The planned column is the plan's, and the RTL column is
what the unit's RTL declares now. The final figures replace both once the top level is
complete.

====================  ===================  ==========================================  =========  =====
unit                  module               job                                         planned    RTL
====================  ===================  ==========================================  =========  =====
video in              itm_video_in         pin registers, frame acceptance, line       2          2
                                           period, line timer, synthetic line
output timing         itm_video_timing     output flags, RGB read tap, frame end       none
linearizer            itm_linearizer       gamma-2.4 EOTF per channel by segmented     4          5
                                           table and interpolation, shared exponent
luma                  itm_luma             Y12 from the output of lin_a                2          3
luma line buffer      itm_luma_linebuf     two luma lines, three-row column stream     3          3
RGB line buffer       itm_rgb_linebuf      10-bit RGB, one line plus slack             one line
highlight mask        itm_highlight_mask   3x3 maximum, self-guided filter, mask,      18 to 22   21
                                           window column x+1 included
histogram             itm_histogram        128 bins, read-increment-write every pixel  side path
zone statistics       itm_zone_stats       sum and maximum of 16 x 8 zones             side path
curve generator       itm_curve_generator  scene cut, curve build, filter, rewrite     blanking
curve RAM             itm_curve_ram        curve lookup port and generator port        2          2
expansion             itm_expansion        curve gain, saturation compensation,        13 to 15   11
                                           highlight boost
color matrix          itm_color_matrix     BT.709 to BT.2020                           3          2
PQ encoder            itm_pq_encoder       segmented table with interpolation          4 to 5     4
output registers      itm                  vo_* pin registers                          1
ring node             itm_ring_node        frames, forwarding, hop count, alignment    ring
ring registers        itm_ring_regs        shadows, status copy, access registers      ring
crossings             itm_config_cdc,      configuration, status and access            both
                      itm_status_cdc,      transfers
                      itm_access_cdc
====================  ===================  ==========================================  =========  =====

Two rules keep every stage inside the 952 ps period at the slow corner. Every multiplier
is split over two register stages, and no SRAM output feeds logic before a register. We
aim for about 25% slack at synthesis, which is roughly twelve levels of complex logic or
a 24-bit adder per stage.

Linearizer
----------

A code is split into octaves by its leading one. Each octave has up to 16 sub-segments,
and the small octaves, where a segment would hold less than one code, store every code.
A segment entry holds a base and a delta, and the value is the base plus the delta times
the code's fraction within the segment, followed by normalization. This is the
two-level segmentation of the reference paper, Section 5.2.1, with sections that follow
the octaves of the input. The tables are generated by model/gen_tables.py into
rtl/itm_tables_pkg.sv for every legal ``LINEAR_BITS``.

Highlight mask
--------------

The mask works on Y12 in a 3x3 window. It takes the maximum of the nine samples and runs
a radius-1 self-guided filter. It forms the mean and variance over the window, the
coefficient a = var/(var + eps) as u0.8 from a pipelined restoring divider,
b = (1 - a) x mean, and q = a x I + b for the centre sample I. The coefficients are not averaged a second time. The mask is the mean of
q and the maximum, above the knee, scaled by the highlight strength and clamped to
0 to 255. The divider sets most of the unit's depth.

Expansion, matrix and PQ
------------------------

The curve RAM is indexed by Y12[11:4], and the gain is the word's value plus its slope
times Y12[3:0] / 16. The gain multiplies the three mantissas. Saturation compensation
moves each channel away from the pixel's luma by the saturation factor, and the boost
multiplies by 1 + mask x strength / 2^14. The matrix has positive coefficients whose rows
sum to 1. The PQ encoder scales by 0.01 (100 nits in 10,000), normalizes, and looks up a
table segmented by exponent and sub-segment with linear interpolation. Values below the
table's range give code 0, and values above 10,000 nits give 4095.

Latency
=======

Latency is counted in clocks from the edge that samples input pixel (x, y) at the
``vi_*`` pins to the edge at which the pixel is presented on the ``vo_*`` pins. The output
pixel (x, y) needs input (x+1, y+1), which arrives one line period T and one clock after
input (x, y). We call D the post-line depth, counted from the input pixel (x, y+1) at the
pins to the output pixel (x, y) at the pins. D includes the one clock of the window's
right-hand column, so the latency is T + D for every pixel, the synthetic last line
included.

The requirement allows one line plus 80 clocks, 3,969 clocks at T = 3,889. We hold D at
78 at most, which leaves two clocks of the 80 unassigned, so that a one-clock difference
in how the two ends of the measurement are counted cannot fail the goal. The longest
chain through the depths is the following. The RGB line buffer read and ``lin_b`` run
beside the mask and join it at the expansion, so they add nothing.

==========================================  ==============  ==========
stage on the post-line path                 planned clocks  RTL now
==========================================  ==============  ==========
video in                                    2               2
lin_a                                       4               5
luma                                        2               3
luma line buffer                            3               3
window column x+1 and highlight mask        19 to 23        21
expansion                                   13 to 15        11
color matrix                                3               2
PQ encoder                                  4 to 5          4
output registers                            1               1
D                                           51 to 58        52
limit                                       78              78
reserve for stages that closure adds        20 to 27        26
==========================================  ==============  ==========

The RTL column assumes one output register and nothing else between the units, which
holds until the top level is written. The final D is stated in the interface
specification, and the testbench measures the latency as ``FIGURE latency_clocks``.

Statistics and curve generator
==============================

The histogram has 128 bins of Y12[11:5]. Every valid input pixel reads its bin,
increments it two clocks later and writes it back in the next clock, one pixel per
clock. The three newer counts still in the pipeline are forwarded, so a pixel of the
same bin as one in flight takes its count from the pipeline, and the read of a bin that
is written in the same clock is suppressed and never used. Each 64-bit word holds an
8-bit frame tag, the block's own 24-bit count and, in linked mode, the partner's 24-bit
count. A word whose tag differs from the current frame's counts as zero, so the bins need
no clear at the start of a frame.

The zone statistics split the frame into a 16 x 8 grid of zones of ``ZONE_WIDTH`` by
``ZONE_HEIGHT`` pixels. Columns past the 16th count into the last column and rows past
the 8th into the last row. For each zone the block keeps the sum and the maximum of Y12,
for this frame and the last one, in the zone RAM, whose top address bit is the frame
parity. Each line is cut into runs at the zone borders, and every finished run is added
to its zone word by one read-modify-write. Zone words carry a tag too.

The generator starts when the line timer ends the frame, T clocks after the last
``vi_sol``. It runs these steps, with the clock counts of the current RTL:

1. Drain (24 clocks), for the statistics still in flight.
2. Scene-cut test and histogram sum (263 clocks). A zone has changed if its sum differs
   from the last frame's by more than ``CUT_ZONE_THRESHOLD`` times the area of a full
   zone, and the frame is a scene cut if at least ``CUT_COUNT_THRESHOLD`` zones have
   changed. Meanwhile a sequential divider forms one reciprocal of the pixel count, and
   then the frame's mean. The mean, the maximum and the decision go to the status
   registers.
3. In linked mode, a wait for the host's exchange (see the interface specification).
4. A wait until the last output pixel of the frame has left, since phase 1 reads the
   curve that the output is still using.
5. Phase 1 (276 clocks). The generator reads the 128 bins, forms the cumulative
   distribution and derives the gain at the 257 segment boundaries. The gain runs from
   ``GAIN_LOW`` at black to ``GAIN_HIGH`` at the top along the square of the normalized
   cumulative count, so luma levels that hold many pixels get the steeper part of the
   curve. Each gain is moved from the old curve's value towards the new one by
   ``FILTER_STRENGTH`` / 256, all the way on a scene cut. The results go packed into the
   older half of the zone RAM, which the scene-cut test has already read, so the
   generator needs no large register file. Each bin is cleared after it has been read.
6. Phase 2 (about 260 clocks, two words for each zone RAM word). The generator writes the
   256 curve words, from the top down, each with its value and the slope to the next
   boundary.

A ``vi_sof`` before phase 2 abandons the build and keeps the old curve. One during phase 2
lets it finish, with the output's reads first. Both set SHORT_BLANK (LINK_LATE in linked
mode).

The minimum vertical blanking Vb follows from this sequence. Counted from the last valid
input pixel, the generator starts after T - W + 2 clocks and needs about 290 clocks
before phase 1 (steps 1 and 2, with the reciprocal inside step 2). Phase 1 also waits
for the last output pixel, which leaves T + D clocks after that input pixel. Phases 1 and
2 then take about 540 clocks. So the curve is complete after about
max(T - W + 830, T + D + 540) clocks, which is at most about T + 820 (with W = 16). The
interface specification asks for max(2,000, 2T), which covers this for every legal T.
For T up to 1,180 the 2,000 clocks exceed T + 820, and for T above 820, 2T does. The
closest case is T = 1,000 with W = 16, which leaves about 180 clocks. With that blanking
phase 2 also ends before the next ``vi_sof``, so the next frame's output never meets the
rewrite.

In linked mode, the generator waits after the scene-cut test until the host has
exchanged the histograms and the scene-cut decision over the ring, and phase 1 then uses
the sum of the own and partner counts. The two mappers of an 8K frame therefore build the
same curve and leave no seam at column 3,840.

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
in tb/models. We need our own models because the kit's fakeram models OR a write into
the old word and its fakeregfile model has other ports than the LEF. The models replace
the word on a write, return read data one clock after the address, and flag a read and
a write of one address in the same cycle, which the design never issues.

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

RGB line buffer. The RGB of pixel (x, y) is needed about 25 clocks after input
(x, y+1) arrives, to meet the mask, and an in-place buffer would already have overwritten
it. The two macros therefore form one circular buffer of 512 words. The write pointer
advances by the line's word count (480 words for 3,840 pixels), and the read trails it
by exactly one line. The 32 spare words give 256 clocks of slack against the overwrite.
The write and the read take different fixed slots of each 8-clock word period.

Histogram. The 1R1W register file takes a read and a write every clock, which is why it
is the only register file. The forwarding described above keeps same-bin updates exact.
In blanking the curve generator owns both ports.

Zone RAM. Zone crossings are at least 8 clocks apart because ``ZONE_WIDTH`` is clamped
to at least 8, so the single port has time for the read and the write of each crossing.
The scene-cut test and phase 1 use it only in vertical blanking.

Curve RAM. The output side reads one word per output pixel and has priority. The
generator writes only in phase 2, between output frames, in cycles without an output
read.

Clock domains and crossings
===========================

``pix_clk`` and ``ring_clk`` are asynchronous. Each has its own active-low reset, which the
SoC delivers already synchronized to its clock, so every flip-flop has a synchronous
reset or none (the kit's scan flip-flops have no asynchronous reset). Only control state
is reset. Each reset is registered at its pin and fanned out through one more register
stage (itm_reset_tree), and the data behind each port is delayed by the same two
registers, so that a transfer in the first cycle after a reset is handled.

Three four-phase handshakes cross between the domains, each with a held data word beside
a synchronized request and acknowledge (itm_sync, three flip-flops into the pixel
domain, two into the ring domain):

* the configuration crossing (itm_config_cdc) carries a committed register set from the
  ring side's staging copy into the pixel side's pending copy,
* the status crossing (itm_status_cdc) carries counters, flags and events the other way,
* the access crossing (itm_access_cdc) carries linked-mode histogram accesses and their
  results.

Because every crossing is four-phase, a reset of either side returns it to idle without a
false transfer. The data words are timed with a one-pixel-period maximum delay and no hold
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
outline is fixed at RTL freeze. Cells then fill only about 31% of the area left by the
macros, so the placement density is set above that, to keep the datapath in a compact
stream instead of spreading it over the die.

.. code-block:: text

   north  | HIST >< ZONE | LUMA0 >< LUMA1 | RGB0 >< RGB1 | >< CURVE |        (macro row, 84 um)
   west   vi_*  video in, lin_a, luma | window, mask | lin_b | expansion, matrix, PQ  vo_*   east
   south  pix_clk, pix_rst_n (SW corner)   scan_* (west half)    ring_* (east half)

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
ring in the east half. ``pix_clk`` and ``pix_rst_n`` are on the south edge at the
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
* the SRAM clock pins hang on the register tree, not on a tree of their own,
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

The project's clock script reports insertion delay and skew of the routed design at
every corner, over registers and macro clock pins, and the distance of each port
register from the mean arrival.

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

The restricted Liberty files are derived at build time by scripts/make_libs.py from the
installed kit, by removing cells only. It removes:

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
which the clock tree takes a few hundred. The cell audit of the routed netlist reports
the banned instances (there must be none) and the SLVT share.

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

Verification
============

The specification and the bit-exact model come first. The self-checking testbench
(tb/itm_tb.sv) is written from the specification and compares every output pixel and
every ring byte with vectors from the model. Its runs are ``test=frames``,
``test=short_blank``, ``test=pix_reset``, ``test=ring_reset``, ``test=ring``,
``test=stats``, ``test=linked`` and ``test=workload``. The last is a sustained run of
full-width lines that prints ``FIGURE pixel_rate`` and ``FIGURE latency_clocks`` and
gives the activity for power. Each unit also has unit tests under tests/unit/ against the
model. The design review (doc/design_review.rst) lists which run covers each known
hazard.

Open at this stage
==================

* Clock gates are not used in the first pass. They are a power measure, and an ICG under
  a leaf buffer would add 40 to 56 ps to an insertion budget that is already tight. If
  the power figure calls for them, they will stand only at the roots of subtrees where
  one enable covers many registers (the word registers and the curve generator), behind
  a wrapper whose test enable is ``scan_en`` and whose enable includes the reset.
* The unit depths and D are planned figures until the RTL is complete.
* The cell area, and with it the outline, comes from the first synthesis.
* Insertion delay, skew, port register spread, SLVT share, power, IR drop and chain
  lengths are to be measured by the routed runs.
