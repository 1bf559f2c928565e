==========================================
h02: stand-alone hand-off constraints
==========================================

Until h02 the hand-off constraints were copies of ``constraints/itm_func.sdc`` and
``itm_shift.sdc``, which source the sign-off command's helper to place the port budgets at
the mean clock arrival. ``make handoff`` now reads each mode's constraints in an OpenROAD
session with the final database, the hand-off SPEF and one corner's libraries, and writes
them out with ``write_sdc`` once the helper has resolved the arrival as a
``-reference_pin`` (``flow/handoff_constraints.tcl``). The helper picks a different
register at each corner, so there is one file for each mode and corner. The pins are the
ones that sign-off's effective constraints of r13 name at each corner, and they are the
same in both modes (integration notes, Parasitics and constraints).

h02 ran ``make handoff``, ``make handoff-check`` and ``make handoff-check-fails`` at commit
895c7b7 on 4 threads, in a build folder that holds a copy of r13's whole build. A dry run
of ``make gds`` with the stamps taken as old had nothing to do, so no stage was rebuilt.

Views
=====

``make handoff`` took 541 s, against 3 min 40 s for the same target on the same build
before the change. The six constraint sessions took 49 to 68 s each. The committed
views are equal to the ones built::

    cmp views/itm.lef build/handoff/itm.lef: equal
    cmp views/itm_FF.lib build/handoff/itm_FF.lib: equal
    cmp views/itm_SS.lib build/handoff/itm_SS.lib: equal
    cmp views/itm_TT.lib build/handoff/itm_TT.lib: equal

The six constraint files of three builds from the same database were byte for byte the
same. ``write_sdc`` writes them with three decimals, since four gave a period of
952.0001 ps.

Check of the constraints
========================

``scripts/handoff_constraints_check.py`` found no ``source``, no folder of the sign-off
command and no helper call in any of the six files. It then timed every port with a
budget (128 ports, setup and hold) in two sessions at each mode and corner: OpenSTA
alone on the hand-off netlist with the written file, and OpenROAD on the final database
with the mode's constraints and the helper. All 1,536 slacks agreed, the largest
difference being under 0.0001 ps, against a tolerance of 0.5 ps. The check took 441 s
of the 645 s of ``make handoff-check``. The worst slacks by port group were the
same on both sides, in ps:

==================  ========  =======  ========  =======  ========  =======
functional mode     SS setup  hold     TT setup  hold     FF setup  hold
==================  ========  =======  ========  =======  ========  =======
``video_in``        295.207   51.181   377.938   31.340   420.830   17.509
``video_out``       202.125   82.390   276.915   53.903   321.580   37.546
``ring_in``         5016.130  92.213   5076.528  54.186   5106.178  34.568
``ring_out``        5042.259  97.092   5088.972  67.751   5116.368  49.479
``pixel_scan_in``   177.275   25.540   231.619   20.181   263.072   15.389
``pixel_scan_out``  131.209   103.906  220.297   68.580   271.384   48.160
``ring_scan_in``    4541.586  70.842   4580.021  54.633   4600.785  42.563
``ring_scan_out``   4454.238  200.137  4521.725  144.447  4559.864  112.170
==================  ========  =======  ========  =======  ========  =======

==================  ========  =======  ========  =======  ========  =======
shift mode          SS setup  hold     TT setup  hold     FF setup  hold
==================  ========  =======  ========  =======  ========  =======
``video_in``        9343.207  51.181   9425.937  31.340   9468.829  17.509
``video_out``       9250.125  82.390   9324.916  53.903   9369.581  37.546
``ring_in``         5016.130  92.213   5076.528  54.186   5106.178  34.571
``ring_out``        5042.259  97.092   5088.972  67.751   5116.368  49.479
``pixel_scan_in``   4701.275  25.540   4755.619  20.181   4787.072  15.389
``pixel_scan_out``  4655.208  103.906  4744.297  68.580   4795.384  48.160
``ring_scan_in``    4541.586  70.842   4580.021  54.633   4600.785  42.563
``ring_scan_out``   4454.238  200.137  4521.725  144.447  4559.864  112.170
==================  ========  =======  ========  =======  ========  =======

The other part of ``make handoff-check`` gave the figures of the models and the
abstract as before (278 arcs a corner within 0.303, 0.294 and 0.308 ps, 133 LEF pins).

``make handoff-check-fails`` (138 s) adds ``source /opt/signoff/sdc.tcl`` to a copy of
``itm_func_SS.sdc`` and moves the output budget of ``scan_out[16]`` from 5000 to 5001 ps.
The check failed on both::

    256 port slacks compared, largest difference 1.0001 ps
    FAIL func SS line 3 sources a file
    FAIL func SS line 3 names /opt/signoff
    FAIL func SS scan_out[16] setup: original 4454.238 ps, written 4453.238 ps
    HANDOFF CONSTRAINTS CHECK FAIL

The first version of the check looked for unmatched names only in OpenROAD's form of the
warning (``STA-0363``), while OpenSTA alone prints ``Warning 363``. A written file whose
reference pin matched nothing in the netlist would then have failed only through the
error that follows. The check now reads both forms.

Views of another database
=========================

``make handoff`` and its checks take the database, the GDS and the output folder from
``HANDOFF_DATABASE``, ``HANDOFF_GDS`` and ``HANDOFF``. To try this, a copy of r13's
``6_final.odb`` and ``6_final.gds`` was put in another folder and built with
``HANDOFF=build/handoff_second``. The views came out equal to 1.0's apart from the first
line of the LEF, Liberty and constraint files, which names the database, and the
netlist line of the cell audit. ``make handoff-check`` passed on them with the same
figures, and ``make handoff`` for 1.0 had nothing to do afterwards, since each output
folder has a stamp of its own.

Not covered
===========

The written files were read only by OpenSTA. They use its forms, for example one
``set_timing_derate`` for cells and wires and library-qualified names in
``get_lib_cells``, and they carry no units, so a timer whose time unit is not the
picosecond must be told. Only paths from and to ports were compared, so the clocks'
uncertainty, the derates and the exceptions were checked on the register-to-register
paths only as far as port paths pass through them. How far the budgets move when a
corner's file is used at another corner was not measured. The second database was a copy
of 1.0's, so the ECO's own views were not built.
