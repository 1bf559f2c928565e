# ITM: SDR-to-HDR inverse tone mapper

The ITM block of our TV picture processor takes one 10-bit BT.709 RGB pixel per clock at
1.05 GHz and returns one 12-bit PQ BT.2020 RGB pixel per clock, one line and 53 clocks
later. It builds its own expansion curve from a luma histogram in every vertical blanking
interval, filters it from frame to frame, resets the filter on a scene cut, and boosts
highlights found by a 3x3 maximum and a self-guided filter. Configuration and status go
over a register ring on its own 100 MHz clock. The block is hardened flat on ASAP7 under
the fab's yield-approved cell list, with seven SRAM macros and about 60,000 cells.

![Routed block](doc/layout.png)

The routed block of r13, drawn from its GDS by `flow/image_routed.py` (`make records`):
the seven SRAM macros in grey along the north edge, the logic cells in sand and the
signal wires in blue, with the supply straps and rails left out.

The specification, the interface specification (ports, registers and protocols), the
review table, with the test or run that covers each finding, and the integration notes
for the SoC (pins, clock, resets, power, scan and views) are in `doc/`. Runs and
their records are in `runs/`. The RTL is frozen at commit 0f47125.

## Release 1.0

Release 1.0 is commit 7d3944f. Run r13, a whole `make signoff` and `make handoff` from a
clean clone of that commit with an empty build folder and an empty HOME, ended with
`SIGNOFF PASS itm: 31 passed` under the release bars (nothing open, the main bench alone
for coverage and mutants, the figures held to runs/signoff.csv), in both modes at every
corner, and every own check of `make signoff` passed (runs/r13_release.rst). It rebuilt
the routed database of r12 byte for byte, its GDS differing only in the dates of its
library and structure records, and the views it built equal the committed ones.
At r13 `signoff/pending` was empty; its rows now are release 1.1's (below). Open are the
known limitations below. The table gives the
targets of the specification against the measured figure, all from r13.

| target | limit | measured | check |
|---|---|---|---|
| pixel rate (output pixels per clock over whole lines) | at least 0.9874 | 0.987400 | sign-off `bench`, `test=workload` |
| latency, input to output | at most 3,969 clocks | 3,942 | sign-off `bench`, `test=workload` |
| ΔE ITP against the floating-point model | max 1.0, mean 0.3 | max 0.465, mean 0.095 | `make model-check`, LINEAR_BITS 14 |
| cells, planned about 50,000 | ceiling 100,000 | 60,632 synthesized, 64,494 placed | sign-off `size` |
| outline of the frozen RTL | die at most 39,300 um2 | 279.234 x 140.670 um, 39,280 um2 | sign-off `goals` |
| setup, every mode and corner, 0.952 ns | slack at least 0 | +41.5 ps, extracted (SRAM paths on typical views) | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +2.0 ps at FF, +16.6 at TT, +25.5 at SS | sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 55.27 ps on the worst pin | sign-off `clocks` |
| electrical (slew, capacitance) | Liberty limits | pass | sign-off `electrical` |
| routing rules, LVS | clean | pass, 0 router markers | sign-off `routing`, `lvs` |
| DRC of the GDS | clean | pass | sign-off `drc` |
| gate-level simulation, synthesized and routed netlists | every run passes | 16 of 16, from three random starts and all ones | sign-off `gatesim` |
| coverage, main bench alone | 90% of lines and branches | 99.7% and 98.4% | sign-off `coverage` |
| mutants, main bench alone | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| planted faults of the review's hazards | every one caught | 6 of 6 | sign-off `faults` |
| power on the workload | budget | 73.2 mW (estimate, macros at their budgets) | sign-off `power` |
| insertion delay of `pix_clk` | at most 350 ps | 271.6 ps at SS, extracted | `make clock-check` |
| clock skew of `pix_clk` | at most 80 ps | 64.3 ps at SS, extracted | `make clock-check` |
| static IR drop | at most 3% per rail | 1.67% worst (estimate, macros at their budgets) | sign-off `ir` |
| banned cells, SLVT share | 0, at most 28% | 0 banned, 0.7% SLVT (447 cells) in the routed netlist | `make audit-final` |
| outline, starting utilization | 2:1, 53% | 277.074 x 138.510 um core, 52.8% at the start, 54.8% placed | `make check-floorplan` |
| scan chains | 16 + 1, flushed | 17 chains of 525 to 526 and 467 flops, flush passes | `make scan-flush` on the routed netlist |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x reset-x-gates` |
| timing models and abstract against the routed block | within 1 ps, pins equal | 278 arcs a corner within 0.31 ps, 133 pins equal | `make handoff-check` |

## Release 1.1, functional ECO 1, in progress

Release 1.1 closes review row 25, the frame-tag wrap, with a scrub in the histogram and
the zone RAM, and corrects the LAST_MEAN report for a `vi_sof` in the last clock of the
scene-cut test (specification, Frame-tag scrub and Statistics and curve generator). It
goes in as a functional ECO on release 1.0's routed database: rtl/, tb/, constraints/
and the flow scripts of 1.0 stay as they are, so `make` still rebuilds 1.0, and the
change lives in `eco/` as RTL, bench and model patches, a netlist patch and its sites.
`make eco1` runs the ECO's stages from `build/itm/6_final.odb` into `build/eco1/`
(specification, Functional ECO), and `signoff/itm_eco1.toml` signs it off. It is not
released: its sign-off fails on the router's rules and the DRC (record e06), which stand
in `signoff/pending` with their figures and cause.

| part | state | record |
|---|---|---|
| specification, interface specification, review round four (rows 30 to 40) | written before the RTL patch | `doc/` |
| RTL patch, model patch, bench runs `long_pause`, `scrub`, `last_mean` | every run passes on the patched copy; `long_pause` and `last_mean` fail on 1.0's RTL; the statistics unit bench's seven runs pass on the patched RTL (`make eco1-stats-unit`, in CI) | runs/e01_long_pause.rst |
| sign-off function groups of `itm_eco1` (lock, design, bench, coverage, mutants) | pass, in CI | `make ci` |
| netlist patch, 370 cells with 19 flops, 45 pins intercepted | proved against the resynthesized patched RTL on 10,235 points by `eco/netlist/prove.sh`; sign-off's `equiv` passes on the routed ECO (e06) | runs/e03_eco1_route.rst, runs/e06_eco1_held_chain.rst |
| insertion and placement | 2 start cells removed, no start cell moved; the new cells in 5 um squares under 40% full | runs/e04_eco1_route.rst |
| detailed route | every start wire held: the new and changed nets are routed in a session from DEF with the other nets' wires as special wires; new cells that overlap a held wire, or lie at a marker, move before a further attempt; each route ended clean at its second attempt, and no start net was freed. The router does not check corner spacing and end-of-line rules against the held wires | runs/e06_eco1_held_chain.rst |
| repair, hold and the block's ECO stage | 54 site buffers, 3 repair buffers; the site buffer on a luma line-buffer hold path sized up (`eco1-hold`); one clock leaf given its LVT twin for hold | runs/e06_eco1_held_chain.rst |
| sign-off of `itm_eco1` | SIGNOFF FAIL: 29 checks pass (frozen, equiv, rtl, gatesim, slack, lvs, grid, ir, goals with 532 nets routed again against 538, and the rest); `routing` fails with 57 corner-spacing and end-of-line markers and `drc` with 26 corner-to-corner errors, all between new and held wires | runs/e06_eco1_held_chain.rst |
| own checks on the ECO's database | cell audit, clock tree (SS insertion 271.9 ps, skew 64.6 ps), scan flush with chain 15 at 545 flops, four-state reset, hand-off checks: all pass | runs/e06_eco1_held_chain.rst |
| views of 1.1 | `views/eco1/`, from the database of e06, held by sign-off's `rebuilt` | `make eco1-handoff` |
| release run from a clean checkout | none of the database of e06; r14 (clean clone of 28845f1) signed off 1.0 again and failed 1.1 on the goal on nets routed again, with the whole block routed again | runs/r14_release_run.rst |

The rows from the route on come from one integration checkout, stage by stage, and its
sign-off run with `--record` (record e06, figures in `runs/signoff.csv`); the layout is
in `doc/layout_eco1.png`. There, setup at SS passes by 36.5 ps and hold at FF by 1.0 ps,
from a luma line-buffer flop into a zone-statistics flop (`runs/e06_paths.txt`).

## Views

`make handoff` builds every view from the final routed database into `build/handoff/`,
and `make signoff` builds them before its sign-off run. The integration notes in `doc/`
describe each one.

| view | file in `build/handoff/` | committed | make target |
|---|---|---|---|
| GDS of the block | `itm.gds` | no | `make handoff` (from `make gds`) |
| LEF abstract, M9 straps as VDD and VSS, obstructions M1 to M8 | `itm.lef` | `views/itm.lef` | `make handoff` |
| Liberty timing model, functional mode, SS, TT and FF | `itm_SS.lib`, `itm_TT.lib`, `itm_FF.lib` | `views/` | `make handoff` |
| netlist without physical-only cells | `itm.v` | no | `make handoff` |
| SPEF at each corner | `itm_SS.spef`, `itm_TT.spef`, `itm_FF.spef` | no | `make handoff` |
| constraints of the functional and shift mode at each corner, standing alone | `itm_func_SS.sdc`, `itm_shift_SS.sdc` and the same for TT and FF | no | `make handoff` |
| cell audit of the routed netlist | `itm_cell_audit.txt` | no | `make handoff` |
| models, abstract and constraints against the routed block | `check/` | no | `make handoff-check` |

Sign-off's `rebuilt` check holds the committed LEF and Liberty files equal to the ones
just built in every whole sign-off run. `make eco1-handoff` builds the same views from the
ECO's database into `build/handoff_eco1/`; those of release 1.1 are committed in
`views/eco1/`, and `signoff/itm_eco1.toml` holds them alike.

## Known limitations

* The 8-bit frame tags of the histogram and the zone statistics can wrap after 256
  frames without a curve build (design review table, row 25). Functional ECO 1 (release
  1.1, below) adds the frame-tag scrub that fixes it, and release 1.0 keeps the host rule
  of the interface specification.
* Release 1.1 is not signed off. Its route holds every start wire, so it routes again only
  the nets that the ECO needs (532, goal 538), but the router then checks its new wires
  against the held ones as special wires, and 57 corner-spacing and end-of-line markers
  and 26 DRC errors remain between them (record e06). A route again of the ECO's nets at
  those markers in a session of the database (`make eco1-drc`, not in the chain) stopped
  on a start scan-enable pin without an access point. Its hold at FF passes by 1.0 ps.
* The LEF abstract obstructs M1 to M8, since M8 carries the block's own supply mesh under
  the M9 pins.
* Mutants drawn with `--seed 2` reach 25 of 30, one under the bar, with the main bench
  alone as with both benches; the default draw passes. Four survivors of the two draws
  are proved to change no output (`make equiv-mutants`), and the other eight are answered
  by written arguments in runs/m02_mutants.rst.
* A `vi_sof` at T + 286 clocks after the last `vi_sol`, which reaches the generator in the
  last clock of the scene-cut test, makes release 1.0 report LAST_MEAN, which the
  interface specification does not. The bench's `test=last_mean` shows it
  (runs/e01_long_pause.rst), and ECO 1 corrects the RTL.
* No clock gates are used.
* Hold at FF passes by 2.0 ps, and only after the ECO's swap of one clock leaf buffer
  (runs/r10_signoff_pass.rst), so the margin is small.
* In release 1.0 the histogram's read-and-write assertion, enabled by a reset that is
  itself a register, can fire in an RTL simulation from a random start before the reset
  has acted (seeds 7 and 15 of 24); sign-off's RTL runs start from zeros
  (runs/a01_histogram_assertion.rst). ECO 1 moves it and the RGB line buffer's assertion
  into the bench in their form qualified by the first reset, bound in from outside, and
  all 24 random starts pass (`make eco1-bench-seeds`). Sign-off's bench check takes no
  `bind`, so these run from `make eco1-bench-checks` and not in sign-off's own runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three lanes side by side, each on at most four threads. The first builds the
flow from the libraries to global placement with the scan chains stitched (`make global`)
and then judges that database with `signoff run --early`, the floorplan check, the cell
audit and the failure cases of the clock-tree check and the scan flush. These checks run
three at a time, on up to nine threads, once the other lanes have normally ended. The
second lane runs `signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants`,
checks the tables and ΔE ITP, and runs the unit benches, the mutant proofs and the other
failure cases. The third runs the bench with the histogram's and the RGB line buffer's
assertions bound in (`make bench-checks`) with its failure case, and checks that the
generator gives every committed case file (`make cases-check`).
Each lane's output is printed in one piece when the lane ends and is kept in `build/ci/`,
and `make ci` fails when any lane fails. The flow lane takes the longest, and most of its
time goes to global placement.
`.ci/run` on a fresh clone of commit 0c8afb3 with an empty HOME passed in 9 min 19 s on
this machine: the flow lane 8 min 51 s, the checks lane 8 min 30 s and the ECO lane 4 min
50 s. An earlier machine took 16 min 51 s on commit 684f951.

CI's placement runs the placement stage's steps up to the scan chains
(`flow/place_global.tcl`) and then legalizes the cells. The legalization is there for the
keep-out rule of the floorplan check, which reads cell positions, because global
placement leaves cells inside the macro keep-outs, where there are no rows. It also puts
every cell on a row for the tap rule of `signoff run --early`, which judges only the cells
that lie on one. The stage's design and setup repair run only in `make place`, so CI's
cell audit sees the netlist before any swap to SLVT, and the SLVT share is held by
`make audit-final` in `make signoff`. CI's files go to `build/itm/global/`, so that
`make place` never takes them for its own.

`make signoff` rebuilds every stage from a clean checkout to GDS, builds the hand-off
views, and runs the sign-off command with the release bars and the project's own
scripts. It takes about two hours. The abstract and the timing models are committed in
`views/`, and the integration notes in `doc/` describe every view.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty files, derived from the kit by removing cells |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one flow stage each, with its database under `build/itm/` |
| `make global` | CI's placement, up to global placement and the scan chains, legalized, in `build/itm/global/` |
| `make ci` | the test command, in three lanes (above) |
| `make records RUN=rNN` | routed layout picture, congestion map and worst paths of a run, for `doc/` and `runs/` |
| `make audit`, `audit-final` | banned cells and SLVT share of the placed or final netlist |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers |
| `make early` | `signoff run --early` on the placed database |
| `make clock-check` | insertion delay and skew of `pix_clk` at every corner |
| `make scan-flush`, `scan-flush-fails` | shift simulation through every scan chain, and its failure case on a chain with one flop taken out |
| `make reset-x`, `reset-x-gates` | four-state simulation, no control output unknown after reset |
| `make model-check` | table package up to date, ΔE ITP over the dithered cube |
| `make handoff` | hand-off views of the final database in `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints and cell audit |
| `make handoff-check`, `handoff-check-fails` | timing models, LEF pins and constraints against the routed block at every corner, and the failure case on an edited arc, pin and delay |
| `bash tests/run_bench.sh` | the bench's twelve runs in Verilator, for development |
| `make bench-checks`, `bench-seeds`, `bench-checks-fails` | every bench run with the bound assertions, from zeros or from 24 random starts, and the failure case without same-bin forwarding |
| `make cases-check` | the case generator against the committed case files |
| `make equiv-mutants`, `equiv-mutants-fails` | proofs that surviving mutants change no output, and the same proofs on changes that do |

The checks on the placed database (`audit`, `check-floorplan`, `early` and
`clock-check-fails`) judge `build/itm/3_place.*`, or CI's database when
`PLACED=build/itm/global/3_global.odb` is given.

Stages are redone when the content of their inputs changes. Build products go to
`build/`, which is never committed.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, SymbiYosys with Yices, KLayout with its Python module, Python 3 with NumPy, and
the ASAP7 kit and platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs
the Debian and Python packages that are missing and fails when an EDA tool is.
