=====================================
r06: detailed route, GDS and checks
=====================================

r06 is the detailed route of r05's global-route database (frozen RTL 0f47125, the clock
tree of commit ca27848) with the split routing stages of commit 37fcc31, then the final
stage, the GDS, a whole ``signoff run signoff/itm.toml`` and the project's own checks on
the routed database.

The detailed route converged in four iterations on 12 threads::

    [INFO DRT-0199]   Number of violations = 13097.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:33:26, elapsed time = 00:37:16, memory = 21982.71 (MB), peak = 25010.90 (MB)
    [INFO DPL-0001] Placed 111969 filler instances.

The clock tree, measured by ``scripts/clock_tree_check.py`` on extracted wires of the
routed database, meets both targets at every corner::

    corner  sinks  insertion_ps  earliest_ps  skew_ps  untimed  verdict
    SS       8436         166.5        133.2     33.4        0  pass
    TT       8436         125.2        102.1     23.1        0  pass
    FF       8436         102.7         85.4     17.3        0  pass

The same tree measured 424 ps and 126 ps on placement parasitics (r05), so the
placement estimate of the clock wires was far too pessimistic for this tree, and the
trunk trials of r05 answered a miss that the routed tree does not have.

=========================  ======================  ======================
check                      r05 (placement wires)   r06 (extracted, routed)
=========================  ======================  ======================
insertion at SS (ps)       423.9                   166.5
skew at SS (ps)            125.9                   33.4
router violations          n/a                     0
floorplan check            pass                    pass
cell audit                 6 banned (dummy loads)  6 banned (dummy loads)
scan flush                 pass (placed netlist)   pass, 17 chains, 122 s
four-state reset check     pass (synthesis)        pass on the routed netlist
=========================  ======================  ======================

The cell audit still finds the six INVx3 dummy loads of the tree, which this database
was built with; the tree stage now leaves them out. 
Sign-off
========

The whole ``signoff run signoff/itm.toml -j 9`` on r06 took 23 minutes::

    FAIL  clocks       14 of 16 items passed, 600 s
            fail slew/func/TT: 80.84 ps (at most 60), u_curve_generator.access_word[62]$_DFF_P_/CLK; 28 of 8892 pins over
            fail slew/shift/TT: 80.84 ps (at most 60), u_curve_generator.access_word[62]$_DFF_P_/CLK; 28 of 8892 pins over
    PASS  slack        36 of 36 items passed, 293 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  ir           2 of 2 items passed, 1222 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=73.258 period_ns=0.952 setup_slack_ns=0.033005 hold_slack_ns=0.001089 ...
    SIGNOFF FAIL itm (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, electrical, sdc, constrained, exceptions and goals. Setup
slack is +33.0 ps and hold slack +1.1 ps over both modes and every corner, with
extracted parasitics and 5% derates; SRAM paths rest on their typical-only views and
are estimates, as are power (73.3 mW on the workload) and IR drop, which take the
macros' power from their budgets. DRC ran on 84 of the die's 420 windows.

The clock slew miss is one leaf: 28 clock pins of the curve generator's access word
register see 80.8 ps at TT against 60. The leaf is ``clknet_leaf_128_pix_clk``, a
BUFx8 (SLVT) at (18.0, 123.7) um driving 26 sinks spread over 24 by 24 um in the
north-west corner beside the histogram macro. The fix is an ECO on this routed database
that upsizes that leaf buffer to BUFx12f or splits its sinks over two leaves, followed
by an incremental reroute of its nets. ``record`` failed because ``runs/signoff.csv`` did not
exist yet. A second whole run with ``--record`` gave the same verdicts on every other
check and wrote ``runs/signoff.csv``::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL itm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: static IR drop 1.67% (11.7 mV, limit 3%), power 73.3 mW of which
44.1 mW are the macros' budgets, mean clock arrival 218 ps at SS and clock skew 45 ps by
sign-off's own measure. The pending rows do not turn ``clocks`` into an open item,
because the locked sign-off folder has no pending list, so the project's list may only
add rows that start with 'tool:'; the misses stay listed there all the same.
