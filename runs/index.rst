====
Runs
====

Every run of the flow that reached a stage worth recording, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with the flow constraints, hold at the fast corner. Until
a run reaches routing, slack rests on placement estimates and ideal clocks, and the
SRAM timing on their typical-only views, so those figures are estimates.

========================  ========  ====================  =========  =========  =========  ========  ======  =============  ======
run                       commit    stage reached         WNS (ps)   TNS (ps)   hold (ps)  overflow  DRC     cell area um2  cells
========================  ========  ====================  =========  =========  =========  ========  ======  =============  ======
r01 synthesis, L = 16     abe2c6c   synthesis             n/a        n/a        n/a        n/a       n/a     7,776          62,247
r02 placement, L = 16     0a4a5f6   global placement      -102.5     -276.4     -17.5      n/a       n/a     n/a            n/a
r03 placement, L = 14     f7709e6   detailed placement    +42.8      0.0        -16.8      n/a       n/a     7,768          60,706
r04 clock tree trial      b1bfafb   clock tree            -61,344    see text   +19.2      n/a       n/a     n/a            n/a
r05 first full pass       ca27848   global route          +10.9      0.0        +15.0      0         n/a     n/a            60,632
r05 detailed route        ca27848   route, iteration 0    n/a        n/a        n/a        0         13,097  n/a            n/a
r06 routed                37fcc31   GDS, sign-off run     see r06    see r06    see r06    0         0       n/a            65,767
r07 clean checkout        403ca8a   GDS, sign-off run     +40.1      0.0        +0.4       0         29,848  8,750          64,450
r08 release               ec9771b   GDS, sign-off run     +41.5      0.0        -0.25      0         0       see r08        64,494
r09 clean checkout        a9af8a9   ECO, part sign-off    met        0.0        +0.6       0         7       n/a            64,495
r10 sign-off pass         2957b59   GDS, SIGNOFF PASS     +41.5      0.0        +2.0       0         0       8,756.7        64,494
r11 clean checkout        5826f23   GDS, sign-off cut     +41.5      0.0        +2.0       0         0       8,756.7        64,494
r12 clean checkout        deaa5fc   GDS, SIGNOFF PASS     +41.5      0.0        +2.0       0         0       8,756.7        64,494
r13 release 1.0           7d3944f   GDS, release PASS     +41.5      0.0        +2.0       0         0       8,756.7        64,494
e02 ECO 1, probe patch    2e66570   ECO route, markers    see e02    see e02    see e02    n/a       32, 42  n/a            64,522
e03 ECO 1, real patch     3537196   ECO route, markers    n/a        n/a        n/a        n/a       256     n/a            64,862
e04 ECO 1, whole route    8d1863c   GDS, sign-off FAIL    +19.4      0.0        +0.127     0         0       8,804.8        64,919
r14 release 1.0           28845f1   GDS, release PASS     +41.5      0.0        +2.0       0         0       8,756.7        64,494
r14 release 1.1 (ECO 1)   28845f1   GDS, release FAIL     +19.4      0.0        +0.127     0         0       8,804.8        64,919
e05 ECO 1, held route     28845f1   ECO route, markers    n/a        n/a        n/a        0         2       n/a            64,919
e06 ECO 1, held chain     f78a60a   GDS, sign-off FAIL    +36.5      0.0        +1.036     0         57      8,805.0        64,919
n01 RTL of 1.1, old tree  c535731   GDS, sign-off FAIL    +43.6      0.0        +7.985     0         0       8,969.0        65,950
r15 release 1.1           eeb2fdd   GDS, release PASS     +33.6      0.0        +6.6       0         0       8,855.0        64,377
========================  ========  ====================  =========  =========  =========  ========  ======  =============  ======

The records of the runs that decided something:

.. toctree::

   r01_r03_size_and_placement
   r04_clock_tree_trial
   r05_first_full_pass
   r05_clock_tree_skew
   r06_routed
   r07_clean_checkout
   r08_release
   r09_clean_checkout
   r10_signoff_pass
   r11_clean_checkout
   r12_clean_checkout
   r13_release
   m01_mutants
   a01_histogram_assertion
   h01_handoff
   c01_clock_check
   m02_mutants
   e01_long_pause
   h02_handoff_constraints
   e02_eco1_stages
   e03_eco1_route
   e04_eco1_route
   e05_eco1_held_route
   e06_eco1_held_chain
   r14_release_run
   c02_clock_derate
   d01_defects
   r15_release
   d02_owed_build
