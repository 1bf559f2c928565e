==========================================
r08: clean checkout with the r07 fixes
==========================================

r08 is the clean checkout of r07 carried on from global route with the fixes that r07
called for: a 20% slew and capacitance margin in the repair at global route, a wider
legalizer search after it, and an ECO stage that extracts in a session of its own and
routes again only the nets that changed. Its libraries, synthesis, floorplan, power
grid, placement and clock tree are r07's: the clone was made at commit d005b2c with
those stages' files and content stamps copied from r07's folder, whose inputs had not
changed, and ``make signoff`` rebuilt every stage from global route on.

Restarts
========

* Commit d005b2c: the slew margin made ``repair_design`` insert 52 buffers in 27 nets,
  and the legalizer found no site for one of them::

      [INFO DPL-0034] Detailed placement failed on the following 1 instances:
      [INFO DPL-0035]  wire6934
      [ERROR DPL-0036] Detailed placement failed.

  Commit 2961dd1 lets it search 1,000 sites by 400 rows (54 by 108 um); the largest move
  was then 33.9 um.
* Commit 2961dd1: the ECO found hold 0.2 ps short and one clock pin at 55.3 ps at TT,
  upsized that leaf, repaired hold and set out to route every signal net again. The
  stage was stopped, and commit ec9771b reroutes only the nets that changed, from a
  database whose wires the extraction has not touched.

Flow figures
============

=====================  ==========  ===========  =============================================
stage                  setup (ps)  hold (ps)    other
=====================  ==========  ===========  =============================================
global route           +24.6       +15.0        0 overflow; 25 slew and 2 capacitance misses
                                                mended with 52 buffers; 1,355 hold buffers;
                                                64,494 cells
detailed route         n/a         n/a          13,426 violations at iteration 0, 0 after five
                                                iterations, 48 min 48 s on 12 threads
ECO (extracted)        n/a         -0.2         clock pin at 55.27 ps at TT on
                                                clknet_leaf_81_pix_clk; 0 slew or capacitance
                                                misses
=====================  ==========  ===========  =============================================

The ECO's lines::

    eco: worst hold -0.2 ps on extracted wires (margin 0.0)
    eco: 8900 clock loads measured at TT
    eco: clkbuf_leaf_81_pix_clk (BUFx8_ASAP7_75t_SL) drives u_video_in.reset_count\[1\]$_SDFFE_PN0N_/CLK at 55.27 ps at TT
    eco: 1 clock nets with a pin over 55 ps at TT and a driver that can grow
    eco: 0 slew or capacitance misses on extracted wires
    eco: clkbuf_leaf_81_pix_clk (BUFx8_ASAP7_75t_SL) to BUFx12f_ASAP7_75t_SL for clknet_leaf_81_pix_clk
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 4 nets routed again

The global-route congestion map of r08 is ``doc/congestion.png`` (``make records``):
489 by 246 tiles, usage over capacity on M2 to M7 54.8% on average, 88.9% at the 99th
percentile and 95.8% at most, and no tile with a layer over its capacity. The macros
show as full because the router counts their blockages as used.
