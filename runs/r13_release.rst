==================================
r13: release 1.0, clean checkout
==================================

r13 is the release run of 1.0: a whole ``make signoff`` and then ``make handoff`` from a
fresh clone of commit 7d3944f, with an empty build folder and an empty HOME, placed beside
the project folder so that ``lock`` applies. It ran from the libraries through synthesis,
every flow stage, the ECO, the GDS and the hand-off views to the sign-off command with
the release bars and every own check, with no step done by hand. ``make signoff`` ended
with ``make signoff: every step passed``, and ``make handoff`` then found every view up
to date.

Stages
======

The make started at 16:29 and ended at 18:32 on 12 threads, with a CI run of the same
commit beside it for its first 17 minutes.

=====================  ===================================================================
stage                  result
=====================  ===================================================================
libraries, synthesis   27 libraries (211 cells kept, 193 removed), 60,632 cells, 16:31
floorplan to GRT       placement 16:46, clock tree 16:49, global route 17:01
detailed route         13,426 violations after iteration 0, 8 after iteration 3, 0 after
                       iteration 4; 41 min 14 s, 24.5 GB peak; the marker report is empty
ECO                    the same swap as r10 and r12 (lines below)
final, GDS             ``6_final.odb`` at 17:52, the GDS streamed at 17:52
hand-off views         built at 17:55, before the sign-off run
=====================  ===================================================================

::

    eco: worst hold -0.2 ps on extracted wires (margin 0.0)
    eco: clkbuf_leaf_136_pix_clk from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: worst hold -0.25 to 2.01 ps, worst setup 41.5 ps
    eco: 1 clock leaf buffers swapped; worst hold 2.01 ps, worst setup 41.5 ps (41.5 before)

Every database from synthesis to ``6_final.odb`` is byte for byte r12's, and so are
``6_final.v`` and the routed DEF. The GDS has the same records as r12's, and only the
dates of its library record and its 98 structure records differ. The fixed outline of
commit 38d3a7f and the placement script in three files (commit bfe6196) therefore changed
nothing in the design.

Sign-off
========

``make signoff`` runs ``signoff run signoff/itm.toml -j 8 --release``. The release bars
leave the two-mapper bench out of coverage and mutants, run the planted faults, hold the
figures to ``runs/signoff.csv`` and accept nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 30 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  slack        36 of 36 items passed, 450 s
    PASS  corners      11 of 11 items passed, 450 s
    PASS  power        4 of 4 items passed, 722 s
    PASS  exceptions   3 of 3 items passed, 764 s
    PASS  clocks       16 of 16 items passed, 764 s
    PASS  constrained  19 of 19 items passed, 764 s
    PASS  sdc          21 of 21 items passed, 765 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  routing      6 of 6 items passed, 1062 s
    PASS  gatesim      16 of 16 items passed, 1143 s
    PASS  macros       19 of 19 items passed, 1146 s
    PASS  rtl          6 of 6 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 55 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS itm: 31 passed; not applicable: frozen, antenna, levels

=================================  ==============================================
figure                             r13
=================================  ==============================================
setup slack, func, SS / TT / FF    +41.5 / +220.3 / +263.1 ps
hold slack, FF / TT / SS           +2.0 / +16.6 / +25.5 ps, both modes
clock-pin slew at TT               55.27 ps (limit 60)
port skew                          27.1 ps
IR drop                            1.67% (11.7 mV)
power on the workload              73.2 mW
die area                           39,280 um2 (goal at most 39,300)
gatesim                            16 of 16 runs
coverage, main bench               99.7% of lines, 98.4% of branches
mutants, main bench                93.3%, control 90.0%
planted faults                     6 of 6 caught
router markers, DRC, LVS           0, clean, clean
cells, cell area                   64,494 placed, 8,756.7 um2
=================================  ==============================================

``rebuilt`` found the committed ``views/itm.lef`` and ``views/itm_{SS,TT,FF}.lib`` equal
to those that the run built. ``make records RUN=r13`` drew ``doc/layout.png`` and
``doc/congestion.png`` byte for byte equal to the committed ones (0 tiles over capacity,
highest 95.8%), and ``runs/r13_paths.txt`` differs from ``runs/r12_paths.txt`` only in
its title line.

Own checks
==========

===========================  =====================================================
check                        result
===========================  =====================================================
cell audit (routed netlist)  pass: 0 banned, 447 SLVT cells (0.7%, limit 28%)
clock tree, insertion/skew   SS 271.6 / 64.3 ps, TT 218.9 / 55.1, FF 196.4 / 55.2,
                             8,436 sinks, extracted wires read back: pass
floorplan check              pass: die 279.234 x 140.670 um and core 277.074 x
                             138.510 um as fixed, 52.8% at the start
scan flush                   pass, 17 chains, 590 clocks
four-state reset, RTL        pass, 2,500 pixel and 236 ring clocks
four-state reset, routed     pass, 2,500 pixel and 236 ring clocks
model check, ΔE ITP          pass, max 0.4651, mean 0.0953 (gain 4)
timing models and abstract   pass: 278 arcs a corner, worst 0.303 / 0.294 /
                             0.308 ps at SS / TT / FF; 133 LEF pins, 157 shapes
models, failure case         fails on the arc moved by 2 ps and the pin moved
                             by one track, as it must
===========================  =====================================================

::

    corner  sinks  insertion_ps  earliest_ps  skew_ps  untimed  verdict
    SS       8436         271.6        207.3     64.3        0  pass
    TT       8436         218.9        163.8     55.1        0  pass
    FF       8436         196.4        141.2     55.2        0  pass
    CLOCK TREE CHECK PASS

The clock figures are the first of a whole run with the correction of record c01. r12's
161.4 and 32.1 ps were taken without the extracted wires.

Not covered by r13, or met with little margin: hold at FF passes by 2.0 ps. The seed-2
mutant draw, the histogram assertion from a random start, the LAST_MEAN corner case and
review row 25 stay as the README's known limitations. The commits after 7d3944f change
only the documents and runs/.
