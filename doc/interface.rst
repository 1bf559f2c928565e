==============================
ITM interface specification
==============================

The block has a video input on its west edge, a video output on its east edge, a
register ring on its south edge, and scan ports. Video runs on ``pix_clk`` at 1.05 GHz,
one pixel per clock with no backpressure. The ring runs on ``ring_clk`` at 100 MHz,
asynchronous to ``pix_clk``. What is seen at the ports and in the registers is given
here, cycle by cycle where it matters, for the testbench and for integration. The
function behind the pixels is in the specification and, bit for bit, in the reference
model.

Clock edges are counted as the testbench counts them. An input is "sampled at edge n"
when the rising clock edge n takes it, and an output "appears at edge n" when edge n is
the first edge that can sample the new value.

Ports
=====

=============== === ===== ========= ====== ==================================================
port            dir width clock     edge   function
=============== === ===== ========= ====== ==================================================
pix_clk         in  1               SW     pixel clock, 1.05 GHz
pix_rst_n       in  1     pix_clk   SW     pixel domain reset, active low, synchronous
vi_valid        in  1     pix_clk   west   input pixel valid
vi_sol          in  1     pix_clk   west   first pixel of a line, only with vi_valid
vi_sof          in  1     pix_clk   west   first pixel of a frame, only with vi_sol
vi_r            in  10    pix_clk   west   BT.709 code, red
vi_g            in  10    pix_clk   west   BT.709 code, green
vi_b            in  10    pix_clk   west   BT.709 code, blue
vo_valid        out 1     pix_clk   east   output pixel valid
vo_sol          out 1     pix_clk   east   first pixel of an output line
vo_sof          out 1     pix_clk   east   first pixel of an output frame
vo_r            out 12    pix_clk   east   PQ BT.2020 code, red, 0 when vo_valid is 0
vo_g            out 12    pix_clk   east   PQ BT.2020 code, green, 0 when vo_valid is 0
vo_b            out 12    pix_clk   east   PQ BT.2020 code, blue, 0 when vo_valid is 0
ring_clk        in  1               south  ring clock, 100 MHz
ring_rst_n      in  1     ring_clk  south  ring domain reset, active low, synchronous
ring_in_valid   in  1     ring_clk  south  a ring byte is present
ring_in_start   in  1     ring_clk  south  first byte of a ring frame, only with valid
ring_in_data    in  8     ring_clk  south  ring byte
ring_out_valid  out 1     ring_clk  south  forwarded byte present
ring_out_start  out 1     ring_clk  south  forwarded first byte of a frame
ring_out_data   out 8     ring_clk  south  forwarded byte, no meaning when not valid
scan_en         in  1     (test)    south  scan shift enable, 0 in functional mode
scan_in         in  17    (test)    south  chain inputs, [15:0] pixel, [16] ring
scan_out        out 17    (test)    south  chain outputs, [15:0] pixel, [16] ring
=============== === ===== ========= ====== ==================================================

Both resets arrive already synchronized to their clocks by the SoC. ``vi_sol`` and
``vi_sof`` are read only when ``vi_valid`` is 1, and ``ring_in_start`` only when
``ring_in_valid`` is 1.

Port timing
-----------

Budgets count from the mean arrival of the port's clock at the block's registers. Every
input is driven by a BUFx4 and every output drives 4 fF.

=====================================  ======  ==================  ==================
ports                                  mode    input delay (max)   output delay (max)
=====================================  ======  ==================  ==================
vi_*, pix_rst_n                        func    380 ps
vo_*                                   func                        475 ps
ring_in_*, ring_rst_n, ring_out_*      func    4.5 ns              4.5 ns
scan_in[15:0], scan_out[15:0]          func    476 ps              476 ps
scan_in[16], scan_out[16]              func    5 ns                5 ns
scan_in, scan_out                      shift   5 ns                5 ns
=====================================  ======  ==================  ==================

Minimum delays are 0. In ``func`` the last flip-flop of each chain is a functional
register, so ``scan_out`` toggles and carries no meaning. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift``, so it has no budget in either mode.

Video input
===========

A frame is a sequence of lines. A line is W consecutive clocks with ``vi_valid`` at 1,
the first of which has ``vi_sol`` at 1. The first line of a frame also has ``vi_sof`` at
1. Pixels are in raster order, left to right and top to bottom. The line period T is the
distance from one ``vi_sol`` to the next, and the block measures it from the first two
lines of every frame.

==========================================  ========  ===============  =========
quantity                                    symbol    minimum          maximum
==========================================  ========  ===============  =========
active pixels per line, a multiple of 16    W         16               3,840
line period, the same for every line of     T         W + 16           3,889
a frame
lines per frame                             H         1                4,320
vertical blanking, from the last valid      Vb        max(2,000, 2T)
pixel of a frame to the next vi_sof
vertical blanking in linked mode            Vb        see Linked mode
==========================================  ========  ===============  =========

Every line of a frame has the same W, and ``vi_valid`` is 0 between lines. Every
``vi_sol`` after the first of a frame comes exactly T after the one before, so the
minimum horizontal blanking is 16 clocks. The frame height is not configured. The line
timer ends a frame when no ``vi_sol`` has come T clocks after the last one. After line 0
it waits 3,889 clocks for line 1, because the frame's T is not known yet. A frame with T above
3,889 is outside this specification. It ends after its first line, which is output as a
one-line frame, and its other lines are dropped.

The SoC's two full-size cases are one half of an 8K60 frame (W = 3,840, H = 4,320) and a
4K120 frame (W = 3,840, H = 2,160), both with T = 3,889 and a vertical blanking of at
least 7,778 clocks (two lines). A testbench frame of W = 64, T = 113 and H = 6 needs at
least 2,000 clocks of vertical blanking.

In every blanking rule, T counts as 3,889 for a frame of one line, because the block
waits that long for line 1. A one-line frame therefore needs a vertical blanking of at
least max(2,000, 2 x 3,889) = 7,778 clocks, whatever its W. Its last line appears as if
the next line had started 3,889 clocks after its ``vi_sol``. For example, after a
one-line frame of W = 64, a ``vi_sof`` 2,000 clocks after the last valid pixel comes
while the block still waits for line 1, so it is refused as a mid-frame ``vi_sof`` (see
below) and its whole frame is dropped.

Blanking below the minimum
--------------------------

A ``vi_sof`` sampled less than T + 65 clocks after the last valid pixel of the last
accepted frame (that is, less than T + W + 64 after its last ``vi_sol``) comes while the
block still emits that frame's last line or within 64 clocks after it. It is ignored, and
the whole frame it starts is dropped with no output. A dropped frame does not count as a
frame before, so the next ``vi_sof`` is again measured from the last accepted frame. The
64 clocks keep the new frame's configuration, which is applied at its ``vi_sof``, away
from the last output pixels of the frame before, which are still in the pipeline.

A ``vi_sof`` that comes in the middle of a frame is ignored in the same way, with its
whole frame. The frame in progress ends as if the line before that ``vi_sof`` had been its
last, and its last output line is timed from that line's ``vi_sol`` (T later, or 3,889
clocks if it was line 0).

From T + 65 clocks up to the minimum, the frame is accepted and its pixels and timing are
correct, but the curve built from the frame before may not be ready in time. The outcome
depends on the edge at which the rewrite of the curve RAM (phase 2) starts. That is
T + 564 clocks after the edge that samples the frame's last ``vi_sol``, or 274 clocks
after the edge at which its last output pixel appears if that is later. The one exception
is a frame whose ``vi_sof`` came during the rewrite of the curve before it and whose line
timer ends before that rewrite has ended, that is, whose last ``vi_sol`` is sampled more
than T clocks before R, the first edge at which a ``vi_sof`` would find the curve before
complete (see below). Its build starts only when that rewrite has ended, and its phase 2
starts 564 clocks after R, or 274 clocks after the edge at which its last output pixel
appears if that is later. In linked mode phase 2 can also be held back by a late LINK_GO
(see Linked mode). In both of the following cases STATUS.SHORT_BLANK is set, or
STATUS.LINK_LATE in linked mode.

If the ``vi_sof`` is sampled before phase 2 starts, the build is abandoned and the curve
in use is kept for the next frame. The frame before is still counted in FRAME_COUNT. Its
OWN_CUT, LAST_MAX and, outside linked mode, SCENE_CUT and SCENE_CUTS are reported if the
scene-cut test had finished before that ``vi_sof``, and LAST_MEAN if its division had also
finished, about 40 clocks later. Registers not reported keep their earlier values. Counted
from the last ``vi_sol`` of the frame, a ``vi_sof`` sampled before T + 286 clocks reports
nothing of the frame, one from T + 286 to T + 323 reports all but LAST_MEAN, and one from
T + 324 on reports LAST_MEAN too. A ``vi_sof`` at T + 286 reaches the generator in the
last clock of the scene-cut test, which counts as coming after the test and before the
division. Release 1.0 reports LAST_MEAN in that one case too, about 40 clocks after the
``vi_sof``, which release 1.1 corrects. Since a ``vi_sof`` is accepted only from
T + W + 64, these edges can be met only with W up to 208 (T counts as 3,889 for a
one-line frame).

If the ``vi_sof`` is sampled at the edge at which phase 2 starts or later, the rewrite
runs to its end, with output reads having priority. It lasts 259 clocks, plus one for each
clock in which an output read takes the curve RAM. A ``vi_sof`` sampled that many clocks
or more after phase 2 has started finds the curve complete. The first output pixels of the
new frame can read a mix of old and new curve words only if they come before the rewrite
ends (the order is free). The rewrite reads the zone RAM, so zone updates of the new frame
are dropped until it ends. That frame's zone sums, maxima, mean and scene-cut decision,
and the scene-cut decision of the frame after it, are then undefined. With the minimum
blanking none of these cases occurs.

The block does not check the other rules. A frame that breaks one (a line shorter or
longer than the first, a ``vi_sol`` early or late, less than 16 clocks of horizontal
blanking) gives undefined output pixels and timing for that frame, and its statistics,
and the curve built from them, are undefined too. The line timing and the line buffers
restart with the next ``vi_sof``. The curve then recovers through its filter, at once on
a scene cut.

Video output
============

Output line y carries the timing of input line y+1, delayed by the post-line depth D.
If the ``vi_sol`` of input line y+1 is sampled at edge n, output line y appears at edges
n + D to n + D + W - 1 with ``vo_valid`` at 1, ``vo_sol`` at 1 on its first pixel and
``vo_sof`` at 1 on the first pixel of line 0. The last line of a frame (y = H - 1) appears
as if input line H had started T after the ``vi_sol`` of line H - 1, with the T of the
frame, or 3,889 for a one-line frame. ``vo_valid``, ``vo_sol`` and ``vo_sof`` are 0 between output lines, and
``vo_r``, ``vo_g`` and ``vo_b`` are 0 whenever ``vo_valid`` is 0.

Output pixel (x, y) is computed from the 3x3 window of input pixels around (x, y), with
the rows above the first and below the last, and the columns left of the first and right
of the last, replaced by their neighbouring edge row or column. Its RGB is the input's
RGB at (x, y).

The latency of every pixel, from the edge that samples it at the ``vi_*`` pins to the
edge at which it appears at the ``vo_*`` pins, is T + D, with T = 3,889 in a one-line
frame. D is 53 clocks and includes the one clock by which input (x+1, y+1) follows
input (x, y+1). At T = 3,889 the latency is 3,942 clocks, against the specification's
limit of 3,969 (one line period plus 80 clocks).

An accepted frame is always output whole and in order, unless a pixel reset cuts it.
No pixel of a frame started before a pixel reset appears after it.

Register ring
=============

The blocks of the SoC that carry registers form a ring. The host sends frames of four
bytes into the first block, every block forwards every byte to the next, and the last
block's output returns to the host. A byte is transferred in every ring clock in which
``ring_in_valid`` is 1, and ``ring_in_valid`` may drop between the bytes of a frame.

=====  ===========================================================
byte   content
=====  ===========================================================
0      bit 7 is 1 for a read and 0 for a write, bits 6:0 are the hop count, with ring_in_start at 1
1      register address
2      value bits 15:8
3      value bits 7:0
=====  ===========================================================

Forwarding. Every byte sampled at ``ring_in_*`` at edge n appears at ``ring_out_*`` at
edge n + 3, with the same valid and start, so the forwarding latency is 3 ring clocks.
Byte 0 leaves with its hop count decremented by one, modulo 128, in every block. Other
bytes leave unchanged, except bytes 2 and 3 of a read frame at its target.

Target. A block whose input byte 0 has a hop count of 0 is the frame's target. In a ring
of two mappers, hop count 0 addresses the first and hop count 1 the second. Since the
count is consumed by position, both mappers are the same layout with no strap pins.

Write. The target writes the value of bytes 2 and 3 into the register of byte 1, and the
write takes effect two ring clocks after the edge that samples byte 3 at
``ring_in_data``. A write to a read-only or unused address is ignored.

Read. The target captures the whole 16-bit register two ring clocks after the edge that
samples byte 1 at ``ring_in_data``, and sends it in bytes 2 and 3 in place of whatever
the host put there. Reads have no side effects.

Partial frames. A byte with ``ring_in_start`` at 1 always begins a new frame, so a frame
cut short by a new start is abandoned. Its bytes already forwarded stay as they left the
block, so byte 2 of a read at its target carries the register's high byte. No access takes
place for an abandoned frame (a write needs its byte 3). Bytes after the fourth of a
frame, and bytes that arrive after a ring reset before any start, are forwarded unchanged
and cause no access.

For example, a host sets CONTROL of the second mapper to 0x0001 by sending 0x01, 0x01, 0x00,
0x01. The first mapper forwards 0x00, 0x01, 0x00, 0x01, each byte three ring clocks after
it came in. The second mapper writes CONTROL when its byte 3 arrives and forwards 0x7F,
0x01, 0x00, 0x01 to the host.

Register map
============

Every register is 16 bits. Bits above a register's field are ignored on a write and read
as 0.

=======  ====================  ======  ========  =====================================================
address  name                  access  reset     fields
=======  ====================  ======  ========  =====================================================
0x00     ID                    R       0x17E1    block identifier
0x01     CONTROL               RW      0x0000    bit 0 LINKED, linked mode
0x02     ZONE_WIDTH            RW      240       [11:0] zone width in pixels, below 8 stored as 8
0x03     ZONE_HEIGHT           RW      270       [11:0] zone height in lines, 0 stored as 1
0x04     FILTER_STRENGTH       RW      64        [8:0] weight of the new curve in 256ths, a
                                                 written value above 256 (all 16 bits
                                                 compared) stored as 256 (256: no filtering)
0x05     CUT_ZONE_THRESHOLD    RW      512       [11:0] Y12 change per pixel for a zone to count as
                                                 changed
0x06     CUT_COUNT_THRESHOLD   RW      32        [7:0] changed zones for a scene cut
0x07     SATURATION            RW      80        [7:0] saturation compensation, u2.6 (64 is 1.0)
0x08     HIGHLIGHT_STRENGTH    RW      64        [7:0] highlight boost strength
0x09     HIGHLIGHT_KNEE        RW      2048      [11:0] Y12 level above which the mask rises
0x0A     EPSILON               RW      256       [15:0] guided filter epsilon, 0 stored as 1
0x0B     GAIN_LOW              RW      2048      [15:0] curve gain at black, u6.10 (2.0)
0x0C     GAIN_HIGH             RW      10240     [15:0] curve gain at the top, u6.10 (10.0)
0x0F     COMMIT                W                 any write commits the registers 0x01 to 0x0C
0x10     STATUS                R/W1C   0x0000    see below
0x11     FRAME_COUNT           R       0         [15:0] accepted frames, modulo 65,536
0x12     SCENE_CUTS            R       0         [15:0] frames decided as scene cuts, mod 65,536
0x13     LAST_MEAN             R       0         [11:0] mean Y12 of the last frame, rounded down
0x14     LAST_MAX              R       0         [11:0] maximum Y12 of the last frame
0x20     HIST_INDEX            RW      0         [6:0] bin, a write starts a fetch of the bin
0x21     HIST_OWN_HI           R       0         [7:0] bits 23:16 of the fetched own count
0x22     HIST_OWN_LO           R       0         [15:0] bits 15:0 of the fetched own count
0x23     HIST_PARTNER_HI       RW      0         [7:0] bits 23:16 of the partner count, held
0x24     HIST_PARTNER_LO       W                 [15:0] a write stores {HIST_PARTNER_HI, value} as
                                                 the partner count of bin HIST_INDEX
0x25     LINK_GO               W                 bit 0 combined scene cut, starts the curve build
0x26     OWN_CUT               R       0         bit 0 this block's scene-cut decision, last frame
other                          R                 reads 0, writes are ignored
=======  ====================  ======  ========  =====================================================

A write-only register reads 0. The clamps apply when the register is written, after the
bits above the field have been dropped, so a read returns the stored value. A write of 2
to ZONE_WIDTH reads back as 8, and so does a write of 0x1004. FILTER_STRENGTH is the
exception, since it compares the whole written value, so 0x0200 reads back as 256.

======  ==================  ======  ================================================================
bit     STATUS field        access  meaning
======  ==================  ======  ================================================================
0       COMMIT_PENDING      R       a configuration transfer is open (a commit or a reload)
1       COMMIT_OVERRUN      W1C     sticky, a COMMIT came while a transfer was open
2       SHORT_BLANK         W1C     sticky, a curve build was abandoned or overlapped the next
                                    frame because of short vertical blanking
3       LINK_LATE           W1C     sticky, the same as SHORT_BLANK in linked mode, where it
                                    also covers a LINK_GO that came too late or never
4       SCENE_CUT           R       the last scene-cut decision (the combined one from LINK_GO
                                    in linked mode)
5       HIST_READY          R       linked mode, the generator waits for the host's exchange
6       ACCESS_BUSY         R       a histogram access or LINK_GO is in flight
15:7                        R       0
======  ==================  ======  ================================================================

Writing 1 to bit 1, 2 or 3 of STATUS clears it. Other bits of the written value have no
effect.

Configuration, commit and apply
===============================

The configuration registers (0x01 to 0x0C) exist three times on the ring side and twice
on the pixel side:

* shadow registers, which ring writes change and ring reads return,
* a staging copy, which a commit loads from the shadows and which no reset clears,
* the pixel side's pending copy and its active copy, which the pixel path uses.

A write to a configuration register always lands in its shadow, whatever else is in
progress. A write to COMMIT, when no transfer is open, copies all shadows into the staging
copy, marks the staging copy valid, sets COMMIT_PENDING and opens a transfer. The pixel
side copies the staging copy into its pending copy and makes the pending copy the active
one at the next accepted ``vi_sof``. COMMIT_PENDING clears once the set has been applied
and the handshake has returned to idle, at most 8 ring clocks after the edge that samples
that ``vi_sof``. A COMMIT while a transfer is open sets COMMIT_OVERRUN and is otherwise
ignored, so the shadows stay as they are and go with the next COMMIT. A host therefore
reads COMMIT_PENDING as 0 before it writes COMMIT, and at most one commit takes effect per
frame.

The active set changes only at an accepted ``vi_sof``, and always as a whole. It applies
to everything done for the frame that the ``vi_sof`` starts, that is its statistics and
scene-cut test, the curve built after it, and the processing of its output lines.

Timing of a commit against ``vi_sof``. A COMMIT whose byte 3 is sampled at
``ring_in_data`` at least 10 ring clocks before the edge that samples an accepted
``vi_sof`` is applied at that ``vi_sof``. One whose byte 3 is sampled after that edge is
applied at a later ``vi_sof``. In between, it is applied at that ``vi_sof`` or at the next
one (the order is free).

Read-back returns the shadows, so it can differ from the active set while writes are
uncommitted, after a ring reset alone, and until a commit has been applied.

Status and counters
===================

The pixel side sends its status to the ring side by a four-phase transfer, which replaces
the ring side's copy of all its fields in one ring clock. A ring read returns that copy,
so a value changed in the pixel domain reads back within 16 ring clocks. Two registers
read in two frames can come from different transfers. HIST_OWN_HI and HIST_OWN_LO are
consistent with each other, because they hold one fetch until the next.

FRAME_COUNT counts every accepted frame when the line timer ends it, T clocks after its
last ``vi_sol``. OWN_CUT and LAST_MAX are updated at the end of the frame's scene-cut
test, LAST_MEAN when the division of the mean ends, about 40 clocks later, and SCENE_CUT
and SCENE_CUTS when the decision for the curve is taken (at the end of the test, or at
LINK_GO in linked mode). In linked mode SCENE_CUT and SCENE_CUTS stay unchanged when the
build is abandoned before LINK_GO. Otherwise a frame whose build is abandoned follows the
rule of the section on blanking below the minimum. After a pixel reset the last frame's
zone sums count as zero, so the first frame is a scene cut only if enough of its zones
exceed the threshold on their own.

SHORT_BLANK and LINK_LATE are events in the pixel domain. Each is carried by the next
status transfer and sets its sticky bit on the ring side once, so a cleared bit is set
again only by a later event. COMMIT_OVERRUN is set on the ring side directly. A sticky
bit stays set until a STATUS write clears it, or a ring reset.

Statistics after a long pause
-----------------------------

From release 1.1 the statistics need no host action after a pause of any length without
a curve build, such as linked mode while the host has stopped the exchange, or vertical
blanking short enough to abandon every build. A scrub in each of the two RAMs keeps the
frame tags of old words from wrapping (specification, Frame-tag scrub). No word written
256 or more accepted frames earlier counts as the current frame's or as the last
frame's, so the counts, zone sums and maxima, OWN_CUT, LAST_MEAN, LAST_MAX, the
scene-cut decision and the first curve built after the pause are those of the frames
themselves. The scrub uses only clocks in which the RAM is otherwise idle, and changes no
output pixel, count, sum, maximum or status register. It needs no more than the minimum
line timing: the T - W + 25 clocks between a frame's last valid pixel and its scene-cut
test give every RAM at least 8 steps, where 2 would be enough.

Linked mode
===========

Two mappers that carry the two halves of one 8K frame must build the same curve, or the
picture would show a seam at column 3,840. In linked mode (CONTROL.LINKED at 1 in the
active set) each mapper waits after its scene-cut test, and the host adds each mapper's
histogram to the other's over the ring. Both generators then build from the same 128
counts and the same scene-cut decision.

The host's sequence for each frame is:

1. In each mapper, read FRAME_COUNT and then STATUS, until FRAME_COUNT differs from the
   value read here for the last exchange and STATUS.HIST_READY is 1. HIST_READY is set
   289 pixel clocks after the line timer has ended the frame, that is T + 289 clocks
   after the edge that samples its last ``vi_sol``. For a frame whose line timer ends
   while the rewrite of the curve before it still runs, HIST_READY is set 289 clocks
   after R, the first edge at which a ``vi_sof`` would find that curve complete
   (see Blanking below the minimum).
2. Read OWN_CUT of both mappers.
3. For every bin b from 0 to 127, in each mapper, write b to HIST_INDEX and, once
   STATUS.ACCESS_BUSY is 0, read HIST_OWN_HI and HIST_OWN_LO. Then write the other
   mapper's count to HIST_PARTNER_HI and HIST_PARTNER_LO.
4. Write LINK_GO to both mappers with bit 0 set to the OR of the two OWN_CUT bits.

The FRAME_COUNT test in step 1 is needed because the ring-side copy of HIST_READY can
still read 1 for up to 16 ring clocks after LINK_GO has cleared it. A host that loops
straight back to step 1 could otherwise run a second exchange in the same blanking. Its
fetches would return 0 and its partner stores would be dropped, and if it ran on into the
next frame's wait, the two mappers would build from different counts and their curves
would differ at the seam. For example, with LINK_GO sent to both mappers in ring clocks 0
to 7, a STATUS read captured 6 ring clocks later can still show HIST_READY at 1.
FRAME_COUNT moves when the line timer ends the next frame, well before that frame's
HIST_READY is set, and every status transfer carries both. A STATUS read made
after a FRAME_COUNT read that has moved therefore never returns the stale HIST_READY,
while the reverse order can.

A histogram fetch, a partner store and LINK_GO each complete within 10 ring clocks after
their byte 3 is sampled at ``ring_in_data``, and STATUS.ACCESS_BUSY is 1 until then. The
fetched count is in HIST_OWN_HI and HIST_OWN_LO once ACCESS_BUSY reads 0. A write to
HIST_INDEX, HIST_PARTNER_LO or LINK_GO while ACCESS_BUSY is 1 is ignored. A host whose
next such frame to the same block has its byte 3 at least 10 ring clocks after the last
one never finds the block busy. The pixel side serves the accesses only while HIST_READY
is 1. At other times a fetch returns 0 (HIST_OWN_HI and HIST_OWN_LO read 0), and a
partner store and LINK_GO are dropped.

LINK_GO clears HIST_READY and starts the build, whose phase 1 sums the own and the partner
count of each bin. The deadline has two parts. Byte 3 of LINK_GO must be sampled at
``ring_in_data`` at least 1,000 pixel clocks (about 0.95 us) before the next ``vi_sof`` is
sampled, and that ``vi_sof`` must also come at least T + D + 533 clocks after the frame's
last valid pixel, because phase 1 waits for the frame's last output pixel as outside
linked mode. The curve is then complete before the next ``vi_sof``. Once the output has
left, a ``vi_sof`` finds the curve complete if it is sampled at least two ring clocks plus
738 pixel clocks after byte 3 of LINK_GO. If the next ``vi_sof`` comes while the block
still waits, or before the curve rewrite has started, the build is abandoned, HIST_READY
clears, the curve is kept and STATUS.LINK_LATE is set. One that comes during the rewrite
lets it finish and sets STATUS.LINK_LATE too.

The exchange takes ten ring frames per bin for the two mappers (two index writes, four
reads and four partner writes). Because a fetch completes only 10 ring clocks after its
byte 3, the index writes, reads and partner writes of one bin cannot be packed closer than
44 ring clocks, so the 128 bins take at least 5,632 ring clocks. HIST_READY takes up to 16
more ring clocks to become visible, which makes 5,648 ring clocks (56.5 us, about 59,300
pixel clocks). The minimum vertical blanking in linked mode, counted from the last valid
pixel, is therefore T - W + 290 clocks to HIST_READY, plus the host's exchange time, plus
the 1,000-clock deadline, and at least T + D + 533 clocks. A short exchange can make the
second bound the larger one. For W = 3,840 and T = 3,889 and a ring of two mappers, the
first is about 61,000 pixel clocks (16 lines) with a host that keeps the ring busy. Other
blocks in the ring add their forwarding delay to every read, so the minimum grows with
them.

Partner counts last one frame. A bin whose partner count the host does not write in a
frame counts 0 for the partner, so a host that skips empty bins of the other mapper
still gets the right sum.

The 3x3 window of each mapper sees only its own 3,840 columns, so the columns on either
side of the seam are filtered with their own column replicated, as at any frame edge.

Resets
======

Each reset is registered at its pin and fanned out through one more register stage, and
the data of the port behind it is delayed by the same two stages. A transfer sampled in
the first clock in which the reset pin is sampled high is therefore handled like any
later one. No port accepts a transfer while the logic behind it is in reset.

Pixel reset alone
-----------------

When ``pix_rst_n`` is sampled low at edge n, the output pixels of edges n to n + 2 still
appear as normal. From edge n + 3 on, ``vo_valid``, ``vo_sol`` and ``vo_sof`` are 0 until
the first output line of a frame accepted after the reset. The rest of the frame in
progress is dropped. The block ignores the video input while the reset is held. The ring
keeps running normally, and its registers, the shadows and the staging copy are not
changed. From release 1.1, a step of the frame-tag
scrub in progress is abandoned without its write, and the scrub starts again at word 0.

The post-reset window starts at the first edge that samples ``pix_rst_n`` high, and lasts
1,024 clocks. In it the block clears the histogram and the zone statistics, writes the
default curve (gain 1.0 in every segment, value 1024 and slope 0), and asks the ring side
to reload the configuration. A ``vi_sof`` sampled in the window, at edge k with k from 0
to 1,023 counted from that first edge, is ignored, and the whole frame that it starts is
dropped with no output. The first ``vi_sof`` sampled at k = 1,024 or later is accepted.
A ``vi_sof`` in the very first clock after the reset is thus handled as any other one in
the window. The reset returns the active set to the defaults and empties the pending
copy.

The reload re-sends the staging copy if a commit has been made since the last ring reset,
and the defaults otherwise. Uncommitted shadow writes are never activated by a reload.
The reload uses the configuration transfer. When no commit is open at the reset,
COMMIT_PENDING is 1 while the reload runs, for at most about 60 pixel clocks with the
ring running, and a COMMIT in that time sets COMMIT_OVERRUN. With the ring running, the
reload then arrives within the window, and the first accepted frame uses it.

A configuration transfer that is open when the reset comes is delivered again after it,
so it is never lost. For an open commit, COMMIT_PENDING stays 1 until an accepted
``vi_sof`` applies the set, and the reload follows only after that, with the same staging
copy. The first accepted frame therefore runs on the committed set.

Status transfers and histogram accesses resume once the ring side has answered the
reload request, within 5 ring clocks after the first edge that samples ``pix_rst_n``
high, even while an open commit holds the reload itself back. A status transfer in
flight when the reset comes is cut, so a pixel-side change or a SHORT_BLANK or LINK_LATE
event in the last 16 ring clocks before a pixel reset may never read back. A histogram
fetch, partner store or LINK_GO whose byte 3 comes during a pixel reset, or before the
ring side has answered the reload request, keeps ACCESS_BUSY at 1 until then and is
then served as at any time outside HIST_READY (a fetch returns 0). One in flight when
the reset comes is served again after it unless it had already completed.

After a pixel reset the curve filter starts from the default curve, and the pixel
domain's counters and flags (FRAME_COUNT, SCENE_CUTS, LAST_MEAN, LAST_MAX, SCENE_CUT,
OWN_CUT, HIST_READY) read 0 from the next status transfer on. The ring side's sticky
bits keep their values.

Ring reset alone
----------------

When ``ring_rst_n`` is sampled low at edge n, ``ring_out_valid`` and ``ring_out_start``
are 0 from edge n + 3 on, and no byte is forwarded or executed while the reset is held.
Bytes sampled at edges n - 2 and n - 1 still leave at edges n + 1 and n + 2, and an
access that they complete takes place. The reset then returns a written configuration
register to its default, and it cuts a transfer opened by a COMMIT. Other frames in
flight through the block are lost, and the next block sees a partial frame, which its
next start abandons.

A ring reset returns the shadows to their defaults, marks the staging copy invalid
(its contents are kept), clears STATUS, HIST_INDEX, HIST_OWN_HI, HIST_OWN_LO and
HIST_PARTNER_HI, and returns the
ring side of every crossing to idle. The pixel side keeps its active and pending sets,
and video continues without a break. A configuration transfer that the reset cuts is
either completed whole by the pixel side or not at all, never replaced by defaults or a
mix. Until the first status transfer after the reset, STATUS and the counters read 0,
except that COMMIT_PENDING can read 1 for up to 3 ring clocks if the pixel side had
just acknowledged a transfer. A SHORT_BLANK or LINK_LATE event that comes during the
reset, or that the status transfer cut by the reset was carrying, sets its sticky bit
after the reset, by the first status transfer. Read-back shows the
defaults while the active set is unchanged, so a host that resets the ring alone
rewrites and commits the configuration it wants.

A frame whose byte 0 is sampled at the first edge that samples ``ring_rst_n`` high is
forwarded and executed normally. The frame-tag scrub is in the pixel domain, and a ring
reset does not reach it.

Both resets
-----------

With both resets asserted, all of the above applies at once, and the block starts from
the defaults. The reload asked for by the pixel side is served when the ring side leaves
reset, with the defaults. The synchronizers of the crossings have no reset, so at
power-up both resets must be asserted together for at least 4 ring clocks.

A ring reset can outlast a pixel reset. The post-reset window still ends 1,024 clocks
after the pixel reset, whether the reload has arrived or not, and frames accepted
before the reload run on the defaults that the pixel reset loaded. The reload, when it
arrives, is applied at the next accepted ``vi_sof``, like any other transfer.

Where requests meet
===================

The table lists every place where two requests can meet on one address or resource, and
what the outcome is.

===============================  ===================================  ================================================
resource                         requests                             outcome
===============================  ===================================  ================================================
histogram bin                    two pixels of one bin within the     forwarded around the RAM, every valid pixel
                                 read-increment-write pipeline        counted exactly once
luma line buffer word            read of an old line and write of     never in one cycle, the read comes first and
                                 the new line                         returns the old line
RGB line buffer                  write of line y+1 and read of        never in one cycle, the read trails by one line
                                 line y                               with 256 clocks of slack
curve RAM                        output read and rewrite by the       rewrite only between output frames, output
                                 generator                            reads first, a mix only below the minimum
                                                                      blanking, flagged by SHORT_BLANK or
                                                                      LINK_LATE
configuration register           ring write during an open transfer   lands in the shadow, goes with the next COMMIT
COMMIT                           COMMIT during an open transfer       ignored, COMMIT_OVERRUN set
                                 (commit or reload)
active configuration             a transfer near an accepted vi_sof   applied whole, at that vi_sof or the next as
                                                                      in the commit timing rule
ring-side status copy            status transfer and a ring read      the read returns the copy before or after the
                                 capturing in the same ring clock     transfer, never a mix (the order is free)
histogram word in linked mode    partner store and pixel updates      never meet, since stores are served only
                                                                      while HIST_READY is 1, before the next vi_sof
histogram access                 a second access while one is in      the second is ignored
                                 flight
STATUS sticky bit                W1C write and a set in the same      the set wins, the bit reads 1
                                 ring clock
zone RAM                         zone update and the generator's      never meet with the minimum blanking, below it
                                 test, phase 1 or phase 2             the build is abandoned, or in phase 2 the
                                                                      zone updates are lost
histogram bin (1.1)              scrub and pixel updates of the       every valid pixel counted exactly once, with or
                                 same bin, with or without            without forwarding
                                 forwarding
zone word (1.1)                  scrub and zone updates               every run added exactly once
histogram or zone RAM (1.1)      scrub and the generator (scene-cut   the generator's results and the partner counts
                                 test, sum, linked fetches and        as without the scrub
                                 partner stores, phase 1, phase 2,
                                 post-reset clear)
histogram or zone RAM (1.1)      scrub and an accepted ``vi_sof``     statistics as without the scrub
histogram or zone RAM (1.1)      scrub and a pixel or ring reset      as the reset rules state, the scrub adds nothing
===============================  ===================================  ================================================

Known limitations
=================

Release 1.0 only: the histogram bins and the zone words carry the frame index modulo
256 as a tag, and a word whose tag differs from the current frame's counts as zero. The
tag advances at every accepted ``vi_sof``, and phase 1 of every build rewrites all bins
and the older half of the zone words with the current tag. If 256 or more accepted
frames pass without a phase 1, the tag wraps, and a bin or zone word that has not been
written for exactly a multiple of 256 frames counts as current. This happens in linked
mode while the host has stopped the exchange, or when the vertical blanking stays short
enough to abandon every build. The counts, zone sums and maxima are then wrong, and so
are OWN_CUT, LAST_MEAN, LAST_MAX, the scene-cut decision and the first curve built after
the pause. With release 1.0, after a pause of 256 or more frames without a build, a host
must have every word cleared before it relies on the statistics again, for example by a
pixel reset, which clears every word. Release 1.1 removes the limitation with the
frame-tag scrub (see Statistics after a long pause).
