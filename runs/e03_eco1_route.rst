==========================================
e03: ECO 1, the real patch up to the route
==========================================

The netlist patch of ECO 1 (``eco/netlist/``) went through the ECO's stages from release
1.0's routed database, which the clone seeded from r13's build, since ``make`` rebuilds it
byte for byte. Stages ran on 12 threads in ``build/eco1/`` of an integration checkout
(commits 09fec07 to 3537196). This record has the patch, the insertion, three placements
and their detailed routes. None of the routes reached zero markers, so repair, fill, GDS,
the sign-off run of ``itm_eco1`` and the hand-off views of release 1.1 were not run.

The patch
=========

``make eco1-patch`` synthesizes the patch module alone with the block's own script::

    eco_patch_netlist: 370 cells (19 flops, 341 logic, 10 buffers, 0 ties), 19 clock loads, 129 port bits with sites

Two scrubs of about 110 cells each and 38 two-input multiplexers that the exact pin
functions need make up most of it. The 84 input bits read register outputs (QN) and the
old nets of the pins that change, and the 45 output bits drive the changed pins of the
histogram's register file (read, read address, write, write address, tag bits of the
write data), the zone RAM (enable, write, address, tag bits), both wrappers' read flags
and the generator's ``mean_pending``. ``eco/netlist/prove.sh`` proved the patched
netlist against a resynthesis of the patched RTL on all 10,235 register and macro
inputs, and was seen to fail on a patch without the LAST_MEAN fix, on swapped frame-tag
bits and on a wrong idle register. Sign-off's ``equiv`` has not run on a routed ECO
database yet.

Insertion and placement
=======================

=====================================  ============================================
step                                   result
=====================================  ============================================
new flops                              19, swapped to SDFH, all into pixel chain 15
                                       (526 to 545 flops), each on the clock leaf of
                                       the start flop that it precedes
start nets whose pins change           109, their wires taken off
start cells that drive nothing         2 removed (``_107613_``, NOR2, and
                                       ``_107612_``, INV, the zone RAM wrapper's old
                                       read flag logic)
start cells locked in placement        68,931, none moved
=====================================  ============================================

The first route stopped at once on DRT-0222: the old read flag logic drove a net that
only an old guide visited. The insertion now removes such cells, back to the first cell
with another load, and the sign-off configuration lists the two under ``[frozen]``
``except`` with that reason and a ``cells_removed`` goal of 2.

Routes
======

===================================  ==========================  ================================
try                                  router's first iterations   end
===================================  ==========================  ================================
1, channel placement                 897, 330, 310, 256          256 from the 4th on, stopped
2, cells started below the macros    1,976                       stopped after the 1st
3, channel placement, held wires     1,156, 382, 359, 350        346 from the 6th on, stopped
===================================  ==========================  ================================

Each route starts with a full pin-access pass and stops once on DRT-1231 at
``u_spatial.u_mask.u_divider.g_step[2].divisor[12]$_DFF_P_/SE``, a pin that the ECO
does not touch. Its net (``net3518``) then loses its wires and the route runs again,
which costs about 8 minutes a route.

With the new cells legalized next to their rough places, the mean of their neighbours,
the router reported these violations after each iteration of its second attempt::

    [INFO DRT-0199]   Number of violations = 897.
    [INFO DRT-0199]   Number of violations = 330.
    [INFO DRT-0199]   Number of violations = 310.
    [INFO DRT-0199]   Number of violations = 256.
    ... 256 in every later iteration

All 256 lay within x < 60 um and y > 60 um: the channel between the histogram's register
file (x 1.08 to 9.44 um, from y 105.98 um) and the zone RAM (x 29.20 to 45.92 um, from
y 97.58 um), into which both macros' pins face and where 346 of the 370 new cells had
been placed among the pin wiring. By type they were 135 shorts, 88 end-of-line keep-outs,
15 end-of-line spacings, 11 metal spacings, 6 cut spacings and 1 cut short. A third
attempt with the wires of the 205 nets at markers taken off was stopped, because the
cause looked like the placement. The placement stage was changed to start every new cell
4 um below the lowest macro within 20 um of its rough place, in the logic rows under the
macros, and to legalize from there.

The lowered placement made the route worse. With every new cell started below the
macros (legalized within 7.9 um of that start), the second attempt's first iteration
ended with 1,976 violations against 897. The likely reason, not checked in a marker
report, is that the patch's 45 pin nets and its inputs now crossed 40 to 90 um of logic
rows. That route was stopped after its first iteration,
and the placement stage was set back to the rough places.

The third try kept the channel placement and held the wires of every net that the ECO
does not change: the route stage saves and clears the guides of the 65,470 nets that
keep their wires, gives them back to a net before a retry destroys its wires, and the
router then has guides only for the 473 nets without wires. The router still worked over
the whole die at the same pace (about 10 minutes an iteration on 12 threads) and still
stopped once on DRT-1231::

    [INFO DRT-0199]   Number of violations = 1156.
    [INFO DRT-0199]   Number of violations = 382.
    [INFO DRT-0199]   Number of violations = 359.
    [INFO DRT-0199]   Number of violations = 350.
    [INFO DRT-0199]   Number of violations = 350.
    [INFO DRT-0199]   Number of violations = 346.
    ... 346 in the next four iterations

So clearing the guides does not make the router take the other nets' wires as fixed.
That try was stopped after it had stalled at 346 for five iterations, before the router
wrote its marker report, so where those 346 lay was not recorded.

What was not run
================

The repair, fill, GDS and final stages, every sign-off check that needs the ECO's
database (``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``drc``, ``lvs``,
``slack`` and the rest), the own checks on it (cell audit, clock tree, scan flush with
chain 15 at 545 flops, four-state reset, models and abstract), the hand-off views of
release 1.1 and the release run. The figures cells_added and nets_rerouted, and hence
their goals, wait for a routed database.

Next
====

Three causes remain to be separated. The channel between the two west macros has too
little room for 346 new cells and their wiring, so the patch must either be placed in
the nearest free rows outside the channel that are not logic-dense, or keep only the 45
pin multiplexers in the channel and put the two scrubs elsewhere. The router reroutes
far more than the ECO's nets in every mode tried, so holding the other wires needs the
method of making them special nets in a scratch session and splicing the new nets'
wiring back (``signoff help closing``, ECOs). And the stop on
DRT-1231 at the same untouched pin in every route costs about 8 minutes each time.
