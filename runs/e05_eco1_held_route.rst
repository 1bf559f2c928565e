=======================================================================
e05: ECO 1, the route of the new and changed nets with every other wire held
=======================================================================

Tries 7 and 8 of the ECO's detailed route (records e03 and e04 have tries 1 to 6). Both
start from the placed database of ``make eco1-place`` in a clean clone of commit 28845f1,
built there from an empty build folder (release 1.0's routed database as ``make``
rebuilds it, then the ECO's insertion and placement). They ran by hand from
``/var/cache`` copies of that database, on 3 threads, beside the clean clone's own
``make signoff`` on 12; the target ``make eco1-held-route ECO1_THREADS=3`` runs the same
two scripts. Try 7 ran the route script before its retry loop was added (a route and an
error on any marker); try 8 ran it as committed. Neither result has gone through repair,
fill or sign-off.

Method
======

``flow/eco1_held_export.tcl`` writes the placed database as DEF. ``flow/eco1_held_route.tcl``
reads that DEF into a scratch session, makes every net that keeps its wires a special
net, with each of its wire's segments and vias as a special wire, and takes the regular
wire off the net for the time of the route; then a global route and a detailed route of
the nets without wires, after which the special wires go, the nets become regular again
and each gets its own wire back. A net that a marker names and that is held is freed
and routed in a further attempt, up to three. The method is that of ``signoff help
closing`` (ECOs): the router can neither move nor rip up a held wire, so that only the
routed nets change.

On a small test block of the flow's own (its ``gcd`` design on this kit), with 8 routed
nets opened by hand, the route ended with no marker, and the DEF written after it
differed from the DEF before only in those 8 nets. Without taking the regular wire off
the held nets, the router had removed the wires of every held net, so the held wire now
leaves its net during the route.

Try 7: every start wire held
============================

::

    eco1_held_route: 473 nets to route, 65470 nets held
    eco1_held_route: 982255 shapes held as special wires
    [INFO DRT-0199]   Number of violations = 766.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    ... 2 in every later iteration, 47 iterations in all

It took 28 min 32 s and 6.5 GB at its peak. The two markers are shorts on M2 between a
net of the patch and a held net of the histogram RAM's write data::

    srcs: net:eco1__204_ net:u_histogram.u_sram.write_data\[61\]
    bbox = (14.3590, 124.4160) - (14.3960, 124.4340) on Layer M2
    srcs: net:eco1__169_ net:u_histogram.u_sram.write_data\[58\]
    bbox = (16.6270, 124.1460) - (16.6640, 124.1640) on Layer M2

Against the 201 markers of every incremental route in tries 4 and 5, which routed the
same nets with the start wires kept but movable, the held route leaves 2. The global
route of the 473 nets reported no overflow; its resource table counts no use by the held
wires, so the guides take no account of them. Why the router cannot route the two patch
nets past the two write-data wires was not analysed.

Try 8: the held nets that a marker names are freed
==================================================

The script now frees a held net that a marker names and routes again (up to three
attempts); the two write-data nets of try 7 would then be routed again as well, two start
nets beyond the 109 whose pins the patch changes.

::

    eco1_held_route: attempt 1 ended with 2 markers; held nets freed: {u_histogram.u_sram.write_data\[61\]} {u_histogram.u_sram.write_data\[58\]}
    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Attempt 1 repeated try 7 (2 markers). The router's second run in the same session, with
the two nets turned back from special to regular, stopped on DRT-0053 early in its first
iteration, so try 8 wrote no database. A further attempt therefore needs a session of
its own (a new DEF with the two nets left out of the held set), which was not run.

What follows
============

Not run on either result: the repair on extracted wires, the second route (which would
take the same method), fill, the block's ECO stage, GDS and sign-off. ``eco1-route`` and
``eco1-reroute`` still route the whole block (record e04); the held route is the target
``eco1-held-route`` only, which writes ``build/eco1/held/4_route.odb`` beside the chain.
