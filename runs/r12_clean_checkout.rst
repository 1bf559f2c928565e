=========================================
r12: clean checkout, SIGNOFF PASS in full
=========================================

r12 is a whole ``make signoff`` from a fresh clone of commit deaa5fc, with an empty build
folder and an empty HOME, placed beside the project folder so that ``lock`` applies. It
ran from the libraries through synthesis, every flow stage, the ECO and the GDS to the
sign-off command and every own check, with no step done by hand, and ended with
``make signoff: every step passed``. It is the first run that does so since the router-marker
check (commit 35107ef) and the ECO's swap (commit 2957b59) joined the flow, so it settles
what r11 left open. Its design is the one signed off in r10.

Stages
======

The make started at 10:23 and ended at 12:18 on 12 threads.

=====================  ===================================================================
stage                  result
=====================  ===================================================================
libraries, synthesis   27 libraries (211 cells kept, 193 removed), 60,632 cells
floorplan to GRT       placement 10:39, clock tree 10:42, global route 10:52 with 0
                       tiles over capacity
detailed route         13,426 violations after iteration 0, 8 after iteration 3, 0 after
                       iteration 4; 42 min 46 s, 24.7 GB peak. The marker check read an
                       empty report (``5_route_drc.rpt``, 0 lines) and let the stage finish.
ECO                    the same swap as r10, 3 minutes (lines below)
final, GDS             ``6_final.odb`` at 11:44, the GDS streamed at 11:45
=====================  ===================================================================

::

    eco: worst hold -0.2 ps on extracted wires (margin 0.0)
    eco: 0 clock nets with a pin over 58 ps at TT and a driver that can grow
    eco: 0 slew or capacitance misses on extracted wires
    eco: clkbuf_leaf_136_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -0.25 to 2.01 ps, worst setup 41.5 ps
    eco: 1 clock leaf buffers swapped; worst hold 2.01 ps, worst setup 41.5 ps (41.5 before)

Sign-off
========

The ``signoff run signoff/itm.toml -j 8 --record`` of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 35 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  crossings    8 of 8 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  corners      11 of 11 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  exceptions   3 of 3 items passed, 546 s
    PASS  constrained  19 of 19 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 546 s
    PASS  sdc          21 of 21 items passed, 547 s
    PASS  macros       19 of 19 items passed, 672 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  gatesim      16 of 16 items passed, 978 s
    PASS  routing      6 of 6 items passed, 1043 s
    PASS  rtl          6 of 6 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS itm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the run's report equals r10's:

=================================  ==============================================
figure                             r12
=================================  ==============================================
setup slack, func, SS              +41.5 ps (shift +751.2 ps)
hold slack, FF / TT / SS           +2.0 / +16.6 / +25.5 ps, both modes
clock-pin slew at TT               55.27 ps (limit 60)
port skew                          27.1 ps
IR drop                            1.67% (11.7 mV)
power on the workload              73.2 mW
gatesim                            16 of 16 runs
coverage                           99.7% of lines, 98.4% of branches
mutants                            93.3%, control 90.0%
router markers, DRC, LVS           0, clean, clean
cells, cell area, utilization      64,494 placed, 8,756.7 um2, 55.7%
=================================  ==============================================

``--record`` wrote ``runs/signoff.csv`` with the same values as r10. ``make records
RUN=r12`` drew ``doc/layout.png`` and ``doc/congestion.png`` byte for byte equal to the
committed ones (0 tiles over capacity, highest 95.8%), and ``runs/r12_paths.txt`` differs
from ``runs/r10_paths.txt`` only in its title line.

Own checks
==========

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

Not covered by r12: the statistics unit bench's ``big_frame`` case and the scan flush's
failure case in CI came in later commits (a45bcef, 3631efc), which change no file that
``make signoff`` builds from. The hold slack at FF stays at +2.0 ps, which meets the
limit with little margin.
