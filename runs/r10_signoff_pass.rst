==========================================
r10: sign-off passes, hold mended by a swap
==========================================

r10 carries r09's checkout on from the ECO stage with commit 2957b59, whose ECO mends a
hold miss by a threshold-voltage swap on the clock tree instead of a buffer and a
reroute. Its libraries, synthesis, floorplan, power grid, placement, clock tree, global
route and detailed route are r09's (byte for byte r08's): a fresh clone at 2957b59 got
those stages' files and content stamps copied from r09's folder, whose inputs had not
changed, and ``make signoff`` rebuilt the ECO, final and GDS stages and ran the whole
sign-off and every own check.

Restart
=======

The first ``make signoff`` of r10 built the ECO, final and GDS stages. The clone was then
brought to commit 118158b for the emptied pending list; that also brought commit
35107ef, whose marker check changed the inputs of the detailed-route stage, and the
``make`` started routing again after the GDS. It was stopped. The flow files and the
Makefile were set back to 2957b59 in the clone (``git checkout 2957b59 -- flow
Makefile``), the route stage's stamp was restored from r09's folder, and ``make signoff``
ran again from the sign-off command on. Between 2957b59 and 118158b only the marker
check, its CI target and test case, and ``signoff/pending`` changed, so r10's design is
2957b59's and its pending list 118158b's. The marker check would have passed: the
detailed route left 0 markers and the ECO did not route.

ECO
===

::

    eco: worst hold -0.2 ps on extracted wires (margin 0.0)
    eco: 8900 clock loads measured at TT
    eco: 0 clock nets with a pin over 58 ps at TT and a driver that can grow
    eco: 0 slew or capacitance misses on extracted wires
    eco: clkbuf_leaf_136_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -0.25 to 2.01 ps, worst setup 41.5 ps
    eco: 8900 clock loads measured at TT
    eco: 1 clock leaf buffers swapped; worst hold 2.01 ps, worst setup 41.5 ps (41.5 before)

The leaf buffer drives the launching register of the r08 miss (the luma line buffer's
``write_data[233]``, into the scan input of ``u_zone_stats.write_word[49]``). Its LVT
twin makes that leaf's clock about 2.3 ps later at FF, as the change of the worst hold
shows. No wire changed and the stage took about 4 minutes, against about 50 minutes
(from 06:44 to 07:37) and 7 markers for r09's buffer and reroute.

Sign-off
========

The whole ``signoff run signoff/itm.toml -j 8 --record`` of ``make signoff`` on r10::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 44 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    8 of 8 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  corners      11 of 11 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  grid         7 of 7 items passed, 303 s
    PASS  lvs          7 of 7 items passed, 422 s
    PASS  exceptions   3 of 3 items passed, 511 s
    PASS  constrained  19 of 19 items passed, 511 s
    PASS  clocks       16 of 16 items passed, 511 s
    PASS  sdc          21 of 21 items passed, 512 s
    PASS  power        4 of 4 items passed, 962 s
    PASS  gatesim      16 of 16 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  routing      6 of 6 items passed, 1331 s
    PASS  macros       19 of 19 items passed, 1500 s
    PASS  rtl          6 of 6 items passed, 1695 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS itm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the run's report (``runs/signoff.csv`` holds those that ``--record`` writes):

=================================  ==============================================
figure                             r10
=================================  ==============================================
setup slack, func, SS              +41.5 ps (shift +751.2 ps)
hold slack, FF / TT / SS           +2.0 / +16.6 / +25.5 ps, both modes
clock-pin slew at TT               55.27 ps (limit 60)
port skew                          27.1 ps
IR drop                            1.67% (11.7 mV)
power on the workload              73.2 mW
gatesim                            16 of 16 runs: 8 bench runs on the synthesized
                                   and routed netlists from three random starts and
                                   all ones
coverage                           99.7% of lines, 98.4% of branches
mutants                            93.3%, control 90.0%
router markers, DRC, LVS           0, clean, clean
cells, cell area, utilization      64,494 placed, 8,756.7 um2, 55.7%
=================================  ==============================================

The gate-level runs pass from seed 1 now that the cases hold both resets for 4 ring
clocks at power-up (commit 57e8a35, diagnosis in ``runs/r08_release.rst``). The worst
setup and hold paths at SS and FF are in ``runs/r10_paths.txt``; ``make records`` on r10
drew ``doc/layout.png`` and ``doc/congestion.png`` again and gave the same files as on
r08 (one cell's threshold voltage is the only difference in the layout).

Own checks on r10
=================

Every step of ``make signoff`` after the sign-off run passed (``make signoff: every step
passed``):

===========================  =====================================================
check                        result
===========================  =====================================================
cell audit (routed netlist)  pass: 0 banned, 447 SLVT cells (0.7%, limit 28%),
                             448 clock-tree cells
clock tree, insertion/skew   SS 161.4 / 32.1 ps, TT 121.4 / 22.2, FF 99.7 / 16.5,
                             8,436 sinks: pass
floorplan check              pass (52.8% starting utilization, 2.000:1)
scan flush                   pass, 17 chains, 590 clocks
four-state reset, RTL        pass, 2,500 pixel and 236 ring clocks
four-state reset, routed     pass, 2,500 pixel and 236 ring clocks
model check, ΔE ITP          pass, max 0.4651, mean 0.0953 (gain 4)
===========================  =====================================================

Not covered by r10: the marker check of commit 35107ef did not run on it (its route
stage was r09's), and no whole ``make signoff`` has yet run from a clean checkout of a
commit that includes that check.
