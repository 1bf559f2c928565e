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
