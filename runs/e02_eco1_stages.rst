=======================================
e02: the ECO 1 stages on a probe patch
=======================================

The stages of ``make eco1`` were first run on a probe patch of our own, in the format of
``eco/`` but kept out of the repository, while the frame-tag scrub was still being
written. The probe adds a 4-bit counter with reset to the histogram (``u_histogram.u_probe``),
counting register-file writes, and ORs its top bit into ``wdata_in[0]`` of the histogram's
register file. It intercepts that pin and ``wen_in`` (the latter through a buffer only),
and reads the merged pixel reset as ``register_n`` of ``u_curve_generator.rst_n$_DFF_P_``.
The start was r13's build of commit 7d3944f, on 8 threads.

Patch and insertion
===================

``make eco1-patch`` mapped the probe to 24 cells (4 flops, 19 logic cells, 1 buffer) in
4 s. The insertion resolved the sites, intercepted both pins, made the flops SDFH and put
them into chain 14 ahead of two start flops of ``u_histogram.write_count``, on the leaf
nets ``clknet_leaf_118_pix_clk`` and ``clknet_leaf_119_pix_clk``. Chain 14 went from 526
to 530 flops. The placement legalized the 24 cells with 68,933 start cells locked, the
largest move 4.3 um, and no start cell moved.

Routing
=======

The detailed route did not reach zero markers in any attempt, so no routed database of
the ECO exists yet.

=========================  ===============  =====================  =======================
route                      global route     detailed route         result
=========================  ===============  =====================  =======================
A (c0343d8): pins          0 nets routed    143 markers after      32 markers after 60
reconnected in the window                   iteration 0            iterations, 37 min
B (c7ee4c0): new cells     33 nets routed   187 after iteration 0  42 after 60 iterations,
put aside before the                                               34 min
window
C (2e66570): as B, root    33 nets routed   176 after iteration 0  stopped by a signal
clock rules off, padding                                           (SIGTERM) in iteration 1
=========================  ===============  =====================  =======================

The incremental global router routes a net again only when a pin of the net has moved
since ``-start_incremental``. Nets whose pins changed in an earlier session therefore kept
no guides in A. From B on, the route stage moves every cell whose nets are all unrouted
to the die origin before the window opens and back inside it.

Every attempt first stopped on DRT-1231 on a net that the ECO does not touch, about
10 minutes in::

    [ERROR DRT-1231] Pin u_spatial.u_mask.u_divider.g_step\[2\].divisor\[12\]$_DFF_P_/SE does not have access point

Its net (``net3518``) lost its wires and the second attempt ran past it, as in the block's
own ECO stage. Of the markers left after 60 iterations, 7 lay on the clock root
nets with their non-default rule (``clknet_0_pix_clk``, ``clknet_0_ring_clk``,
``clknet_1_0_0_pix_clk``, ``clknet_2_1_0_pix_clk``, ``net4498``) against the rails, 40 to
90 um away from any change, at the tapered ends of their wires. The rest lay in the
channel east of the histogram's register file, where the probe was placed. Most of these
are shorts between a rerouted net and an untouched one that the router did not move::

    Short  net:_000218_ net:net2815  (17.2080, 79.7890) M3
    Short  net:clknet_leaf_103_pix_clk net:eco1__10_  (17.3880, 87.7810) M3

Route C takes the non-default rule off for the route, pads the new cells by two sites and
reroutes every net with a marker in a further attempt. It was ended by a signal from
outside the session during its first iteration after iteration 0, so its effect is not
known.

Later stages without the detailed route
=======================================

To check the stages after the route, the placed database was taken on with its 33 new
and changed nets routed globally only (``build/eco1_unrouted/``). Figures that depend on
those wires are not valid there: the repair ran on wire-load estimates for them (EST-0027).

=======================  ============================================================
stage or check           result
=======================  ============================================================
repair                   hold -29.6 ps at ``u_histogram.u_sram.u_macro/wdata_in[0]``,
                         4 hold buffers, then +0.6 ps; setup +41.5 ps before and after
fill                     111,809 start fillers back under their names, 34 displaced,
                         60 new fillers
final, GDS               ``flow/finish.tcl`` and ``flow/stream.sh`` wrote the files
sign-off ``frozen``      PASS, 5 of 5: ports, pins, pin order, outline, placement,
                         each with 0 changes
sign-off ``equiv``       PASS, 6 of 6: 8,896 registers, 49 outputs and 1,332 macro
                         inputs proved equal to the resynthesized probe RTL
scan flush               PASS, 17 chains, 594 clocks, chain 14 at 530 flops
scan flush, 1.0 lengths  FAIL (exit 1), as it must: chain 14 "output matches 530 flops"
four-state reset         PASS, 2,500 pixel and 236 ring clocks
cell audit               PASS, 0 banned, 447 SLVT cells (0.7%)
=======================  ============================================================

The figures of ``frozen`` were ``cells_added=28 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=9``: the 24 cells of the patch and the 4 hold buffers. The
displaced fillers count neither as removed nor as moved cells, and the new fillers not as
added ones. The hold miss is the one that the SRAM inputs were expected to show: the
probe's last gate drives the register file pin straight from a new flop.

Not run
=======

``routing``, ``lvs``, ``drc``, ``slack`` and the clock-tree check need a routed database,
and none was made. The hand-off views of the ECO and their check were not built. The
probe changes the function, so ``bench`` and ``gatesim`` were not run on it.
