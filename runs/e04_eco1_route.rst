=======================================================
e04: ECO 1, the route from squares under 40% full
=======================================================

The real patch of ECO 1 went through placement and detailed route again in ``build/eco1/``
of an integration checkout, from release 1.0's routed database as ``make`` rebuilds it, on
12 threads. Record e03 has the three earlier tries; this record has tries 4 to 6. Try 6,
a detailed route of the whole block, is the first with no marker.

Placement
=========

From their rough places, the mean place of their neighbours, 346 of the 370 new cells had
gone into the channel between the histogram's register file and the zone RAM, into 5 um
squares that were already 50 to 80% full. A count of release 1.0's routed DEF by 5 um
square showed the top of that channel, between y 125 and 140 um and x 10 and 30 um, with
0 to 16% of its area in cells and under 15% of its M2 and M3 tracks in use, against 50
to 80% of cells and 40 to 49% of M3 tracks from y 95 to 120 um. ``eco1-place`` now moves
each new cell, flops first, to the nearest 5 um square whose cells, new ones and their
two-site padding included, fill at most 40% of its rows, and legalizes from there
(commit f9eff0d)::

    eco1_place: new cells moved 13.0 um on average from their rough places, 47 by more than 20 um

The legalizer then moved no cell more than 3.0 um, and the top of the channel took most
of the patch. The global route of the 472 nets without wires grew from 6,419 um to
9,424 um, with no overflow.

Try 4: the marked nets routed again
===================================

The route stage as in try 1: every net keeps its guides, and an attempt that ends with
markers takes the wires off the nets that the markers name.

============  =======================================================================
attempt       result
============  =======================================================================
1             stopped on DRT-1231 at
              ``u_spatial.u_mask.u_divider.g_step[2].divisor[12]$_DFF_P_/SE``, in
              iteration 0, as in every earlier try; ``net3518`` loses its wires
2             1,056, 235, 227, 202, then 201 in every iteration up to the 64th
3             the wires of the 140 nets named by the 201 markers taken off: 692, 232,
              203, then 201; the marker report byte for byte that of attempt 2
============  =======================================================================

The run was stopped there, since a fourth attempt would have started from the same state.
The 201 markers (108 shorts, 69 end-of-line keep-outs, 10 end-of-line spacings, 2 cut
spacings and others; 109 on M3, 66 on M2, 12 on M4) now lay in the dense part of the
channel and beside the zone RAM, 40 of them in the square from x 15 to 20 um and y 120 to
125 um, and not among the new cells. Every marker but one names a net that the ECO had
routed again: of the 189 that the report gives with a box, 32 name a start net of 20
pins or more whose pins the patch changed (three scan-enable nets of 47 to 59 pins and
four clock leaves of 27 to 36 pins, which take the new flops), 18 a net of 8 to 19 pins,
38 a net of the patch, and 101 only start nets of fewer than 8 pins, which take a new
load or lose an intercepted pin. So the router routes those nets again through the dense
rows to their old pins, cannot get past the wires that it keeps there, and with the same
neighbours it finds the same result each time.

Try 5: the neighbours routed again
==================================

An attempt that ends with markers now also took the wires off every net whose guides on
M1 to M4 pass within 0.5 um of a marker, so that the router could move the old wires that
might block the new ones. On the report of try 4 that selected 1,502 nets (856 with no
margin, 2,505 with 1 um), found in 9 s. Attempts 1 and 2 repeated try 4 exactly (the same
DRT-1231 stop, then 1,056, 235, 227, 202 and 201 violations), as a route on a fixed
thread count should. Then::

    eco1_route: attempt 2 ended with 201 markers; the wires of 1634 nets are routed again, 140 of them named by a marker
    [INFO DRT-0199]   Number of violations = 2419.
    [INFO DRT-0199]   Number of violations = 321.
    [INFO DRT-0199]   Number of violations = 226.
    [INFO DRT-0199]   Number of violations = 201.
    ... 201 in every later iteration

and the marker report was again byte for byte that of try 4. With 1,634 nets routed
again, their neighbours are not what holds the markers. The shapes at the markers come
out the same whatever the router starts from, which points at something that no
attempt changes, such as the access to the pins of those cells in the incremental
mode; this was not found. The run was stopped during attempt 4.

The markers of tries 4 and 5 were read from the router's report only; no database with
them was written, since the stage writes one only after its fourth attempt.

Try 6: the whole block routed again
===================================

The route stage now keeps the incremental global route of the 472 nets without wires,
then takes the wires off every other signal net as well (65,470), keeps every net's
guides and non-default rule, and lets the router route the whole block as the block's
own route stage did::

    eco1_route: the wires of 65470 more nets taken off for the route of the whole block
    [INFO DRT-0199]   Number of violations = 13511.
    [INFO DRT-0199]   Number of violations = 1267.
    [INFO DRT-0199]   Number of violations = 524.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    eco1_route: detailed route ended in attempt 1 with no marker

It took 36 min 27 s and 25.8 GB at its peak, and did not stop on DRT-1231: that stop
came only with wires in place. Release 1.0's own route went 13,426, 8 after the third
iteration and 0 after the fourth (r13). The placement is that of the stage above, with no
start cell moved.

The price is the ``nets_rerouted`` goal, whose bound is what the patch needs: the
109 start nets whose pins the patch changes (``make eco1-insert``). Routing the whole
block again changes the wires of about every net, so that goal is missed, and it stands
in ``signoff/pending`` with its figure.

Repair, second route, the block's ECO stage
===========================================

The repair on the extracted wires of try 6 (``make eco1-repair``) read::

    eco1_repair: worst setup -94.9 ps, worst hold -2.5 ps, 41 slew or capacitance misses on extracted wires

The patch's loads, now 10 to 20 um from the registers that they read, had taken the
slew on the QN of ``u_curve_generator.state[0]`` to 397 ps (limit 320) and start paths
from it to -58.5 ps (``status[34]``); the worst path ran from ``state[1]`` into the zone
scrub's address. With every start cell kept from change, ``repair_design`` stopped on
RSZ-3006, since it could not put a buffer before a kept load. The stage now gives each
start net that has both start loads and patch loads a BUFx4 at its driver for the patch
loads, lets the repair buffer any net and keeps a resize of a start cell only at the
same width (commit 3cd72cd)::

    eco1_repair: 54 start nets give their patch loads a buffer at the driver
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    [INFO RSZ-0040] Inserted 2 buffers.
    eco1_repair: 0 start cells resized in place, 0 resizes of start cells undone
    eco1_repair: worst setup 26.0 ps, worst hold 1.1 ps after repair

The three repair buffers sit on nets that already carry a site buffer. The legalizer moved
the 427 new cells by at most 0.8 um with every start cell locked. The route stage then
ran again on the 111 nets whose pins had changed, as a route of the whole block: 13,550,
1,245, 623, 18 and 0 violations, 40 min 31 s, 25.4 GB at its peak, no DRT-1231.

On the filled database's extracted wires, setup was +19.4 ps and hold -2.2 ps at FF, on
``u_spatial.u_luma_linebuf.g_bank[0].u_line.u_macro/wd_in[179]``, a start path far from
the patch whose wires the route had changed. The block's own ECO stage, ``flow/eco.tcl``
unchanged, now runs on the filled database (``make eco1-eco``, commit 8d1863c)::

    eco: worst hold -2.2 ps on extracted wires (margin 0.0)
    eco: 0 slew or capacitance misses on extracted wires
    eco: clkbuf_leaf_135_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -2.19 to 0.13 ps, worst setup 19.4 ps
    eco: 1 clock leaf buffers swapped; worst hold 0.13 ps, worst setup 19.4 ps (19.4 before)

No wire changed. ``flow/finish.tcl`` and ``flow/stream.sh`` then wrote the final
database, netlist and GDS, and ``make eco1-handoff`` the views of 1.1.

Own checks on the ECO's database
================================

==========================  ==============================================================
check                       result
==========================  ==============================================================
cell audit                  pass (``make eco1-audit``)
four-state reset, routed    pass, 2,500 pixel and 236 ring clocks
                            (``make eco1-reset-x-gates``)
hand-off views and their    HANDOFF CHECK PASS, HANDOFF CONSTRAINTS CHECK PASS
check                       (``make eco1-handoff-check``)
patch sites without an      refused, as they must be (``make eco1-patch-fails``, after the
input bit                   fix of commit 684f951; before it the target stopped on a
                            KeyError)
clock tree, insertion/skew  SS 272.3 / 64.9 ps, TT 218.8 / 54.9, FF 196.3 / 55.0, 8,455
                            sinks: pass (``make eco1-clock-check``)
scan flush                  pass, 17 chains, 609 clocks, chain 15 at 545 flops
                            (``make eco1-scan-flush``)
scan flush, 1.0 lengths     fails on chain 15 (526 against 545), as it must
                            (``make eco1-scan-flush-fails``)
==========================  ==============================================================

Sign-off of ``itm_eco1``
========================

``signoff run signoff/itm_eco1.toml -j 8 --record`` ran on that database in the
integration checkout at commit 8d1863c with ``views/eco1/`` copied in (committed in
684f951), and wrote the 15 figures that ``runs/signoff.csv`` now holds for ``itm_eco1``.
It took 31 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 41 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 289 s
    PASS  crossings    8 of 8 items passed, 291 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  frozen       6 of 6 items passed, 367 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  constrained  19 of 19 items passed, 562 s
    PASS  clocks       16 of 16 items passed, 563 s
    PASS  sdc          21 of 21 items passed, 563 s
    PASS  macros       19 of 19 items passed, 659 s
    PASS  power        4 of 4 items passed, 834 s
    PASS  routing      6 of 6 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  gatesim      22 of 22 items passed, 1300 s
    PASS  rtl          6 of 6 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 21541 (at most 109)
    PASS  faults       2 of 2 items passed, 46 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL itm_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

=================================  =================================================
figure                             e04 (release 1.0, r13)
=================================  =================================================
setup slack, func, SS / TT / FF    +19.4 / +232.5 / +264.6 ps (+41.5 / +220.3 /
                                   +263.1)
hold slack, FF / TT / SS           +0.127 / +15.5 / +22.8 ps, both modes (+2.0 /
                                   +16.6 / +25.5)
clock-pin slew at TT               55.23 ps (55.27), limit 60
port skew, pix_clk at SS           27.6 ps (27.1)
IR drop                            1.68% (1.67%)
power on the workload              73.29 mW (73.2)
cell area                          8,804.8 um2 (8,756.7)
wire length                        294,298 um (288,162)
equiv                              8,911 registers, 49 outputs, 1,332 macro inputs
                                   against the resynthesized patched RTL
rtl                                8,989 registers' next states against the patched
                                   copy
gatesim                            22 of 22, the three new runs included, on the
                                   synthesized and the final netlist
coverage, main bench               99.7% of lines, 98.4% of branches
mutants                            93.3%, control 90.0%
faults                             ``scrub_off`` caught by ``test=long_pause``,
                                   ``last_mean_pending`` by ``test=last_mean``
frozen                             ports, pins, pin order, outline and placement
                                   unchanged; cells_added 427, cells_removed 2,
                                   cells_resized 1 (the clock leaf), cells_moved 0,
                                   nets_rerouted 21,541
=================================  =================================================

The worst setup path is the patch's own, from ``u_curve_generator.state[1]`` to the zone
scrub's ``scrub_address[6]``; the worst hold, +0.127 ps at FF, is the luma line buffer's
path that the block's ECO stage mended. ``runs/e04_paths.txt`` has both paths, and
``doc/layout_eco1.png`` the layout (``make eco1-records RUN=e04``).

So every check passes but ``goals``: the route of the whole block changed the wires of
21,541 start nets against the 109 that the patch needs. This run is no sign-off of
release 1.1, and the figures in ``runs/signoff.csv`` are those of a database that was
built stage by stage in one checkout while the stages changed, not by one ``make`` from a
clean checkout.

What was not run
================

The release run: ``make signoff`` from a clean checkout, which rebuilds 1.0 and the ECO
and runs both configurations with ``--release``. The ``--release`` run of ``itm_eco1``
would fail on the same goal. Holding the other nets' wires, as special nets in a scratch
session with the new wiring spliced back (``signoff help closing``, ECOs), was not tried.
