==================================
r15: release 1.1, clean checkout
==================================

r15 is the release run of 1.1, a new run of the whole flow on the RTL with the frame-tag
scrub, the LAST_MEAN rule and the three mended defects (record d01), and the clock tree
of record c02. A fresh clone of commit e8f523f, with an empty build folder and an empty
HOME and placed beside the project folder so that ``lock`` applies, ran ``make gds``,
``make handoff`` and ``signoff run signoff/itm.toml -j 8 --record``. The views and the
recorded figures went into commit eeb2fdd with the layout pictures and documents, the
clone was fast-forwarded to it, and ``make signoff`` ran there. The recorded run, which
started beside ``make handoff``, failed only ``rebuilt`` (28 checks passed), since the
views it compares were not yet built and committed, and it wrote the figures that the
release run then held to. It rebuilt no stage and
no view, since no input of theirs had changed, and ended with ``make signoff: every step
passed``.

Stages
======

The make started at 07:53 and wrote the GDS at 08:28, on 12 threads.

=====================  ===================================================================
stage                  result
=====================  ===================================================================
libraries, synthesis   61,396 cells, 07:54
floorplan to GRT       placement 08:03, clock tree 08:04, global route 08:10
clock tree             46 branch buffers moved to the centre of their loads, each SRAM
                       clock pin on a BUFx12f of its own 30 to 67 um from its branch;
                       setup +55.6 ps and hold +10.0 ps on placement estimates, 1,591
                       hold buffers
global route           setup +14.2 ps, hold +15.0 ps, 1,256 hold buffers, no overflow
detailed route         13,586 violations after iteration 0, 6 after iteration 3, 0 after
                       iteration 4; 16 min; the marker report is empty
ECO                    nothing to mend (lines below)
final, GDS             ``6_final.odb`` and the GDS at 08:28
=====================  ===================================================================

::

    eco: worst hold 6.6 ps on extracted wires (margin 0.0)
    eco: 8920 clock loads measured at TT
    eco: 0 clock nets with a pin over 58 ps at TT and a driver that can grow
    eco: 0 slew or capacitance misses on extracted wires
    eco: nothing to mend, the routed database passes through

Sign-off
========

``make signoff`` runs ``signoff run signoff/itm.toml -j 8 --release``, which accepts
nothing open, leaves the two-mapper bench out of coverage and mutants, runs the planted
faults and holds the figures to ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 17 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  crossings    8 of 8 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 113 s
    PASS  electrical   13 of 13 items passed, 114 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  corners      11 of 11 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 211 s
    PASS  clocks       16 of 16 items passed, 211 s
    PASS  exceptions   3 of 3 items passed, 211 s
    PASS  sdc          21 of 21 items passed, 211 s
    PASS  macros       19 of 19 items passed, 274 s
    PASS  power        4 of 4 items passed, 309 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  routing      6 of 6 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  drc          3 of 3 items passed, 703 s
    PASS  rtl          6 of 6 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 770 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 56 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS itm: 31 passed; not applicable: frozen, antenna, levels

``frozen`` has nothing to judge, since the main configuration freezes nothing. The kit
has no antenna rules, and no macro is a hardened block for ``levels``. The worst setup
and hold paths are in ``runs/r15_paths.txt``. The worst setup path at SS (+33.6 ps) runs
from an input pixel register (``pixel_g[1]``) into a linearizer register, and the worst
hold path at FF (+6.6 ps) from a zone-statistics write register into the zone RAM.

Own checks
==========

=====================  ===================================================================
check                  result
=====================  ===================================================================
cell audit             64,377 cells, 0 banned, 434 SLVT (0.7%), 433 clock buffers
clock tree             SS 241.3 / 54.9 ps, TT 190.7 / 42.8 ps, FF 164.5 / 37.3 ps
                       (insertion / skew, derated, common path removed), 8,449 sinks
floorplan              die and core at their fixed sizes, 52.9% at the start, 55.2%
                       placed, every pin on its side
scan flush             17 chains, 16 of 527 or 528 flops and one of 467, no mismatch
four-state reset       2,500 pixel and 236 ring clocks, no unknown control output, on the
                       RTL and on the routed netlist
tables and ΔE ITP      tables up to date; max 0.465, mean 0.095 at LINEAR_BITS 14
hand-off views         278 arcs a corner within 0.293, 0.289 and 0.298 ps; 133 LEF pins
                       with 157 shapes equal; the stand-alone constraints pass; the edited
                       arc, pin, helper and delay are refused
=====================  ===================================================================

Against release 1.0
===================

=============================  ================  ================
figure                         1.0, r13          1.1, r15
=============================  ================  ================
cells synthesized, placed      60,632, 64,494    61,396, 64,377
cell area                      8,756.7 um2       8,855.0 um2
wire length                    288,162 um        293,977 um
setup at SS                    +41.5 ps          +33.6 ps
hold at FF                     +2.0 ps           +6.6 ps
clock-pin slew at TT           55.27 ps          40.1 ps
skew at SS, derated            85.0 ps           54.9 ps
power on the workload          73.2 mW           73.1 mW
IR drop, worst rail            1.67%             1.68%
=============================  ================  ================

The 1.0 skew is the clock script's figure as it now is, on a rebuild of 1.0's database
(record c02). Hold at FF needed no clock leaf swap in the ECO stage, where 1.0 had one.
A first run of the same RTL with release 1.0's clock tree (n01 in the runs table, commit
c535731, integration checkout) passed sign-off apart from the views, the faults on the extra bench that the
bench of ``test=defects`` later replaced, and the figures of record, with setup +43.6 ps
and hold +8.0 ps, but its skew at SS with the derate was 106.8 ps, which the tree of
record c02 then removed.

What was not checked
====================

The SRAM timing rests on the kit's typical-only views, and power and IR drop on the
macros' budgets, so those figures are estimates. 66 scan and output pins lie elsewhere
along their edges than in 1.0, since the pin script places them from the placement, and
no check holds them to 1.0's places.
