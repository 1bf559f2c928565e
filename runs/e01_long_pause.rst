==================================================
e01: long pause, scrub and LAST_MEAN runs of ECO 1
==================================================

Release 1.1 adds a frame-tag scrub to the histogram and the zone RAM and makes an abandon
in the last clock of the scene-cut test keep LAST_MEAN. The bench gets three runs for it,
written from the specification and the interface specification before the patched RTL
was read: ``test=long_pause``, ``test=scrub`` and ``test=last_mean``. Their case files
come from the patched generator (``eco/model.patch``), and ``eco/tb.patch`` adds them to
the copy's design.json. ``test=scrub`` was changed once after the scrub's counts had been
seen (below). We ran the runs on the ECO copy and on a copy that has only the bench and
model patches, that is on release 1.0's RTL, where ``test=long_pause`` and
``test=last_mean`` must fail.

The long pause
==============

Each of the two pauses starts with a bright frame of 64 x 8 pixels (bins 72 to 127, 64
zones of 8 x 1) and goes on with 256 dark frames of 16 x 2 pixels (bins 3 to 15, four
zones), so 257 accepted frames pass without a phase 1. In the first pause the block is in
linked mode and the host sends nothing, so every wait ends at the next ``vi_sof``, 420
clocks after the line timer has ended the frame. In the second pause every ``vi_sof``
comes 160 clocks after that end, before the scene-cut test is over. The bins and zones of
the bright frame are untouched for exactly 255 frames, so without a scrub their 8-bit tag
equals the 257th frame's. After the first pause the host reads every bin's own count and
sends LINK_GO. After each pause the status is read and a ramp over every curve segment
shows the first curve built.

The last clock of the scene-cut test
====================================

The pin timing of that clock was measured on release 1.0's RTL with a throwaway probe
outside the repository, which drove one frame and then a ``vi_sof`` at T + k clocks
after the frame's last ``vi_sol`` and watched the generator. A ``vi_sof`` at T + 286
reaches the generator in the test's last clock. The probe found that clock at the same
offset for frames of 16 x 2 at T = 32, 48 x 3 at T = 80 and 64 x 5 at T = 200, and a
``vi_sof`` at T + 285, 286, 287, 323 and 324 after the first of them gave the table
below. In it the test's results are OWN_CUT, LAST_MAX and, outside linked mode,
SCENE_CUT and SCENE_CUTS.

=====================  =====================================  =========================
``vi_sof`` at          release 1.0 reports                    release 1.1 reports
=====================  =====================================  =========================
T + 285                nothing of the frame                   nothing of the frame
T + 286                the test's results and LAST_MEAN       the test's results
T + 287 to T + 323     the test's results                     the test's results
T + 324 and later      the test's results and LAST_MEAN       the same
=====================  =====================================  =========================

The model takes 286 as the offset from the line timer's end and refuses a ``vi_sof``
from T + 306 to T + 345, where the end of the division is not specified. ``test=last_mean``
abandons a bright frame at T + 285, 286, 287 and 386 outside linked mode and at T + 285,
286 and 287 in linked mode, and reads the status in the frame that abandoned it.

Results
=======

The copies were made as ``make eco1-source`` is meant to make them, with rtl/, tb/,
model/, tests/cases and design.json copied and the patches applied, from ``eco/rtl.patch`` of the RTL change at commit c7dc638 and this
commit's ``eco/tb.patch`` and ``eco/model.patch``. In each copy::

    bash tests/run_bench.sh

===================  ==========================================  ==============
run                  release 1.0 RTL                             ECO 1 RTL
===================  ==========================================  ==============
eight runs of 1.0    pass                                        pass
test=long_pause      FAIL, 1,066 mismatches                      pass, 1.36 s
test=scrub           pass                                        pass, 0.80 s
test=last_mean       FAIL, 4 mismatches                          pass, 0.21 s
all eleven runs      4.20 s                                      5.10 s
===================  ==========================================  ==============

On release 1.0 the first pause reads the counts of bins 72 to 127 back from the bright
frame (56 counts where the model has 0), then OWN_CUT 1 for 0, LAST_MEAN 4,095 for 317
and LAST_MAX 4,095 for 496, and 498 pixels of the ramp differ. The second pause gives
SCENE_CUT and OWN_CUT 1 for 0, SCENE_CUTS 3 for 2, LAST_MEAN 4,095 for 283, LAST_MAX
4,095 for 479, and 498 pixels of its ramp. ``test=last_mean`` fails only at T + 286, in
both modes::

    BENCH FAIL last_mean: ring clock 1303: expected valid 1 start 0 data 02, got valid 1 start 0 data 0d
    BENCH FAIL last_mean: ring clock 1304: expected valid 1 start 0 data df, got valid 1 start 0 data 65
    BENCH FAIL last_mean: ring clock 4077: expected valid 1 start 0 data 02, got valid 1 start 0 data 0d
    BENCH FAIL last_mean: ring clock 4078: expected valid 1 start 0 data de, got valid 1 start 0 data 63

That is LAST_MEAN 3,429 (the bright frame's) for 735, and 3,427 for 734 in linked mode.

Sign-off ran on the ECO copy with a configuration in the build folder, not committed,
which includes the ECO's locked limits, points ``design`` at the copy's design.json and
lists the two faults below::

    signoff run build/eco1_bench.toml --only design,bench,coverage,faults -j 4 --out build/signoff/eco1_faults

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  faults       2 of 2 items passed, 42 s

Its simulation time for all eleven runs is 5.0 s (``rtl_simulation_s``), against 40 s.
Coverage is 99.7% of lines (1,229 of 1,233) and 98.4% of branches (567 of 576). The
faults are ``eco/faults/scrub_off.patch`` (the scrub never writes), caught by
``test=long_pause``, and ``eco/faults/last_mean_pending.patch`` (the set of the mean wins
over the abandon again), caught by ``test=last_mean``. Of the mutants of the ECO copy in the
default draw, 28 of 30 over all modules and 18 of 20 in control logic were caught (bars 26
and 14). Three of them lie in the scrub or its idle term, and all three were caught::

    signoff run build/eco1_bench.toml --only mutants -j 4 --out build/signoff/eco1_mutants

Assertions and the scrub's counts
=================================

The histogram's and the RGB line buffer's assertions are bound in from
``tb/itm_tb_checks.sv`` of the copy, in the form of record a01 that is armed by the first
reset. The histogram's checks the ports of the register file's wrapper, so it sees the
scrub's reads and writes. A third assertion, bound into both RAMs' units, fires when a
scrub step writes a word that something else has written since the step's read,
including in the clock of that read. Sign-off's ``design`` check counts a ``bind`` as
the bench reaching inside the design (``fail bench/inside: 4 places where the bench
reaches inside the design``), so the bound files are not in design.json's bench, and
``make eco1-bench-checks`` builds the bench with them instead.

========================================================  ==============================
run                                                       result
========================================================  ==============================
``make eco1-bench-checks``, every run from zeros          11 of 11 pass
``make eco1-bench-seeds``, seeds 1 to 24 of record a01    264 of 264 pass
the same starts on release 1.0's RTL, with the bound      seeds 7 and 15 fail at time 0
histogram and line buffer assertions beside the RTL's     in every run, from the RTL's
own                                                       assertion, never a bound one
``make eco1-bench-checks-fails``, the ECO copy without    the bound histogram assertion
same-bin forwarding                                       fires in all 11 runs
a throwaway ECO copy whose histogram scrub is idle        the histogram assertion fires
while a pixel's write is due (``~write_valid`` left out)  in 4 runs, the scrub and the
                                                          long pause among them
========================================================  ==============================

A monitor bound in with the assertions prints how often each scrub's steps ended. It
decides nothing. In ``test=scrub`` the lines start at each of the three clocks of a step::

    SCRUB zone RAM: 16985 steps, 5984 writes, 64 wraps, abandoned by a pixel 1032 (second clock 633, third 399, same word 0), by the generator 6, by a reset 2
    SCRUB histogram: 20239 steps, 3275 writes, 156 wraps, abandoned by a pixel 786 (second clock 402, third 384, same word 4), by the generator 41, by a reset 2

and in ``test=long_pause``::

    SCRUB zone RAM: 9714 steps, 7360 writes, 37 wraps, abandoned by a pixel 1059 (second clock 513, third 546, same word 0), by the generator 517, by a reset 0
    SCRUB histogram: 10776 steps, 6887 writes, 84 wraps, abandoned by a pixel 514 (second clock 513, third 1, same word 2), by the generator 518, by a reset 0

The first version of ``test=scrub`` built a curve after every frame, so no bin was two
frames old and the histogram's scrub never wrote in it (0 writes). Two small frames with
abandoned builds now come before each frame of one-bin lines.

Not checked
===========

* Gate-level runs of the three new runs were not part of these runs.
* The same-word count of the zone RAM is not measured, because a pixel can end a run into
  any zone, and the histogram's steps met a pixel of their own bin only 4 times in
  ``test=scrub``.
* In linked mode the model updates LAST_MEAN and LAST_MAX only when the wait ends, so no
  run reads them while the generator waits.
* ``make eco1-source`` is not in this branch, and design.json must be copied into the
  copy before the patches are applied, since ``eco/tb.patch`` adds the runs to it.
