==================================================
r05: clock tree from the southwest corner, the tail
==================================================

The first full run (r05) built the tree with the stock builder below the ``pix_clk`` port
at the southwest corner, SLVT buffers of drive 4 to 12, and the SRAM clock pins moved to
the nearest leaf net after the build. ``scripts/clock_tree_check.py`` on the tree with
placement parasitics, without derates, counting 8,436 pixel-clock sinks::

    corner  sinks  insertion_ps  earliest_ps  skew_ps  untimed  verdict
    SS       8436         423.9        298.1    125.9        0  FAIL
    TT       8436         369.6        248.2    121.5        0  FAIL
    FF       8436         345.2        223.6    121.6        0  FAIL

The latencies are not spread evenly. At SS, 6,255 sinks arrive between 300 and 320 ps and
742 more up to 340 ps, with a mean position near x = 143 um. The 1,359 sinks that arrive
after 340 ps all sit in the west of the core (mean x from 8 to 38 um, near the histogram
and zone macros), and the latest, at 424 ps, are the curve generator's registers at
x = 3 to 13 um. These are the sinks nearest the clock port, so the builder's tree, rooted
at the centre of the sinks, reaches them last over long branches back to the west.

Two trials on the same placement, measured the same way, did not help:

=========================================  ===============  ===========
tree                                       insertion SS ps  skew SS ps
=========================================  ===============  ===========
stock, clusters of 24 within 40 um (r05)   423.9            125.9
clusters of 16 within 30 um, levels held   417.8            140.8
two taps (west and main), no balancing     440.2            239.3
=========================================  ===============  ===========

A third trial built the planned structure in the clock tree stage itself: the sinks
within 70 um of the west core edge (2,044) and the rest (6,377) each on a chain of
BUFx12f trunk buffers from the port towards the group's centre (two and four buffers),
the builder below each tap, and BUFx4 delay buffers added in front of the west chain
until the group means met. Straight after the build, on placement parasitics at SS::

    cts: west 183.9 ps, main 300.9 ps after 0 delay buffers
    cts: west 287.7 ps, main 297.6 ps after 4 delay buffers

so the registers spanned 271 to 330 ps, which would meet both targets. After the rest of
the stage (SRAM clock buffers, detailed placement, setup and hold repair) the same script
measured 524 ps of insertion and 232 ps of skew at SS. The latest sinks are the luma line
buffer's word registers in the channel at (82, 123) um, whose leaf buffer shows 205 ps
of its own delay, so the leaf ended far from its registers or heavily loaded after
legalization. That is the next thing to find before the trunk goes into the flow; the
stage in the flow stays the stock builder until then.

The two-tap trial left the west subtree with 4 buffer levels and the main one with 6,
and its main tap hung on an unbuffered wire from the port, so it was unbalanced both
ways. The fix that follows from the paths is the planned trunk: buffers placed by script
along M7 from the port to the middle of the logic band, a separate short branch for the
west group, and each subtree's latency matched to the others by its trunk delay before
the builder works below the taps. The clock targets stay open in the sign-off pending list.
