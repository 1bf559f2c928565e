==========================================================
r14: release run of 1.0 and 1.1 from a clean checkout
==========================================================

r14 is ``make signoff`` from a fresh clone of commit 28845f1 beside the project folder,
with an empty build folder, on 12 threads, with the session's HOME (not an empty one).
It first ran ``make eco1-place`` (from 14:17), which built release 1.0 to its GDS and the
ECO to its placement, and then ``make signoff`` (from 15:23), which signed off 1.0 with
the release bars, ran 1.0's own checks and views, built the rest of the ECO and signed it
off with the release bars. Commit 7a4d0d8, which followed 28845f1, changed only
``signoff/pending`` and the README and plan; the run read 28845f1's, whose pending list
is empty. A route trial (record e05) ran beside it on 3 threads from 15:28.

Release 1.0
===========

=====================  ===================================================================
stage                  result
=====================  ===================================================================
synthesis to GDS       14:17 to 14:49 (32 minutes); the detailed route 14:29 to 14:47
ECO stage              the same swap as r13::

                           eco: clkbuf_leaf_136_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -0.25 to 2.01 ps, worst setup 41.5 ps
sign-off               ``SIGNOFF PASS itm: 31 passed; not applicable: frozen, antenna,
                       levels``, with ``--release``; ``record`` 17 of 17 items, so every
                       figure equals r13's in ``runs/signoff.csv``
own checks             cell audit pass (0 banned, 447 SLVT cells, 0.7%); clock tree SS
                       271.6 / 64.3 ps, TT 218.9 / 55.1, FF 196.4 / 55.2, pass; floorplan
                       check pass; scan flush pass, 17 chains, 590 clocks; four-state reset
                       of the RTL and of the routed netlist pass; hand-off check and
                       hand-off constraints check pass, and their failure cases fail as
                       they must
=====================  ===================================================================

The figures that sign-off wrote are those of r13: 64,494 placed cells, 8,756.7 um2 of
cells, 288,162 um of wire, 73.2 mW. Whether the databases are byte for byte r13's was not
checked: r13's build folder is gone with the machine that ran it.

Release 1.1 (ECO 1)
===================

The ECO's stages ran as in record e04, with the same lines::

    eco1_route: 473 nets without wires
    eco1_route: the wires of 65470 more nets taken off for the route of the whole block
    eco1_route: detailed route ended in attempt 1 with no marker
    eco1_repair: worst setup -94.9 ps, worst hold -2.5 ps, 41 slew or capacitance misses on extracted wires
    eco1_repair: 54 start nets give their patch loads a buffer at the driver
    eco1_repair: worst setup 26.0 ps, worst hold 1.1 ps after repair
    eco1_repair: 111 nets lose their wires
    eco1_route: detailed route ended in attempt 1 with no marker
    eco: clkbuf_leaf_135_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -2.19 to 0.13 ps, worst setup 19.4 ps

(record e04 had 472 nets without wires at its first route; the clean checkout has 473).
The detailed routes of the whole block took 15 min 16 s (ended 16:07, 25.1 GB at its
peak) and 16 min 3 s (ended 16:27, 25.2 GB), the repair two minutes, and the GDS was
written at 16:30.

Sign-off of ``itm_eco1`` with ``--release``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  frozen       6 of 6 items passed, 152 s
    PASS  gatesim      22 of 22 items passed, 535 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  rtl          6 of 6 items passed, 724 s
    PASS  drc          3 of 3 items passed, 730 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 21541 (at most 109)
    PASS  faults       2 of 2 items passed, 20 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL itm_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

(lines of the other 20 passing checks left out here). ``record`` passing means that the
figures equal record e04's in ``runs/signoff.csv``: setup +19.4 ps at SS, hold +0.127 ps
at FF, 61,238 synthesized cells, 294,298 um of wire, 73.29 mW. ``rebuilt`` found the
committed ``views/eco1/`` equal to the views that the run built.

The own checks on the ECO's database then all passed: cell audit (0 banned, 446 SLVT
cells, 0.7%), clock tree (SS 272.3 / 64.9 ps, TT 218.8 / 54.9, FF 196.3 / 55.0, 8,455
sinks), scan flush (17 chains, chain 15 at 545 flops) and its failure case on 1.0's
lengths, four-state reset of the routed netlist, hand-off check (worst arc difference
0.308 ps) and hand-off constraints check (1,536 port slacks, largest difference 0 ps).
``make signoff`` ended with ``make signoff: failed: eco1-signoff``, the sign-off step,
on the goal alone.

So release 1.0 is signed off again from a clean checkout, and release 1.1 is not: its
one miss is the goal on the nets routed again, listed in ``signoff/pending`` since commit
7a4d0d8. Under ``--release`` nothing may be open, so the pending row does not change that
verdict.
