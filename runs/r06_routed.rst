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
was built with; the tree stage now leaves them out. The sign-off run's verdicts are in
the next section as far as they had finished when this record was written.
