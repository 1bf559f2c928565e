=====================
ITM integration notes
=====================

The ITM block is one flat hard macro of 279.23 x 140.67 um with seven SRAM macros
inside. Video comes in on the west edge and leaves on the east edge, one pixel per clock
of ``pix_clk`` at 1.05 GHz. The register ring and the scan ports are on the south edge,
and ``pix_clk`` enters on the west edge next to the southwest corner. Signals use M1 to
M7. M8 and M9 carry only the block's own supply, and its M9 straps are the VDD and VSS
pins. What the ports and registers do is specified in the interface specification, and
the function behind them in the specification.

Measured figures are from run r15, the release run of 1.1. A clean clone of the
repository was built at commit e8f523f (``make gds``, ``make handoff`` and a sign-off run
with ``--record``) and then brought forward to commit eeb2fdd, which changed only
documents, records, views and pictures. There a whole ``make signoff`` ran on the same
database and ended with every step passed: SIGNOFF PASS under the release bars, the
project's own checks and the checks of the views. Every table that holds such figures
names r15 in its header. Figures of release 1.0 are from its release run, r13.

Outline and pins
================

The die is 279.234 x 140.670 um (39,280 um2), and the core lies 1.08 um inside it on
every side. The macros stand in one row along the north edge of the core, and the
logic fills the band south of them and the gaps between them, in data-flow order from
west to east. The block has no pins on its north edge.

The signal pins are 0.084 x 0.024 um rectangles on the die edge, M4 on the west and
east edges and M5 on the south edge. The bits of a bus are interleaved as the pin placer
left them, so the LEF abstract or the routed DEF gives each pin's own position. The
table gives the ranges along each edge, measured from the southwest corner of the die.

=====  =====  ==========================================  =======================
edge   layer  ports                                       position in r15 (um)
=====  =====  ==========================================  =======================
west   M4     ``pix_clk``                                 y = 4.62
west   M4     ``pix_rst_n``                               y = 4.86
west   M4     ``vi_valid``, ``vi_sol``, ``vi_sof``,       y = 45.90 to 53.58
              ``vi_r``, ``vi_g``, ``vi_b``
east   M4     ``vo_valid``, ``vo_r``, ``vo_g``, ``vo_b``  y = 8.22 to 17.34
east   M4     ``vo_sof``, ``vo_sol``                      y = 53.34 and 53.58
south  M5     ``scan_en``, ``scan_in[16:0]``              x = 5.10 to 9.42
south  M5     ``scan_out[16:0]``                          x = 6.30 (``scan_out[3]``)
                                                          and 11.58 to 139.50,
                                                          spread
south  M5     ``ring_in_*``, ``ring_out_*``,              x = 140.70 to 145.50
              ``ring_rst_n``
south  M5     ``ring_clk``                                x = 145.74
top    M9     VDD, VSS                                    13 straps each, see
                                                          Supply and IR drop
=====  =====  ==========================================  =======================

In 1.1, 66 pins lie elsewhere along their edges than in 1.0: the 37 pins of
``vo_valid``, ``vo_r``, ``vo_g`` and ``vo_b``, ``scan_en`` with 11 of the ``scan_in``
bits, and all 17 ``scan_out`` bits. ``scan_out[3]`` now sits among the scan inputs. Every
pin keeps its name, layer, shape and edge, and the other 65 signal pins and the supply
straps keep their places.

Clocks
======

``pix_clk`` enters on the west edge 4.62 um above the southwest corner. The stock clock
tree builder grows its tree from that pin with SLVT buffers (BUFx8 and BUFx12f) and no
clock gates. The tree stage then moves each branch buffer to the centre of its loads (46
of them in r15) and gives each SRAM clock pin a BUFx12f of its own, fed from the nearest
branch buffer above the register leaves. In r15 the ECO stage found nothing to mend, so
no clock buffer was changed after the route. The tree reaches 8,449 sinks, which are
every register of the pixel domain and the eight clock pins of the seven SRAMs (the
histogram register file has two). ``ring_clk`` enters on the south edge at x = 145.74 um
and drives a small tree of its own. The two clocks are asynchronous to each other.

The SoC's clock tree treats the ``pix_clk`` pin as a sink with the insertion delay
below. The Liberty models carry it as their minimum and maximum clock-tree paths, taken
with a sharp edge at the pin and without derates. The project's clock script (``make
clock-check``) times the same tree with a BUFx4 driving the pin and with the 5% early and
late derates of the constraints. It gives the earliest early arrival and the latest late
arrival, which is the insertion delay, and the skew as the largest late arrival at one
sink less the early arrival at another, with the common path of the two removed.
Sign-off's ``clocks`` check gives the mean arrival at the registers, with its derates,
from which the port budgets count. All are on the extracted wires of r15. The figures are
for the rising edge.

=======  ===================  ====================  ===========  ================
corner   model, r15           clock script, r15     skew, r15    mean arrival,
                                                                 r15 sign-off
=======  ===================  ====================  ===========  ================
SS       162.2 to 212.9 ps    170.0 to 241.3 ps     54.9 ps      209.0 ps
TT       132.2 to 171.3 ps    135.3 to 190.7 ps     42.8 ps      164.6 ps
FF       116.6 to 149.7 ps    117.2 to 164.5 ps     37.3 ps      141.3 ps
limit                         latest 350 ps         80 ps
=======  ===================  ====================  ===========  ================

The clock script's figures include the SRAM clock pins. The BUFx4 and the late derate
put its latest arrival 15 to 28 ps after the model's maximum. Until release 1.1 the
script timed the tree without derates, which gave 271.6 ps and 64.3 ps at SS for 1.0 in
r13. Timed as now, 1.0's tree has 285.2 ps of insertion and 85.0 ps of skew at SS, over
the limit, which is why the tree stage of 1.1 places its buffers as above (run record
*c02*).

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The input budget of 380 ps on ``vi_*``, for example,
is the time from that mean arrival to the data at the pin, and the minimum delay of 0
means the data must not change before it. The SoC's registers that drive or capture
block ports must therefore be balanced against the mean arrival above, not against the
arrival of the edge at the ``pix_clk`` pin. Sign-off holds the registers on port paths
of ``pix_clk`` within 47.6 ps (5% of the period) of the mean arrival at every corner, and
those of ``ring_clk`` within 500 ps. In r15 the 105 port registers of ``pix_clk`` lie
within 13.6 ps of their mean (at SS), and the 22 of ``ring_clk`` within 16.2 ps.

The budgets also assume that a BUFx4 (BUFx4_ASAP7_75t_L) drives every input and that
every output drives 4 fF. The clock uncertainty is 30 ps for setup and 8 ps for hold on
``pix_clk``, and 300 ps and 8 ps on ``ring_clk``, with 5% on-chip variation on cells and
wires and 10% on the SRAM arcs, whose views are typical only. The budgets themselves
are given in the interface specification (Ports, Port timing) and set in the
constraints of each mode and in the sign-off configuration.

Resets
======

``pix_rst_n`` and ``ring_rst_n`` are active low and synchronous. The SoC delivers each
already synchronized to its own clock, and each has its port's budget (``pix_rst_n``
that of the video input). The synchronizers of the three clock-domain crossings have no
reset, so at power-up both resets must be asserted together for at least 4 ring clocks
(40 ns), with both clocks running. The testbench refuses a case with shorter power-up
resets. A four-state simulation from an uninitialized block (``make reset-x
reset-x-gates``) finds every ``vo_*`` output, ``ring_out_valid`` and ``ring_out_start``
known from 4 clocks after both resets, on the RTL and on the routed netlist. In r15 it
passed over 2,500 pixel and 236 ring clocks.

After that, either reset may be asserted alone at any time:

==============  ==============================================  ==========================================
reset           effect                                          what the SoC does
==============  ==============================================  ==========================================
``pix_rst_n``   Output stops 3 clocks after the reset is        Sends the next frame's ``vi_sof`` at least
                sampled, and the frame in progress is dropped.  1,024 clocks after the reset ends, since
                The statistics are cleared, the default curve   earlier ones are ignored with their
                is written and the last committed               frames.
                configuration is reloaded from the ring side.
                The ring keeps running.
``ring_rst_n``  No byte is forwarded while it is held, so the   The host writes and commits the
                SoC's ring is cut at this block. The ring       configuration that it wants again.
                registers return to their defaults, and video
                continues on the active configuration.
==============  ==============================================  ==========================================

The exact cycle rules are in the interface specification (Resets).

Register ring
=============

The SoC chains the blocks that carry registers into a ring on ``ring_clk``. The host
drives ``ring_in_*`` of the first block, each block's ``ring_out_*`` drives ``ring_in_*``
of the next, and the last block's output returns to the host. A ring frame is four
bytes. Every byte passes the ITM in exactly 3 ring clocks, through two input registers
and an output register, so the link between two neighbours is a path from register to
register on ``ring_clk``.

Blocks are addressed by position. Byte 0 of a frame carries a 7-bit hop count, which
every block decrements as it forwards the byte, and the block that receives a count of
0 is the target. The hop count of a block is thus the number of blocks between the host
and it. Where the two mappers are the first two blocks of the ring, they have hop counts
0 and 1, and writing 0x0001 to CONTROL of the second mapper takes the bytes 0x01, 0x01,
0x00 and 0x01. Both mappers are the same layout and need no strap pins. The host can find
them by reading ID (address 0x00, value 0x17E1) at each hop count. A read returns after
the frame has passed every block of the ring, each adding its own forwarding delay.

Two mappers
===========

The SoC carries two mappers, used in one of two ways. In both, each mapper sees lines of
W = 3,840 active pixels in a line period of T = 3,889 clocks, and its output latency is
T + 53 = 3,942 clocks. Both mappers therefore emit a line together when their inputs
start it together.

8K60 in two halves
------------------

Each mapper takes one half of the 7,680-pixel lines, with all 4,320 lines of the frame.
The two must build the same tone curve, or the picture shows a seam at column 3,840, so
they run in linked mode. The host sets CONTROL.LINKED to 1 in both and commits, and then
exchanges the histograms over the ring in every vertical blanking:

1. In each mapper, read FRAME_COUNT and then STATUS until FRAME_COUNT has moved past the
   last frame exchanged and STATUS.HIST_READY is 1.
2. Read OWN_CUT of both mappers.
3. For each of the 128 bins, write the bin to HIST_INDEX of each mapper, wait for
   STATUS.ACCESS_BUSY to read 0, read HIST_OWN_HI and HIST_OWN_LO, and write each count
   to HIST_PARTNER_HI and HIST_PARTNER_LO of the other mapper.
4. Write LINK_GO to both mappers, with bit 0 the OR of the two OWN_CUT bits, so that byte
   3 arrives at least 1,000 pixel clocks before the next ``vi_sof``.

The interface specification (Linked mode) gives the order rules of each step. With two
mappers and a ring kept busy, the exchange takes at least 5,648 ring clocks (56.5 us).
At 60 frames a second a frame spans about 4,500 line periods, which leaves about 180
lines of blanking after the 4,320 active ones, far above the linked minimum below. The
columns on each side of the seam are filtered with their own column replicated, as at
any frame edge.

4K120
-----

Each mapper takes its own 4K120 input of 3,840 x 2,160 pixels, with CONTROL.LINKED at 0
(the default), and no exchange is needed. At 120 frames a second a frame spans about
2,250 line periods, which leaves about 90 lines of blanking.

Blanking minimums
=================

The block does not stall the input, so the SoC must keep these minimums, from the
interface specification (Video input, Linked mode and Resets):

====================================  ============================================  ===================
interval                              minimum                                       at W = 3,840,
                                                                                    T = 3,889
====================================  ============================================  ===================
horizontal blanking                   16 clocks (T at least W + 16)                 49 clocks
vertical blanking, from the last      max(2,000, 2T) clocks                         7,778 clocks
valid pixel to the next ``vi_sof``                                                  (two lines)
vertical blanking, linked mode        T - W + 290 clocks, plus the host's           about 61,000
                                      exchange, plus 1,000 clocks, and at least     clocks (16 lines)
                                      T + D + 533 clocks (D = 53)
first ``vi_sof`` after a pixel reset  1,024 clocks after the first clock that       1,024 clocks
                                      samples ``pix_rst_n`` high
====================================  ============================================  ===================

With less vertical blanking a frame is still output correctly, but the curve built from
the frame before may be late, and STATUS.SHORT_BLANK (LINK_LATE in linked mode) is set.
A ``vi_sof`` less than T + 65 clocks after the last valid pixel is ignored, and its whole
frame is dropped.

Power
=====

Sign-off's power check ran the testbench's sustained workload (``test=workload``, two
frames of full-width lines, 53,026 ns) on the final netlist at the typical corner in
the functional mode, with extracted wires. The activity comes from a simulation without
cell delays, so glitch power is left out. Sign-off adds a budget to each SRAM's own
Liberty power from the kit, 4 mW for each fakeram7_256x256 and 1.5 mW for each
fakeregfile_128x64, fakeram_256x64 and fakeram7_256x32, which is 20.5 mW for the seven.
The SRAM power rests on those figures alone, so sign-off marks the power and the IR drop
as estimates.

======================================  ============
part                                    power in r15
======================================  ============
clock tree                              5.7 mW
flip-flops                              14.1 mW
other logic                             9.2 mW
SRAMs by the kit's Liberty              23.6 mW
SRAM budgets                            20.5 mW
total (leakage 1.0 mW of it)            73.1 mW
======================================  ============

Supply and IR drop
==================

VDD and VSS are each 13 vertical M9 straps, 1.6 um wide, from y = 1.07 to 139.60 um at a
pitch of 21.6 um. The VSS straps start at x = 4.28 um and the VDD straps at x = 6.28 um.
The M8 layer carries the block's own horizontal straps (1.6 um wide, at the same pitch),
which are not pins, so the SoC puts no wiring of its own on M8 or M9 over the block
apart from its connection to the M9 straps.

The static IR-drop budget of the block is 3% of the supply per rail, 21 mV at the
typical 0.7 V, measured from its own M9 pins. The drop of the SoC's grid from its
supply to those pins comes on top and is not part of this budget. Sign-off measured the
drop at the power above, fed ideally at the 13 pin straps of each net:

=====  ================  ==============================================  ======
net    drop in r15       worst place                                     limit
=====  ================  ==============================================  ======
VDD    11.7 mV (1.68%)   histogram register file, at (5.26, 122.93) um   3%
VSS    11.4 mV (1.63%)   histogram register file, at (5.26, 122.54) um   3%
=====  ================  ==============================================  ======

Scan
====

The flow inserts 17 scan chains: 16 on ``pix_clk`` and one on ``ring_clk``. No chain
crosses a clock domain, and the SRAMs are not scanned.

==========  ============  ============================================  ==================
chains      clock         ports                                         length in r15
==========  ============  ============================================  ==================
0 to 15     ``pix_clk``   ``scan_in[15:0]``, ``scan_out[15:0]``         527 (chains 0 to
                                                                        14), 528 (chain 15)
16          ``ring_clk``  ``scan_in[16]``, ``scan_out[16]``             467
==========  ============  ============================================  ==================

That is 8,900 scan flip-flops. In the shift mode ``scan_en`` is 1 and both clocks run at
100 MHz, with 5 ns budgets on the scan ports each way. In the functional mode
``scan_en`` is 0, and ``scan_out`` toggles with the last register of each chain and
carries no meaning. ``scan_en`` is a constant in both modes' constraints, so its changes
are not timed and must settle before the clock edge that uses them. The block comes with
no test patterns. Its chains are checked by a shift simulation through every chain of
the routed netlist (``make scan-flush``), which passed in r15 (17 chains, 592 clocks).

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
``itm_func_SS.sdc``       the functional constraints at SS, with the port budgets counted
                          from a register clock pin of that corner
``itm_func_TT.sdc``       the same at TT
``itm_func_FF.sdc``       the same at FF
``itm_shift_SS.sdc``      the scan shift constraints at SS, likewise
``itm_shift_TT.sdc``      the same at TT
``itm_shift_FF.sdc``      the same at FF
``itm_cell_audit.txt``    cell audit of ``itm.v`` against the yield-approved list
``SHA256SUMS``            checksums of the files above
========================  ====================================================================

The sessions that write them are ``flow/handoff_abstract.tcl`` (LEF and netlist),
``flow/eco_extract.tcl`` (parasitics, as in the ECO stage), ``flow/handoff_model.tcl``
(one timing model a session) and ``flow/handoff_constraints.tcl`` (constraints, one mode
and corner a session). Their logs are in ``build/handoff/logs/``. The views of 1.1 were
built by ``make handoff`` in r15, and the LEF and Liberty files among them are committed
in ``views/``. The cell audit of r15's netlist found no banned cell and 434 SLVT cells
(0.7%, limit 28%).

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

The models are written from constraints derived from the functional mode's constraints
(``constraints/itm_func.sdc``) at run time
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
shift at the SoC is timed with the shift constraints on the netlist and parasitics.

The model's area is that of the die (39,279.847 um2), not the sum of the cell areas that
the tool writes.

Parasitics and constraints
==========================

The kit has one set of extraction rules, so sign-off and the ECO stage extract once and
time every corner on the same SPEF. The three hand-off SPEF files are the same
extraction under the three corner names.

Every port budget counts from the mean clock arrival at the block's registers (Port
timing). In the mode constraints that sign-off reads (``constraints/itm_func.sdc`` and
``itm_shift.sdc``), a helper of the sign-off command finds that arrival while the file is
read. It picks the register clock pin whose arrival lies nearest the mean and gives it to
every port delay of that clock as ``-reference_pin``. The hand-off constraints are written
by OpenSTA's ``write_sdc`` once the helper has done so, in a session with the final
database, its SPEF and one corner's libraries. They source no file and call no helper,
and hold the same clocks, exceptions, derates, drivers and loads as the mode's
constraints, written out port by port. Times are in ps and capacitances in fF, the units
of the kit's libraries.

The pin nearest the mean is not the same register at every corner, so each mode has one
file for each corner. The SoC times the block at a corner with that corner's file,
libraries and SPEF, for example ``itm_func_SS.sdc`` with ``itm_SS.spef`` and the SS
libraries. The clocks are propagated, so the arrival at the reference pin comes from the
netlist and its parasitics. Both modes use the same pins:

======  ============  =========================================================
corner  clock         reference pin in r15
======  ============  =========================================================
SS      ``pix_clk``   ``u_spatial.u_mask.epsilon_81[14]$_DFF_P_/CLK``
SS      ``ring_clk``  ``u_ring.u_regs.u_config.staging[19]$_SDFFCE_PN0P_/CLK``
TT      ``pix_clk``   ``u_curve_generator.span_low[17]$_DFF_P_/CLK``
TT      ``ring_clk``  ``u_ring.u_regs.u_config.staging[66]$_SDFFCE_PN1P_/CLK``
FF      ``pix_clk``   ``u_expansion.gain_carry_4[7]$_DFF_P_/CLK``
FF      ``ring_clk``  ``u_ring.u_regs.shadows[115]$_SDFFE_PN0P_/CLK``
======  ============  =========================================================

These are the pins of r15's database, the same that sign-off chose in r15. Every one of
them differs from 1.0's, so 1.1 is timed with its own constraint files, never with
those of 1.0.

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
one track) and expects the check to fail on both. In r15:

======================  ======================================================
check, r15              result
======================  ======================================================
timing models           278 arcs a corner, worst difference 0.293 ps at SS,
                        0.289 ps at TT and 0.298 ps at FF
abstract                133 LEF pins (157 shapes) equal to the routed block
failure case            fails on the moved setup value of ``vi_g[3]`` and on
                        the moved ``pix_clk``, as it must
======================  ======================================================

The same target checks the hand-off constraints (``scripts/handoff_constraints_check.py``).
No file may source a file, name a folder of the sign-off command or call its helper. For
each mode and corner, OpenSTA alone then reads the hand-off netlist, that corner's SPEF
and the written file, as the SoC would. Beside it, OpenROAD reads the final database, the
same SPEF and the mode's constraints with the helper, as sign-off does. The worst setup
and the worst hold slack of every port with a budget must agree within 0.5 ps, and a
port without a timed path on either side fails. In r15 both sides agreed on all 1,536
port slacks (128 ports, setup and hold, two modes, three corners) to 0.0001 ps. The check
reports the worst slacks by port group. In the functional mode the worst setup is at SS
and the worst hold at FF for every group:

==================  ==============================  ===============  ==============
group               ports                           setup at SS,     hold at FF,
                                                    r15 (ps)         r15 (ps)
==================  ==============================  ===============  ==============
``video_in``        ``vi_*``, ``pix_rst_n``         339.7            21.5
``video_out``       ``vo_*``                        218.9            37.3
``ring_in``         ``ring_in_*``, ``ring_rst_n``   5,049.2          30.5
``ring_out``        ``ring_out_*``                  5,064.1          30.0
``pixel_scan_in``   ``scan_in[15:0]``               216.0            16.9
``pixel_scan_out``  ``scan_out[15:0]``              145.4            84.2
``ring_scan_in``    ``scan_in[16]``                 4,550.3          42.1
``ring_scan_out``   ``scan_out[16]``                4,514.7          78.7
==================  ==============================  ===============  ==============

``make handoff-check-fails`` sources the helper in a copy of ``itm_func_SS.sdc`` and moves
the output budget of ``scan_out[16]`` by 1 ps, and expects the check to fail on both. In
r15 it did, with the setup slack of ``scan_out[16]`` at 4,513.690 ps written against
4,514.690 ps.

Changes in release 1.1
======================

Release 1.1 is a new run of the whole flow on RTL that adds the frame-tag scrub and the
LAST_MEAN correction and mends three defects of the RTL delivered before (run record
*d01*). Functional ECO 1, which patched the first two changes into the routed database
of 1.0, was never signed off and is not delivered. For the SoC, 1.1 changes the
following.

* A pause of any length without a curve build (linked mode with the host's exchange
  stopped, or blanking short enough to abandon every build) no longer needs the host to
  clear the statistics, because a scrub keeps the frame tags from wrapping (interface
  specification, Statistics after a long pause). The scrub uses only idle clocks of the
  two statistics RAMs and changes no output or register.
* A ``vi_sof`` at T + 286 clocks after the last ``vi_sol`` no longer reports LAST_MEAN
  (interface specification, Blanking below the minimum).
* A ring reset and a short pixel reset that meet while a committed set waits leave the
  frames on the defaults, as the interface specification (Both resets) states. In 1.0
  the frames could run on the committed set.
* A frame that ends while the curve of the frame before is still being rewritten gets
  its own build as soon as the generator is free, so the next frame runs on the curve
  built from it, and in linked mode its HIST_READY comes. Its phase 2 and HIST_READY
  then count from the end of that rewrite (interface specification, Blanking below the
  minimum). In 1.0 that frame counted only as an overrun.
* Each abandon and each overlap is an event that sets STATUS.SHORT_BLANK (LINK_LATE in
  linked mode) again after the host has cleared it, also when no build completed in
  between (interface specification, Status and counters). In 1.0 a cleared bit stayed 0.
* The RTL carries no assertions. The histogram's and the RGB line buffer's, which 1.0
  had in its RTL, are bound in by the project's testbench and armed by the first reset.

The die, the core, the pin names, layers and edges, the supply straps and the list of
views are those of 1.0. The layout is new, and so is every view. 66 pins lie elsewhere
along their edges (Outline and pins), the constraints count from other reference pins
(Parasitics and constraints), and the LEF's obstructions on M1 to M8 reach y = 139.874 um
instead of 139.793 um. The views of 1.1 therefore replace those of 1.0 as a set.

The clock tree's branch buffers stand at the centre of their loads, and each SRAM clock
pin has a buffer of its own (Clocks). Against 1.0, setup at SS lost 7.9 ps and hold at SS
3.7 ps, while hold at FF, the smallest margin, gained 4.6 ps without a clock buffer swap:

=================================  ========================  ========================
figure                             1.0, r13                  1.1, r15
=================================  ========================  ========================
setup slack, SS / TT / FF          +41.5 / +220.3 /          +33.6 / +227.0 /
                                   +263.1 ps                 +271.3 ps
hold slack, FF / TT / SS           +2.0 / +16.6 / +25.5 ps   +6.6 / +19.7 / +21.8 ps
clock buffers swapped by the ECO   1                         0
insertion / skew at SS, clock      285.2 / 85.0 ps           241.3 / 54.9 ps
script with derates                (record *c02*)
model insertion at SS              180.5 to 252.7 ps         162.2 to 212.9 ps
mean arrival at SS                 220.4 ps                  209.0 ps
clock-pin slew at TT               55.3 ps                   40.1 ps
port skew, largest                 27.1 ps                   16.2 ps
cells placed, cell area            64,494, 8,756.7 um2       64,377, 8,855.0 um2
wire length                        288,162 um                293,977 um
power on the workload              73.2 mW                   73.1 mW
IR drop, worst rail                1.67%                     1.68%
scan flip-flops                    8,880                     8,900
=================================  ========================  ========================

Known limitations
=================

* Hold at the fast corner passes by 6.6 ps in r15, with no clock buffer swapped, on the
  write data of the zone statistics RAM (``u_zone_stats.write_word[44]`` to the macro's
  ``wd_in[44]``). The path ends at an SRAM, whose view is typical only, so this margin is
  an estimate too.
* No clock gates are used, so the clock tree and registers draw power in every cycle.
* The kit's SRAM views are typical only, and their power is a budget. Timing through the
  SRAMs, the power and the IR drop are therefore estimates.
* The bench runs of the overlap cases use grey frames, so they compare no pixel of a
  frame that meets a rewrite. In linked mode the bench checks the HIST_READY of a frame
  that ends during the rewrite about 560 clocks after the frame's end, later than the
  interface specification's bound (run record *d01*).
