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
* Commit ec9771b: the ECO routed 4 changed nets with no violation at 20% of the first
  iteration, and then stopped on a net it had not touched::

      [ERROR DRT-1231] Pin u_spatial.u_mask.u_divider.g_step\[2\].divisor\[12\]$_DFF_P_/SE does not have access point
      Error: eco.tcl, 126 DRT-1231

  The retry for this (commit after ec9771b) has not run yet. To reach a whole sign-off
  run in this session, the ECO stage was run with ``ECO_HOLD_MARGIN=-1`` and
  ``ECO_CLOCK_SLEW=60`` in the environment, so that it passed the routed database
  through unchanged: the hold miss of 0.2 ps and the clock pin at 55.27 ps (under
  sign-off's 60) stay in the design of r08. This is the one stage of r08 whose result
  the committed defaults would not give.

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

Sign-off
========

The whole ``signoff run signoff/itm.toml -j 8 --record`` of ``make signoff`` on r08::

    PASS  electrical   13 of 13 items passed, 499 s
    FAIL  slack        34 of 36 items passed, 506 s
            fail hold/func/FF: -0.000247 ns (at least 0), u_spatial.u_luma_linebuf.g_bank[0].u_line.write_data[233]$_DFFE_PP_/QN to u_zone_stats.write_word[49]$_DFF_P_/SI; 1 of 18855 endpoints miss, by 0.000247 ns in all
            fail hold/shift/FF: -0.000247 ns (same path)
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 1004 s
    FAIL  gatesim      8 of 16 items passed, 1164 s
            fail final/test=frames: fails from seed1: BENCH FAIL frames: video clock 1237 line 0 x 0: expected valid 1 sol 1 sof 1 rgb 323 34a 64f, got valid 1 sol 1 sof 1 rgb 378 38e 56f
            (and the same for the other seven bench runs)
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  rtl          6 of 6 items passed, 1655 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  drc          3 of 3 items passed, 1932 s
    SIGNOFF FAIL itm (not signed off): 25 passed; failed: gatesim, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

design, bench, size, placement, structure, grid, coverage, crossings, equiv, rtl,
parasitics, corners, power, exceptions, constrained, sdc, ir and macros passed too. Setup
slack is +41.5 ps at SS. The worst setup and hold paths at SS and FF are in
``runs/r08_paths.txt`` and the routed layout picture is ``doc/layout.png``, both from
r08 (``make records``' scripts). The
routing check, DRC and LVS, which failed on r07's rewritten wires, pass, and the GDS writer
gave no 'Joining path' warning (3,617 zero-extension points in the final DEF, as in r06).
Electrical passes with the slew margin at global route.

Two misses remain, both in ``signoff/pending``:

* Hold at FF, 0.25 ps short on one scan input, which the ECO stage would have mended
  had its reroute not stopped on DRT-1231 (above).
* Gate-level simulation of the routed netlist fails every bench run from the random
  initial state of seed 1, at the first output pixel, while the states of seeds 2 and 3
  and all ones pass, the synthesized netlist passes from every state, and r07's routed
  netlist passed all 16 runs. Since only one random state fails, a register without a
  reset whose value reaches the output in the first frame is suspected; it has not been
  found at the time. The four-state reset check (control outputs only) does not cover
  it. The diagnosis below found the cause in the bench's cases, not in the netlist.

``lock`` was not applicable in the clone, which stood outside the project folder;
``signoff run signoff/itm.toml --only lock`` in the project passes. The figures of this
run are in ``runs/signoff.csv`` (written by ``--record``).

Own checks on r08
=================

The ``make signoff`` steps after the sign-off run were stopped, because each of them ran
the ECO stage again (fixed in commit 049ccf9), and the project's scripts were run by hand
on r08's routed netlist and database instead:

===========================  =====================================================
check                        result
===========================  =====================================================
cell audit (routed netlist)  pass: 0 banned, 448 SLVT cells (0.7%)
clock tree, insertion/skew   SS 161.4 / 32.1 ps, TT 121.4 / 22.2, FF 99.7 / 16.5: pass
scan flush                   pass, 17 chains, 590 clocks
four-state reset, routed     pass, 2,500 pixel and 236 ring clocks
===========================  =====================================================

The floorplan check and the model check were not run on r08; their inputs are r07's,
where both passed.

Diagnosis of the gatesim miss
=============================

Run by hand on r08's gate-level simulation builds (the sign-off command's own Verilator
builds of the routed and synthesized netlists, repeated with their ``.cmd`` files):

* The routed netlist failed ``test=frames`` from seed 1 only, of seeds 1 to 10; the
  synthesized netlist passed seeds 1 to 10; the RTL bench from random states passed
  seeds 1 to 6 and 8. Seed 7 of the RTL bench stopped at time 0 on the histogram's
  read-and-write assertion, before the reset tree had been loaded (see below).
* A probe bound into the routed netlist's build dumped all 8,892 registers at clock
  1,230. Against seeds 2 to 4, which agree with each other, seed 1 differed in the
  active configuration ``cfg``, the pending copy and the ring side's staging copy (66
  bits each), and downstream only in the data path that they steer.
* A trace of the configuration crossing from time 0 showed why. The cases held the pixel
  reset for 16 pixel clocks and the ring reset for 3 ring clocks. The ring side's reset
  tree (pin register and fan-out register) acts at the third ring edge, 25 ns, while the
  pixel side left reset at about 17 ns. Before that edge the ring side ran from its
  random state: ``request`` was 1, so the pixel side's synchronizer showed a transfer and
  the pixel side copied the staging copy, never loaded since power-up, and applied it at
  the first ``vi_sof``; the ring side's ``reload_acknowledge`` was also 1, so the pixel
  side took its reload as answered. The configuration crossing's synchronizers have no
  reset by design, and the interface specification (Resets, Both resets) requires both
  resets to be asserted together for at least 4 ring clocks at power-up for this reason.
  The cases broke that rule.

Fix (commit 57e8a35): the case generator holds the ring reset for 4 ring clocks and the
pixel reset for 48 pixel clocks (4.6 ring clocks), the linked-pair bench holds both for
48, and the bench stops with a case error when the power-up resets are shorter than 4
ring clocks (``make bench-fails`` shows it doing so). With the regenerated cases, r08's
routed netlist passed every one of the eight runs from seeds 1, 2 and 3, and both
netlists passed ``test=frames`` from seeds 1 to 24. No design file changed. A whole
sign-off run on the corrected cases is still to confirm it.

Weakness found on the way, listed and not changed (RTL freeze): the histogram's
assertion that no bin is read and written in one clock is enabled by the unit's reset
input, which is itself a register; from a random start that register can read as out of
reset at time 0, and the assertion then fires on junk before the reset has acted (RTL
bench, seed 7). Sign-off's bench and mutant runs start the RTL from zeros and do not
meet it, and the gate-level runs carry no assertions.
