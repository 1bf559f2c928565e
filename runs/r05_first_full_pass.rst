=========================================
r05: first full pass with scan and a tree
=========================================

The first run from synthesis through global routing with scan inserted and a clock tree,
on the frozen RTL (0f47125) and the flow of commit ca27848. Figures at SS from the flow
constraints, hold at FF; the synthesis count is sign-off's own (``--only size``).

================================  ==============================================
stage                             figures
================================  ==============================================
synthesis                         60,632 cells (sign-off size check: pass)
placement with scan               8,880 scan flops in 17 chains, WNS +69.5 ps, TNS 0 (ideal clocks)
clock tree                        416 + 23 clock buffers, 3,390 hold buffers
global route                      overflow 0 on every layer, M2 at 27% use
repair on global-route wires      WNS +10.9 ps, TNS 0, hold +15.0 ps, 1,664 more hold buffers
detailed route, iteration 0       13,097 violations, 27 minutes on 8 threads, 23 GB
================================  ==============================================

From the global route::

    M2              687787        182641           26.55%             0 /  0 /  0
    M3              919842        196961           21.41%             0 /  0 /  0
    worst slack max 10.9
    worst slack min 15.0
    tns max 0.0

Setup and hold are met at global route with the propagated tree, so the design went to
detailed routing. After the tree, repair stopped on 467 endpoints whose only fault was
the flow constraints' bound on the scan enable into the ring chain (one pixel period,
from the bound between the clocks). That bound is now a whole shift cycle for this port;
the sign-off modes hold the enable constant, so they never saw these paths. The tree
itself misses the clock targets, which r05's clock record traces.

Hold repair took 5,054 buffers in all, most on the SRAM data inputs (the macros need
50 ps of hold) and on chain hops. The layout picture of the placed block is in the
README. The scan flush passed on this run's placed netlist: 17 chains of 525, 526 and
467 flops.

Sign-off's netlist checks ran on the globally routed database of this run (the same
configuration with ``files.odb`` pointed at it, ``--only gatesim,equiv,rtl,structure,crossings``)::

    PASS  structure    6 of 6 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  crossings    8 of 8 items passed, 125 s
    PASS  gatesim      16 of 16 items passed, 332 s
    PASS  rtl          6 of 6 items passed, 441 s

So the scan-inserted netlist equals the synthesized one and the RTL with ``scan_en`` at 0,
every bench run passes on both netlists from random and all-ones starts, and the
crossings have the listed structure. The cell audit of the same netlist found 6 banned
cells: the clock tree builder's dummy loads are INVx3 inverters, below the clock cells'
minimum drive of 4. The clock tree stage now leaves dummy loads out
(``-dont_use_dummy_load``); the miss stands in the pending list until a run shows it gone.
SLVT is 490 of 65,767 standard cells (0.7%), the clock buffers.

Detailed routing converged: 13,097 violations after iteration 0, 3,290 in iteration 1,
848 and then 0 in iteration 3, after about 75 minutes on 8 threads. The stage then
stopped in fill, before writing its database::

    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held LVT fillers only, and the SLVT clock buffers sit on their own
implant. The routed result was lost with the stage, because the stage wrote its database
only at the end. Routing is now two stages: global route with repair (``5_1_grt.odb``),
and detailed route, which saves ``5_2_droute.odb`` before fill and uses LVT and SLVT
fillers. The detailed route was started again from this run's ``5_1_grt.odb``.
