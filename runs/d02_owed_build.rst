=====================================================
d02: edges of a build owed to a frame
=====================================================

A frame whose ``vi_sof`` comes during the rewrite of the curve before it (phase 2) can
end before that rewrite has. The curve generator then owes the frame its build and starts
it once the rewrite has ended. This record measures where that build's HIST_READY and
phase 2 come at the pins, for the interface specification (Blanking below the minimum,
and Linked mode, step 1) and the specification (Statistics and curve generator).

What was run
============

``tests/probe/owed_build.sh`` on the RTL of release 1.1 (e8f523f; ``rtl/`` and ``tb/``
are unchanged since). It builds the top-level bench with
``tests/probe/owed_build_probe.sv`` bound into the curve generator, the ring registers and
the top, and plays the stimulus of ``tests/probe/owed_build_cases.py``:

* frames P and A (W 32, T 78, H 2, grey codes 200 and 900, FILTER_STRENGTH 256) and
  frame B (W 16, T 32, H 2, grey 584) with its ``vi_sof`` 603 clocks after A's frame end
  E_A, which is during A's rewrite, as in the bench case ``rewrite_overlap``;
* the same in linked mode, with LINK_GO for A and B's ``vi_sof`` 600 clocks after it, as
  in ``linked_overlap``;
* frame C (W 16, T 300, H 4, grey 700) with its ``vi_sof`` at six offsets after B's frame
  end E_B, SHORT_BLANK cleared over the ring before it;
* frame B alone in five other shapes (4 lines at T 48, 12 lines at T 32) and offsets, so
  that it ends two clocks and one clock before R, at R, and after R.

The frame-level model refuses this stimulus (the outcome of C depends on when A's rewrite
ended), so the bench compares nothing here. The probe prints the pin edges of ``vi_sof``,
the generator's states and its abandon and overrun as sampled at each edge, the ring
side's STATUS.SHORT_BLANK, and the red value of the first pixel of each output line. Edge
numbers are the bench's. A ``vi_sof`` reaches the generator 3 clocks after the edge that
samples it, and the script reads R, the first edge at which a ``vi_sof`` finds A's curve
complete, as the first edge of A's IDLE state minus those 3 clocks.

Output
======

::

    plain: E_A 4782, phase 2 of A 5346 (E_A + 564), B's vi_sof 5385, E_B 5449, R 5637 (E_B + 188), vi_sof to generator 3 clocks
      owed build of B: phase 2 at 6201 = R + 564, curve complete from 6460 = phase 2 + 259
    linked: E_A 4782, phase 2 of A 5984 (E_A + 1202), B's vi_sof 6120, E_B 6184, R 6275 (E_B + 91), vi_sof to generator 3 clocks
      build of A: HIST_READY set at 5071 = E_A + 289; owed build of B: HIST_READY set at 6564 = R + 289
    C at E_B + 624 (edge 6073 = R + 436): abandon, SHORT_BLANK after it 1, C's output lines r=1992 r=1992 r=1992 r=1992
    C at E_B + 751 (edge 6200 = R + 563): abandon, SHORT_BLANK after it 1, C's output lines r=1992 r=1992 r=1992 r=1992
    C at E_B + 752 (edge 6201 = R + 564): overrun, SHORT_BLANK after it 1, C's output lines r=2675 r=2675 r=2675 r=2675
    C at E_B + 830 (edge 6279 = R + 642): overrun, SHORT_BLANK after it 1, C's output lines r=2675 r=2675 r=2675 r=2675
    C at E_B + 1010 (edge 6459 = R + 822): overrun, SHORT_BLANK after it 1, C's output lines r=2675 r=2675 r=2675 r=2675
    C at E_B + 1011 (edge 6460 = R + 823): no abandon or overrun, SHORT_BLANK after it 0, C's output lines r=2675 r=2675 r=2675 r=2675
    B of 4 lines at T = 48, vi_sof at E_A + 677: E_B = R -2, build sampled from R + 4 = E_B + 6
    B of 4 lines at T = 48, vi_sof at E_A + 678: E_B = R -1, build sampled from R + 4 = E_B + 5
    B of 4 lines at T = 48, vi_sof at E_A + 680: E_B = R +17, build sampled from R + 21 = E_B + 4
    B of 12 lines at T = 32, vi_sof at E_A + 599: E_B = R +0, build sampled from R + 4 = E_B + 4
    B of 12 lines at T = 32, vi_sof at E_A + 600: E_B = R +1, build sampled from R + 5 = E_B + 4

Reading
=======

* A's rewrite lasted 291 clocks, 259 and one for each of B's 32 output pixels, as the
  interface specification gives.
* B's build counts from R as a build counts from its frame end: phase 2 at R + 564 and,
  in linked mode, HIST_READY at R + 289, against E_A + 564 and E_A + 289 for A. Counted
  from B's own frame end, phase 2 came at E_B + 752, 188 clocks after E_B + 564.
* At the pins, a ``vi_sof`` at R + 563 abandons B's build and frame C runs on A's curve
  (1992). One at R + 564 meets B's rewrite, which finishes, and C runs on B's curve
  (2675). One at R + 823, 259 clocks after B's phase 2 started, finds B's curve complete
  and sets no SHORT_BLANK; one a clock earlier sets it.
* A frame whose line timer ends at R - 2 or R - 1 is owed its build, and one that ends
  at R takes it in the generator's IDLE state. Each build is sampled in the generator
  from R + 4, as a frame's own build is from its frame end + 4. A frame that ends after R
  counts from its own frame end.
* Not run: an owed frame whose last output pixel comes later than R + 290, which would
  make the 274-clock term bind. The WAIT state that applies it is the same for every
  build.

The interface specification (Blanking below the minimum, Linked mode) and the
specification (Statistics and curve generator) give these edges from R.
