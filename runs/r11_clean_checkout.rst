===================================
r11: clean checkout of the sign-off
===================================

r11 is a whole ``make signoff`` from a fresh clone of commit 5826f23 (empty build
folder, empty HOME) placed beside the project folder, so that ``lock`` applies. It is
the first whole run with the router-marker check (commit 35107ef) and the ECO's swap
(commit 2957b59), and it ran from the libraries to the GDS with no step done by hand.
It has no verdict, because the machine was shut down during its sign-off run and its
build folder was lost with it. Run r12 repeats it.

Stages
======

=====================  ===================================================================
stage                  result
=====================  ===================================================================
synthesis to GRT       files byte for byte equal to r08, r09 and r10 (``cmp``), from
                       08:40 to 09:15
detailed route         13,426 violations at iteration 0, 0 at the end; 43 min 14 s on 12
                       threads, 25.1 GB peak; the marker check found an empty report
                       and passed; ``5_route.odb`` equal to r10's
ECO                    the same swap as r10 (clkbuf_leaf_136_pix_clk to its LVT twin,
                       worst hold -0.25 to +2.01 ps, setup +41.5 ps), 2 minutes
final, GDS             ``6_final.odb`` and the GDS at 10:06
=====================  ===================================================================

Sign-off
========

The sign-off run started at 10:06. Its log showed the groups from ``lock`` to
``power`` passed, 428 s in, when the machine was shut down. The remaining groups and
the verdict were never written, and the run's reports went with the build folder.

Own checks
==========

None ran, since ``make signoff`` runs them after the sign-off command.

What r11 shows is that a clean checkout of 5826f23 rebuilds r10's routed database
byte for byte, with the marker check and the ECO in the make flow. It shows nothing
about the sign-off verdict.
