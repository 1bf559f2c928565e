==============================
h01: hand-off views of r12
==============================

h01 builds the hand-off views for chip integration from the final routed database of run
r12 (``6_final.odb`` after the ECO, ``6_final.gds``), in a build folder that holds a copy of
r12's whole build. Every flow stage was up to date: the content stamps matched their
inputs, and a dry run of ``make handoff`` with the stamps taken as old listed only the
hand-off commands. No stage was rebuilt. The committed ``views/itm.lef`` and
``views/itm_{SS,TT,FF}.lib`` come from this run.

Views
=====

``make handoff`` took 4 min 10 s on 4 threads, most of it in the three timing model
sessions. A second build from the same database gave byte-for-byte equal LEF and Liberty
files, and ``signoff run signoff/itm.toml --only rebuilt`` passed (``PASS rebuilt 4 of 4
items passed``).

==============================  ================  ========================================
step                            time              result
==============================  ================  ========================================
abstract LEF and netlist        about 20 s        133 pins, obstructions on M1 to M8
extraction                      45 s              65,743 nets, equal to sign-off's SPEF of
                                                  r12 but for its date line
timing models SS, TT, FF        64, 60 and 53 s   area 39,279.847 um2
GDS, constraints, cell audit    6 s               audit passes (below)
==============================  ================  ========================================

The cell audit of the hand-off netlist gives the same figures as r12's audit of
``6_final.v``::

    standard cells   64494
    macros           7
    physical cells   0
    SLVT cells       447 (0.7%, limit 28%)
    banned           0
    cell audit: PASS

Check of the models and the abstract
====================================

``make handoff-check`` took 2 min 56 s (three corners on 4 threads) and passed. Each
corner compares 278 values: setup and hold, rise and fall, of 45 inputs, and rise and fall
clock-to-output of 49 outputs.

======  =====  ================================
corner  arcs   worst difference, model to block
======  =====  ================================
SS      278    0.303 ps
TT      278    0.294 ps
FF      278    0.308 ps
======  =====  ================================

Every one of the 133 LEF pins (157 shapes) equals the routed block's pin, and the size
equals the die. The setup and hold values agree within 0.001 ps at every corner. The
differences are in the clock-to-output tables, read at 4.09 to 4.36 fF, between their
2.88 and 5.76 fF points::

    models build/handoff, routed block build/itm/6_final.odb, tolerance 1 ps
    corner  arcs  worst difference (ps)
    SS       278  0.303
    TT       278  0.294
    FF       278  0.308
    LEF pins 133, 157 shapes
    HANDOFF CHECK PASS

``make handoff-check-fails`` (58 s, TT only) moves the setup value of ``vi_g[3]`` by 2 ps
and ``pix_clk`` by one M4 track in copies of the views, and the check fails on both::

    FAIL TT vi_g[3] setup rise: model -59.62 ps, block -61.62 ps
    FAIL LEF pin pix_clk: [('M4', (0.0, 4.656, 0.084, 4.68))] against the block's [('M4', (0.0, 4.608, 0.084, 4.632))]

Decisions
=========

Three trials, each in a session of its own, settled how the views are written.

* A model written from ``itm_func.sdc`` unchanged, with the BUFx4 on the clock ports,
  failed the check on all 278 values at SS, by up to 18.0 ps. The model constraints
  therefore give the clocks no driving cell::

      FAIL SS vi_r[0] setup rise: model -76.75 ps, block -59.07 ps
      FAIL SS vo_r[0] clock-to-output rise: model 326.56 ps, block 308.72 ps

* With the 4 fF output load read together with the SPEF, the model's clock-to-output of
  ``vo_r[0]`` at its 4.095 fF read 320.04 ps against the block's 308.72 ps, since the load
  stayed in the delay after the tool removed it. The model constraints therefore carry no
  load.
* Notches of one pitch around every pin in the M4 and M5 obstructions left ``pix_clk``
  without an access point in OpenROAD's ``pin_access`` (``DRT-0073``) on a test top with
  the block placed on the track grid. With the tool's own obstructions over the pins,
  ``pin_access`` found 585 access points on the 133 pins, all planar, and none without.
  The abstract keeps the tool's obstructions.

Not covered
===========

The views were not used in a routed SoC. The check compares pins but not the
obstructions, and leaves out the scan ports, the clock insertion arcs of the model and
the shift mode, which has no model. The data inputs keep the BUFx4 of the constraints, so
their setup and hold values include about 1.5 ps of its delay into the pin, which the SoC
also counts. No whole ``make signoff`` ran with the hand-off step, so its added time is
the sum of the figures above (about 8 minutes).
