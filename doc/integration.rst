=====================
ITM integration notes
=====================

The ITM block is handed to chip integration as a hard macro of 279.234 x 140.67 um with
its own supply straps on M9. The SoC sees it through an abstract LEF, a Liberty timing
model at each corner, its GDS, the routed netlist, the extracted parasitics and the
constraints of both modes. ``make handoff`` writes all of them from the final routed
database (``build/itm/6_final.odb``, after the ECO) into ``build/handoff/``, and
``make signoff`` builds them before its sign-off run. The LEF and the three Liberty files
are also committed under ``views/``, and every whole sign-off run holds them equal to the
views just built (check ``rebuilt``).

Views
=====

========================  ====================================================================
file                      content
========================  ====================================================================
``itm.gds``               the streamed final layout, as signed off
``itm.lef``               abstract: outline, signal pins as routed, VDD and VSS on the M9
                          straps, obstructions on M1 to M8
``itm_SS.lib``            timing model of the functional mode at SS (0.63 V, 100 C), with
                          the area of the die
``itm_TT.lib``            the same at TT (0.7 V, 25 C)
``itm_FF.lib``            the same at FF (0.77 V, 0 C)
``itm.v``                 the routed netlist without taps, fillers and decaps
``itm_SS.spef``           extracted parasitics of the routed wires, also as ``itm_TT.spef``
                          and ``itm_FF.spef``
``itm_func.sdc``          the functional constraints as signed off
``itm_shift.sdc``         the scan shift constraints as signed off
``itm_cell_audit.txt``    cell audit of ``itm.v`` against the yield-approved list
``SHA256SUMS``            checksums of the files above
========================  ====================================================================

The sessions that write them are ``flow/handoff_abstract.tcl`` (LEF and netlist),
``flow/eco_extract.tcl`` (parasitics, as in the ECO stage) and ``flow/handoff_model.tcl``
(one timing model a session). Their logs are in ``build/handoff/logs/``.

Pins
====

Every signal pin is a 24 nm wide stub at the die edge, as the pin script placed it.

================================  ======  =====  ==================================
pins                              edge    layer  position (um)
================================  ======  =====  ==================================
``pix_clk``, ``pix_rst_n``        west    M4     y = 4.608 and 4.848 (southwest corner)
``vi_*``                          west    M4     y = 45.888 to 53.568
``vo_*``                          east    M4     y = 6.048 to 53.568
``scan_en``, ``scan_in[16:0]``    south   M5     x = 5.088 to 9.168
``scan_out[16:0]``                south   M5     x = 23.808 to 139.488
``ring_*``                        south   M5     x = 140.688 to 145.752
VDD, VSS                          top     M9     13 straps each, 1.6 um wide, full height
================================  ======  =====  ==================================

The VDD and VSS straps alternate at a 21.6 um pitch, VSS first from the west edge
(x = 4.28 um). The SoC grid must land on them from above, since M8 and M9 carry the
block's own mesh. Signals of the SoC must not cross the block below M9.

Abstract
========

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives the pins and one
obstruction rectangle over the occupied area of each layer. The script keeps the
rectangles of the routing layers M1 to M8 and drops those of the implant layers and of
M9, where the supply pins are. M8 stays obstructed because it holds the block's
horizontal mesh. The obstructions cover the signal pins on M4 and M5, and OpenROAD's
router still finds an access point on every one of them from outside the block (run
record *h01*). Notches around the pins, which we tried first, left ``pix_clk`` without
one.

Timing models
=============

Each model is written by OpenSTA's ``write_timing_model`` in a session that has only that
corner's libraries, the final database and its parasitics. With several corners loaded,
every view would get the slow clock-to-output. The model holds, for each input, a setup
and a hold value against the rising edge of its clock, for each output a clock-to-output
table over the load, and for each clock the minimum and maximum insertion delay.

The models are written from constraints derived from ``itm_func.sdc`` at run time
(``build/handoff/work/itm_func_model.sdc``):

* The clock ports have no driving cell. ``write_timing_model`` would count its delay into
  every arc, which moves every setup, hold and clock-to-output value by about 18 ps at SS.
* Port delays and output loads are removed, since the model is made without them. A load
  that is read together with the parasitics stays in the delays even after the tool takes
  it away, and every clock-to-output would then count it twice (11 ps on ``vo_r[0]`` at
  SS).

The data inputs keep the BUFx4 driving cell of the constraints, so the setup and hold
values include its load-dependent delay into the pin's own capacitance, about 1.5 ps at
SS. The models hold no derate and no uncertainty, which the SoC applies itself. The clock
arrives at the model's clock pin with a sharp edge. Only the functional mode has a model.
Its ``scan_in`` and ``scan_out`` arcs are those of the functional constraints, so scan
shift at the SoC is timed with ``itm_shift.sdc`` on the netlist and parasitics.

The model's area is that of the die (39,279.847 um2), not the sum of the cell areas that
the tool writes.

Parasitics and constraints
==========================

The kit has one set of extraction rules, so sign-off and the ECO stage extract once and
time every corner on the same SPEF. The three hand-off SPEF files are the same
extraction under the three corner names.

Both constraint files source the sign-off command's port budget helper
(``/opt/signoff/sdc.tcl``), which places each port budget at the mean clock arrival of the
block's registers. An environment without it must replace ``at_mean_arrival`` by the
arrival that the helper reports.

Check of the views
==================

Sign-off does not judge the block's Liberty against its layout, so ``make handoff-check``
(``scripts/handoff_check.py``, in ``make signoff``) does. At each corner it times the final
database with that corner's SPEF and the model constraints with the loads kept, and
compares with the model:

* the setup and hold values of every ``vi_*``, ``pix_rst_n``, ``ring_in_*`` and
  ``ring_rst_n`` input, rise and fall, from the worst path of each edge with the input
  delay at 0,
* the clock-to-output of every ``vo_*`` and ``ring_out_*`` output, rise and fall, read from
  the model's table at the pin's capacitance plus the 4 fF of the constraints,
* every LEF pin against the routed block's pin (name, layer and rectangle), the supply
  pins against the M9 straps, and the LEF size against the die.

Both sides leave out derates and uncertainty. A difference over 1 ps fails, and so does
an arc or a pin that is missing or cannot be parsed. ``make handoff-check-fails`` edits a
copy of the TT model (one setup value moved by 2 ps) and of the LEF (``pix_clk`` moved by
one track) and expects the check to fail on both. The figures of the check on the
database of run r12 are in the run record *h01: hand-off views of r12*.
