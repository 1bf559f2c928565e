=======================================
r01 to r03: size, LINEAR_BITS and setup
=======================================

The first synthesis of the whole block (r01, ``LINEAR_BITS`` = 16) counted 62,247 cells
against the planned 50,000, of which 9,047 flops and 8,465 inverters that come with the
QN-only flops. From the synthesis report::

    62247 2.03E+04 cells
    Chip area for module '\itm': 20282.733480

``LINEAR_BITS`` moves size the most. The unit synthesis of the output arithmetic gave
25,982 cells at 14, 27,953 at 16 and 29,885 at 18, and ΔE ITP stays within the limits at
every width (max 0.426 and mean 0.093 at 14). We set 14, the legal width nearest the
planned size. The synthesis at 14 counts 60,706 cells (7,768 um2 of cells and 12,506 um2
of macros).

The first placement (r02, at 16) had no setup repair in the place stage and ended with
WNS -102.5 ps and TNS -276.4 ps at SS with ideal clocks. We added ``repair_timing -setup``
after ``repair_design`` in the place stage. r03, at 14 with that repair, met setup::

    worst slack max 42.8
    worst slack min -16.8
    tns max 0.0

The hold figure is before any hold repair, which starts after the clock tree.

==================  ============  ============
figure              r02           r03
==================  ============  ============
LINEAR_BITS         16            14
synthesized cells   62,247        60,706
placed WNS (ps)     -102.5        +42.8
placed TNS (ps)     -276.4        0.0
==================  ============  ============

Not checked in these runs: scan (not yet inserted), the clock tree, routing and every
sign-off check after placement.
