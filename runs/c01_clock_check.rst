========================================
c01: clock-tree check on extracted wires
========================================

The clock-tree check (``make clock-check``) extracted the routed wires and then timed the
tree, but the timer in OpenROAD sees an extraction only through a SPEF that is read back.
Every figure it gave on a routed database was therefore timed without wire parasitics.
The timing models of the hand-off views (record h01) put the latest ``pix_clk`` sink at
252.7 ps at SS with a sharp edge at the pin, against the check's 161.4 ps with a BUFx4
driving it, which showed the gap.

The check now writes the extraction to a SPEF in a temporary folder and reads it back.
On r12's final database (a copy of its build, no stage rebuilt):

======  =================================  =================================
corner  before, latest / earliest / skew    after, latest / earliest / skew
======  =================================  =================================
SS      161.4 / 129.3 / 32.1 ps            271.6 / 207.3 / 64.3 ps
TT      121.4 / 99.3 / 22.2 ps             218.9 / 163.8 / 55.1 ps
FF      99.7 / 83.2 / 16.5 ps              196.4 / 141.2 / 55.2 ps
======  =================================  =================================

::

    corner  sinks  insertion_ps  earliest_ps  skew_ps  untimed  verdict
    SS       8436         271.6        207.3     64.3        0  pass
    TT       8436         218.9        163.8     55.1        0  pass
    FF       8436         196.4        141.2     55.2        0  pass
    CLOCK TREE CHECK PASS

The limits of 350 ps and 80 ps are still met, with less margin than the records of r05
to r12 stated: their insertion and skew figures on routed databases were all taken
without wire parasitics. Placement-stage figures used estimated parasitics and are not
affected. The clock tree itself is unchanged.
