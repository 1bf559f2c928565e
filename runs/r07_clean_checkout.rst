==============================================
r07: first whole run from a clean checkout
==============================================

r07 is the first ``make signoff`` from a clean checkout (a fresh clone under
``/var/cache``, an empty ``build/``): every stage from the restricted libraries to the
GDS, then the whole ``signoff run signoff/itm.toml -j 8 --record`` and the project's own
checks. It brought two changes to the flow against r06: each SRAM gets a clock leaf
buffer of its own (commit 88a9266), and the ECO stage on the routed database (commits
2191d9e to 403ca8a). It failed sign-off, and its failures decided the flow of r08.

Restarts
========

The run was restarted from the stage that changed three times, in the same folder, with
the stages before it kept by their content stamps:

* A hold margin of 25 ps at global route (commit cf4fb83) put 10,073 endpoints under
  repair, and each hold buffer rerouted its nets: the repair printed no progress after
  30 minutes and was stopped::

      [INFO RSZ-0046] Found 10073 endpoints with hold violations.
      Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
              0 |       0 |       0 |            0 |    +0.0% |   5.229 |   0.000 | u_histogram.u_sram.u_macro/wdata_in[30]

* The same margin moved to the tree stage (commit c9c0bd4) put nearly every scan input
  under repair and stopped short::

      [INFO RSZ-0046] Found 10348 endpoints with hold violations.
          final |       0 |   11002 |            0 |    +3.8% | -47.635 | -1174.239 | u_video_in.pin_valid$_DFF_P_/D
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  The margins went back to r06's (10 ps in the tree stage, 15 ps at global route), with
  the last hold misses left to the ECO stage (commit 2191d9e).
* The ``make`` of the second attempt had not stopped with its tree stage's run, and went
  on in the same folder for about 35 minutes beside the third attempt, its detailed
  route overlapping the third attempt's for about 10 minutes, until it was stopped
  before writing a routed database. The third attempt's tree, global route and detailed
  route were each written after the second had left that stage, and the figures below
  are the third attempt's.
* The ECO stage of commit 2191d9e repaired hold to a 5 ps margin (3 endpoints, 2 nets
  changed), destroyed the wires of the changed nets and routed again. The router
  reported 1,377,189 violations after its first iteration, and the stage was stopped;
  the cause was not found. The ECO now acts only on real misses and, after an edit,
  routes every signal net again (commit 403ca8a).

Flow figures
============

=====================  ==========  ===========  ====================================
stage                  setup (ps)  hold (ps)    other
=====================  ==========  ===========  ====================================
placement (ideal)      +67.1       -12.7        60,639 cells from synthesis
clock tree             +39.2       +9.8         2,434 hold buffers
global route           +24.6       +15.0        0 overflow, 1,354 hold buffers, 64,450 cells
detailed route         n/a         n/a          12,897 violations at iteration 0, 0 after
                                                five iterations, 35 min 43 s on 12 threads
ECO (extracted)        n/a         +0.4         0 clock pins over 55 ps at TT; nothing mended
=====================  ==========  ===========  ====================================

Setup is at SS and hold at FF, on the flow's estimates up to global route. The ECO's own
extraction measured the routed database::

    eco: worst hold 0.4 ps on extracted wires (margin 0.0)
    eco: 8900 clock loads measured at TT
    eco: 0 clock nets with a pin over 55 ps at TT and a driver that can grow
    eco: nothing to mend, the routed database passes through

Sign-off
========

::

    FAIL  routing      5 of 18 items passed, 1416 s
            fail rules/Corner_Spacing/M2: 291 in build/signoff/itm/routing/violations.txt: ...
            fail rules/Corner_Spacing/M3: 2824 in build/signoff/itm/routing/violations.txt: ...
    FAIL  drc          2 of 7 items passed, 1470 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 15.777 um, ...
            fail rule/V1.M2.EN.2: 22426 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed, 337 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: ...
    FAIL  clocks       16 of 17 items passed, 414 s
            fail pending/slew/*: nothing fails under the pending row itm:clocks:slew/*: remove the row
    FAIL  electrical   11 of 13 items passed, 193 s
            fail slew/func/SS: 2 pins over; worst place2629/A 0.3777 ns (at most 0.32), _108426_/A 0.3615 ns (at most 0.32)
    SIGNOFF FAIL itm (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare because the clone stood outside the project's working
folder. The rest passed: setup +40.1 ps and hold +0.4 ps over both modes and every
corner, clock-pin slew 54.2 ps at TT (limit 60, 0 of 8,892 pins over), port skew 27.3 ps
at SS (limit 47.6), IR drop 1.67% (VDD) and 1.63% (VSS), power 73.2 mW, gatesim, equiv,
crossings, coverage (99.7% of lines, 98.4% of branches) and mutants (93.3%, 90.0%).

Diagnosis
=========

* Clock slew: mended. The SRAM leaf buffers took the worst clock pin from 80.8 ps (r06)
  to 54.2 ps at TT, and the pending row was removed.
* Routing, DRC and LVS: r06, routed and streamed by the same scripts, had none of these.
  The one difference in the path from the routed database to the GDS was the ECO stage,
  which extracted the wires and then wrote the database. The DEF of its output holds
  10,174 route points with a zero extension (``( x * 0 )``), against 3,619 in the DEF of
  the routed database before it and 3,640 in r06's final DEF, and the GDS writer warned
  16 times::

      Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 761940,88092)

  at points beside the missing M2 pieces at x = 190.4 um. The extraction therefore
  rewrote the wires, and the rewritten ends break the corner-spacing and enclosure
  rules. A pass-through ECO now copies the routed database unchanged, and an ECO that
  edits writes its database before the last extraction (commit d005b2c). OpenROAD's
  ``drt::check_drc``, run by hand over one window (x 160 to 210 um, y 0 to 60 um) with
  the router's default grid, found 99 markers in the routed database and 48,250 in the
  ECO's output. Whether the rewrite alone causes every marker of sign-off is shown only
  by r08.
* Electrical: two data pins over the 320 ps slew limit at SS on extracted wires, which
  global-route estimates had put under it. ``repair_design`` at global route now keeps a
  20% slew and capacitance margin (commit d005b2c), and the ECO acts on slew and
  capacitance misses too.

Own checks on r07
=================

===========================  =====================================================
check                        result
===========================  =====================================================
cell audit (routed netlist)  pass: 0 banned, 448 SLVT cells (0.7%), no dummy loads
clock tree, insertion/skew   SS 161.4 / 32.1 ps, TT 121.4 / 22.2, FF 99.7 / 16.5: pass
floorplan check              pass (52.8% starting utilization, 2.000:1)
scan flush                   pass, 17 chains, 590 clocks
four-state reset, RTL        pass, 2,500 pixel and 236 ring clocks
four-state reset, routed     pass, 2,500 pixel and 236 ring clocks
model check, ΔE ITP          pass, max 0.4651, mean 0.0953 (gain 4)
===========================  =====================================================

``make signoff`` ended with ``make signoff: failed: signoff-run``; every own step passed.
