=============================================
d01: three defects of the delivered RTL
=============================================

The block as delivered, release 1.0's RTL with functional ECO 1's RTL patch (commit
5d691b1, where the patch was taken into ``rtl/``), had three defects. Each got bench cases
written from the specification, which fail on 5d691b1, and a mend in the RTL, after
which every case passes. The cases play one after another, each from the power-up
sequence, in the bench run ``test=defects`` (``tests/cases/defects.list``), since
sign-off's bench takes twelve runs at most, and each fails there exactly as it fails in a
run of its own. The model reproduced all three, so it was corrected first to
follow the interface specification, and every earlier case file stayed byte for byte the
same (``make cases-check``).

Configuration copy after both resets
====================================

A ring reset and a short pixel reset that met while a committed set waited made the
frames run on that set instead of the defaults. The pixel side took its copy whenever
the request synchronizer read high and the request had not been seen. The pixel reset
cleared the seen flag, but the ring reset takes the request down only two ring edges
after the pin, and the request then passes a synchronizer without reset, so a pixel side
that left its reset in that time copied the staging set again from a ring side already
in reset.

The mend (ba506a4) gates the copy, and the seen flag, on ``reload_done``, which cannot
come while the ring side is in reset. A transfer left open by a pixel reset alone is still
delivered, once the reload handshake has completed.

Case ``both_resets``, on 5d691b1 (128 mismatches)::

    BENCH FAIL both_resets: video clock 3697 line 0 x 0: expected valid 1 sol 1 sof 1 rgb 54e 649 811, got valid 1 sol 1 sof 1 rgb 5d7 67c 971

Curve build of a frame that ends during the rewrite
===================================================

Only the generator's IDLE state started a build on the line timer's frame end. A frame
that ended during phase 2 of the build before it only counted as an overrun, so the
next frame ran on the older curve, and in linked mode its HIST_READY never came.

The mend (2f610c1) adds a flop, ``build_owed``, set by a frame end while the generator is
busy. The generator goes from IDLE straight into that frame's build. A ``vi_sof`` while
the build is still owed abandons it like a build before phase 2.

Cases ``rewrite_overlap`` and ``linked_overlap``, on 5d691b1 (``0x71b`` is gain 2.0 from
the curve before, ``0x879`` the curve built from the short frame, and STATUS ``0x08``
lacks HIST_READY)::

    BENCH FAIL rewrite_overlap: video clock 8695 line 7 x 9: expected valid 1 sol 0 sof 0 rgb 879 879 879, got valid 1 sol 0 sof 0 rgb 71b 71b 71b
    BENCH FAIL linked_overlap: ring clock 518: expected valid 1 start 0 data 28, got valid 1 start 0 data 08

SHORT_BLANK and LINK_LATE as events
===================================

The generator held both flags as levels, set at the first abandon or overrun and cleared
at the end of the next phase 1, and the status crossing turns only rising edges into
events. A second event before a completed build made no edge, so a cleared bit was not
set again. The mend (6aca68d) makes each abandon and each overrun a one-clock pulse,
which the crossing already collects between transfers.

Cases ``short_blank_repeat`` (abandon after abandon), ``link_late_repeat`` (six linked
frames without LINK_GO), ``overlap_repeat`` and ``overlap_abandon``, on 5d691b1, and
``abandon_overlap`` (overlap after abandon), which already passed there::

    BENCH FAIL short_blank_repeat: ring clock 439: expected valid 1 start 0 data 04, got valid 1 start 0 data 00
    BENCH FAIL link_late_repeat: ring clock 786: expected valid 1 start 0 data 28, got valid 1 start 0 data 20
    BENCH FAIL overlap_repeat: ring clock 525: expected valid 1 start 0 data 04, got valid 1 start 0 data 00
    BENCH FAIL overlap_abandon: ring clock 504: expected valid 1 start 0 data 04, got valid 1 start 0 data 00

``overlap_repeat`` fails through the second and third defects together, since on 5d691b1
the frame that would make the second overlap gets no build. The statistics unit bench
checked the two flags as levels, so its ``blanking`` run now counts one-clock pulses
between checks. It passes on the mend and fails on 5d691b1 with 309 clocks of
SHORT_BLANK where one event is due.

Stale acknowledge after a short ring reset
==========================================

The first defect's cause, a handshake signal that stays in a synchronizer without reset
across a reset of its own side, was looked for in every crossing. In the other direction,
a simulation of the crossings alone showed that a ring reset of one ring clock, with the
pixel side's acknowledge rising in the clock before it and a new COMMIT or fetch in the
first clock after it, closes the new transfer on the stale acknowledge. Through the
block's pins this cannot happen. A one-clock reset first sampled high at ring edge m
lets the crossings act from m + 2, a frame whose byte 0 comes at m reaches them at m + 5
at the earliest, and the stale acknowledge has left the synchronizer after m + 3. A bench
sweep agrees: ``ring_reset_commit`` (30 reset positions, lengths of 1 to 3 ring clocks
and five pixel phases) and ``ring_reset_fetch`` (120 positions) both pass on 5d691b1 and
on the mended RTL, and in 12 and 28 of their points the stale acknowledge reached the
ring side without meeting a request. The RTL was therefore left as it is. The two runs
stay as guards, and two planted faults with a five-stage acknowledge synchronizer
(``commit_stale_acknowledge``, ``fetch_stale_acknowledge``) make them fail with 557 and 48
mismatches.

What was not run
================

The linked-mode status windows of the model are still the wide ones of 1.0, so
``linked_overlap`` checks HIST_READY about 560 clocks after the short frame's end, looser
than the interface specification's bound. The overlap runs use grey frames, so they
check no pixel of a frame that meets a rewrite, which may show old and new curve words.
