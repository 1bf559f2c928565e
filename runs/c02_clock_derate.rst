==================================================
c02: clock tree with the derate and its new layout
==================================================

The clock-tree check removed the timing derates before it read the arrivals, so its
figures had no OCV, while the requirements hold insertion delay and skew at SS with it.
It now reads ``constraints/itm_func.sdc`` with its 5% early and late derates on cells and
nets (it stops on constraints that lack one), and takes the common path out. Insertion
delay is the latest late arrival at any sink. Skew is the largest, over every pair of
sinks, of the late arrival at one less the early arrival at the other less the late
minus early arrival at the pin where their paths split. One pass up the traced tree
finds it exactly, and a search over all pairs of 300 random trees gave the same figure
on every one. The sinks are every rising-edge register clock pin of ``pix_clk`` and
every SRAM clock pin. OpenSTA's path-based ``report_clock_skew`` is printed beside it.
``make clock-check-fails`` shows the check failing on the placed database, on a recorded
tree whose worst pair (86.7 ps at SS) splits below the root, on that record with a stray
line and with an untimed sink, and on the constraints without the late net derate.

On release 1.0's final database, rebuilt from 795d184:

======  ==============  =========  ===============  =======
corner  insertion (ps)  skew (ps)  timer skew (ps)  verdict
======  ==============  =========  ===============  =======
SS      285.2           85.0       67.1             FAIL
TT      229.8           71.1       61.4             pass
FF      206.2           68.9       60.5             pass
======  ==============  =========  ===============  =======

The worst pair at SS runs from the histogram register file's ``wclk`` (285.2 ps) to
``u_expansion.factor_8[8]`` (190.3 ps early). Their paths split at the root buffer's
output, and only 9.9 ps of common path is credited. Two things made it. The builder puts
its branch points on a grid over the whole core, and those that fall on the macro row
were pushed to the nearest free site, x = 82 to 91 um, so 49 leaves at the west edge hung
62 to 90 um from their branch buffer and took 60 to 81 ps in their last stage, against
about 35 ps near it. Each SRAM also had a BUFx8 driving 25 fF a pin, the histogram's two
pins on one, which ran 15 to 20 ps behind the register leaves.

The tree stage now moves each branch buffer of ``pix_clk`` to the centre of its loads,
deepest first (a buffer with one load is a repeater and stays), and gives each SRAM
clock pin a BUFx12f of its own at the pin, fed from the nearest branch buffer above the
register leaves. Both rules follow the tree, not one placement. Old tree against new,
from 1.0's ``3_place.odb`` (insertion / skew in ps):

=============================  ====================  ====================  ====================
stage                          SS                    TT                    FF
=============================  ====================  ====================  ====================
tree, placement estimates      328.1 / 85.4 to       268.4 / 77.1 to       238.9 / 74.5 to
                               314.0 / 61.3          247.8 / 49.4          213.6 / 43.8
global route                   337.7 / 84.3 to       275.9 / 75.5 to       245.9 / 73.3 to
                               329.3 / 65.2          261.5 / 53.0          226.9 / 48.0
detailed route, extracted      285.2 / 85.0 to       229.8 / 71.1 to       206.2 / 68.9 to
                               264.0 / 57.8          210.0 / 46.9          182.4 / 41.7
=============================  ====================  ====================  ====================

The detailed route ended with no marker. Setup at SS on extracted wires fell from 41.5
to 33.8 ps and hold at FF rose from -0.2 to 5.8 ps (before the ECO stage), and the worst
clock-pin slew at TT went from 55.3 to 53.5 ps. The west half still reaches its last
branch level 17 to 20 ps after the east, and the M7 trunk of the plan was not built.
These trial figures come from 1.0's placement. Those of release 1.1, on its own
placement, are in record r15.

The RTL of release 1.1, with the tree of release 1.0, came out at 278.4 ps of insertion
and 106.8 ps of skew at SS on its first routed database (commit c535731), from the
histogram's ``wclk`` to a luma line-buffer flop, split at a second-level branch buffer.
