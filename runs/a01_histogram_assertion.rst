============================================
a01: histogram assertion from random starts
============================================

The histogram checks that the register file is never read and written at the same bin in
one clock. The assertion is enabled by the unit's ``rst_n``, which is the output of a
register in the reset tree. From a random start that register can read as released at
time 0, and the assertion then fires on junk before the reset has acted.

We repeated the finding with the sign-off bench build (``--x-initial unique``) and
``+verilator+rand+reset+2 +verilator+seed+N`` added, at commit 5dffe15, and tried a
qualified form: a flag for the assertion alone, declared with an initial value of 0 and
set when ``rst_n`` is seen low, so that the check starts after the first reset.

====================================================  ===================  =====================
run                                                   RTL as frozen        qualified assertion
====================================================  ===================  =====================
sign-off ``bench`` check from zeros                   12 of 12 items pass  12 of 12 items pass
random starts, seeds 1 to 24, 8 runs each             seeds 7 and 15 fail  192 of 192 pass
                                                      all 8 at time 0
copy without same-bin forwarding, 8 runs              n/a                  fires in all 8
synthesized netlist against r12's                     byte-identical       differs
====================================================  ===================  =====================

Synthesis ignores assertions, and the flag has no load and is removed, but its process
takes Yosys's automatic names ahead of every object elaborated after it, and ABC maps the
renumbered logic differently: 60,617 cells against 60,639 in the synthesis report, with
the same sequential area. A concurrent form with no flag (``not (!rst_n ##1 rst_n [*1:$]
##0 collision)``) changed the netlist too (60,778 cell instances against 60,632). Either
form would need the flow run again and closed anew after the RTL freeze, so neither is in
the design, and the weakness stays a known limitation. The same-bin forwarding itself has
a planted fault, ``histogram_no_forwarding``, which sign-off's ``faults`` check runs on
every whole sign-off run.

The RGB line buffer's assertion has the same form. It did not fire in these 192 runs,
but by reasoning it can.
