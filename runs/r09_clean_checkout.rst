=========================================
r09: clean checkout with the ECO's retry
=========================================

r09 is a whole ``make signoff`` from a fresh clone (commit 57e8a35, empty build folder,
empty HOME) placed beside the project folder, so that ``lock`` applies. The clone was
brought to commit a9af8a9 while detailed routing ran, before the ECO stage started; the
commits between changed only the ECO's clock-slew trigger (55 to 58 ps), a run record and
the plan. It is the first run with the corrected bench cases (power-up resets of 4 ring
clocks) and the first in which the ECO stage's DRT-1231 retry ran.

Stages
======

Every stage up to detailed routing gave files byte for byte equal to r08's: the
synthesized netlist, the placed and clock-tree databases, ``5_1_grt.odb`` and
``5_route.odb`` compare equal with ``cmp``. The flow repeats exactly at 12 threads.

=====================  ==========  ===========  =============================================
stage                  setup (ps)  hold (ps)    other
=====================  ==========  ===========  =============================================
synthesis to GRT       as r08      as r08       3, 18, 3 and 11 minutes for synthesis,
                                                placement, clock tree and global route
detailed route         n/a         n/a          13,426 violations at iteration 0, 0 at the
                                                end; 53 min 18 s on 12 threads, 24.7 GB peak
ECO (extracted)        n/a         -0.2         1 hold buffer; no clock pin over 58 ps
ECO reroute            n/a         +0.6         DRT-1231 in attempt 1, then attempt 2 ended
                                                with 7 markers (below)
=====================  ==========  ===========  =============================================

The ECO's lines::

    eco: worst hold -0.2 ps on extracted wires (margin 0.0)
    eco: 8900 clock loads measured at TT
    eco: 0 clock nets with a pin over 58 ps at TT and a driver that can grow
    eco: 0 slew or capacitance misses on extracted wires
    eco: 2 nets routed again
    eco: DRT-1231 on u_spatial.u_mask.u_divider.g_step\[2\].divisor\[12\]$_DFF_P_/SE; the wires of net3518 are routed again
    eco: detailed route ended in attempt 2
    eco: worst hold 0.6 ps after the ECO

The first attempt stopped after about 5 minutes on the same pin as in r08, a scan enable
input far from the two changed nets (99.5 um, 68.6 um, against the hold buffer at
81.5 um, 128.8 um). The retry destroyed the wires of that pin's net, which is
``scan_en`` with every scan flop on it, and routed again for 31 min 28 s (26.3 GB peak).
It went from 50 markers after iteration 0 to 7 after iteration 3 and stayed at 7 to
iteration 64, all M2 spacing::

    violation type: Metal Spacing
        srcs: net:clknet_0_ring_clk net:VSS
        bbox = (60.2950, 39.9690) - (60.4130, 39.9960) on Layer M2
    (and six more: clknet_0_pix_clk, clknet_1_0_0_pix_clk twice and clknet_2_1_0_pix_clk
    against the supply rails, net4498 against VDD and against _005178_)

The stage then wrote its database as if clean. Two changes follow from this run:

* Commit 2957b59 mends a hold miss first without a reroute: the clock leaf buffer of the
  launching register gets its LVT twin, which has the same footprint and pins (the kit's
  LVT and SLVT abstracts of a cell differ only in the threshold-voltage layer). The
  buffer-and-reroute path stays for misses that a swap does not mend.
* Commit 35107ef makes the detailed-route and ECO stages fail on any marker that the
  router leaves, with ``make route-markers-fails`` in CI.

Sign-off
========

The sign-off run of ``make signoff`` on r09 did not finish: it was stopped after 836 s,
together with its ``make``, by the command that stopped a second ``make`` in r10's folder
(both matched the same process pattern). The groups that had ended by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 44 s
    PASS  size, placement, structure, coverage, grid, equiv, crossings
    PASS  electrical   13 of 13 items passed, 396 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  corners      11 of 11 items passed, 399 s
    FAIL  slack        36 of 37 items passed, 400 s
            fail pending/hold/*: nothing fails under the pending row itm:slack:hold/*: remove the row
    PASS  lvs          7 of 7 items passed, 404 s
    PASS  exceptions, constrained, clocks, sdc

Hold met at every corner with the ECO's hold buffer, so only the stale pending row
failed. Gatesim, routing, DRC, IR, power, macros, rtl and mutants had not reported;
routing would have been judged on the 7 markers above. ``lock`` passed, the clone
standing beside the project folder. The project's own checks did not run on r09.
