# ITM: SDR-to-HDR inverse tone mapper

The ITM block of our TV picture processor takes one 10-bit BT.709 RGB pixel per clock at
1.05 GHz and returns one 12-bit PQ BT.2020 RGB pixel per clock, one line and 53 clocks
later. It builds its own expansion curve from a luma histogram in every vertical blanking
interval, filters it from frame to frame, resets the filter on a scene cut, and boosts
highlights found by a 3x3 maximum and a self-guided filter. Configuration and status go
over a register ring on its own 100 MHz clock. The block is hardened flat on ASAP7 under
the fab's yield-approved cell list, with seven SRAM macros and about 60,000 cells.

![Routed block](doc/layout.png)

The routed block of release 1.1 (run r15), drawn from its GDS by `flow/image_routed.py`:
the seven SRAM macros in grey along the north edge, the logic cells in sand and the
signal wires in blue, with the supply straps and rails left out.

The specification, the interface specification (ports, registers and protocols), the
review table, with the test or run that covers each finding, and the integration notes
for the SoC (pins, clock, resets, power, scan and views) are in `doc/`. Runs and
their records are in `runs/`. The RTL of release 1.1 is that of commit e8f523f.

## Release 1.1

Release 1.1 is commit eeb2fdd. It adds the frame-tag scrub of the histogram and the
zone RAM, which closes review row 25 (`test=long_pause`), and the LAST_MEAN rule for a
`vi_sof` in the last clock of the scene-cut test. It mends three defects of that RTL:
the configuration after a ring reset and a short pixel reset, the curve build of a
frame whose line timer ends during the rewrite, and SHORT_BLANK and LINK_LATE set again
by every event (record d01, bench run `test=defects`). The clock tree stage now places
its branch buffers at the centre of their loads and gives each SRAM a leaf buffer of its
own, and the clock script measures with the derate and the common path removed (record
c02). The block was laid out by a new run of the whole flow.

Run r15 built a fresh clone of commit e8f523f with an empty build folder and an empty HOME
(`make gds`, `make handoff` and a sign-off run with `--record`), fast-forwarded it to
commit eeb2fdd, which changed only documents, records, the committed views and the
pictures, and ran `make signoff` there, which rebuilt nothing. It ended with `SIGNOFF PASS itm: 31
passed` under the release bars (nothing open, the main bench alone for coverage and
mutants, the figures held to `runs/signoff.csv`), in both modes at every corner, and with
`make signoff: every step passed` for every own check (runs/r15_release.rst).
`signoff/pending` is empty. The table gives the targets of the specification against
the measured figures of r15, with those of release 1.0 (r13) beside them.

| target | limit | 1.1, r15 | 1.0, r13 | check |
|---|---|---|---|---|
| pixel rate (output pixels per clock over whole lines) | at least 0.9874 | 0.987400 | 0.987400 | sign-off `bench`, `test=workload` |
| latency, input to output | at most 3,969 clocks | 3,942 | 3,942 | sign-off `bench`, `test=workload` |
| ΔE ITP against the floating-point model | max 1.0, mean 0.3 | max 0.465, mean 0.095 | the same | `make model-check`, LINEAR_BITS 14 |
| cells, planned about 50,000 | ceiling 100,000 | 61,396 synthesized, 64,377 placed | 60,632, 64,494 | sign-off `size` |
| outline of the frozen RTL | die at most 39,300 um2 | 279.234 x 140.670 um, 39,280 um2 | the same | sign-off `goals` |
| setup, every mode and corner, 0.952 ns | slack at least 0 | +33.6 ps, extracted (SRAM paths on typical views) | +41.5 ps | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +6.6 ps at FF, +19.7 at TT, +21.8 at SS | +2.0, +16.6, +25.5 | sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 40.1 ps on the worst pin | 55.27 ps | sign-off `clocks` |
| electrical (slew, capacitance) | Liberty limits | pass | pass | sign-off `electrical` |
| routing rules, LVS | clean | pass, 0 router markers | pass | sign-off `routing`, `lvs` |
| DRC of the GDS | clean | pass | pass | sign-off `drc` |
| gate-level simulation, synthesized and routed netlists | every run passes | 24 of 24, the twelve runs on both netlists from three random starts and all ones | 16 of 16 | sign-off `gatesim` |
| coverage, main bench alone | 90% of lines and branches | 99.7% and 98.4% | 99.7% and 98.4% | sign-off `coverage` |
| mutants, main bench alone | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| planted faults of the review's hazards | every one caught | 10 of 10 | 6 of 6 | sign-off `faults` |
| power on the workload | budget | 73.1 mW (estimate, macros at their budgets) | 73.2 mW | sign-off `power` |
| insertion delay of `pix_clk`, with the derate | at most 350 ps | 241.3 ps at SS, extracted | 285.2 ps (record c02) | `make clock-check` |
| clock skew of `pix_clk`, with the derate, common path removed | at most 80 ps | 54.9 ps at SS | 85.0 ps (record c02) | `make clock-check` |
| static IR drop | at most 3% per rail | 1.68% worst (estimate, macros at their budgets) | 1.67% | sign-off `ir` |
| banned cells, SLVT share | 0, at most 28% | 0 banned, 0.7% SLVT (434 cells) in the routed netlist | 0, 0.7% | `make audit-final` |
| outline, starting utilization | 2:1, 53% | 277.074 x 138.510 um core, 52.9% at the start, 55.2% placed | 52.8%, 54.8% placed | `make check-floorplan` |
| scan chains | 16 + 1, flushed | 17 chains of 527 to 528 and 467 flops, flush passes | 17 chains, flush passes | `make scan-flush` on the routed netlist |
| no control output unknown after reset | none | none, RTL and routed netlist | none | `make reset-x reset-x-gates` |
| timing models and abstract against the routed block | within 1 ps, pins equal | 278 arcs a corner within 0.30 ps, 133 pins equal | 278 arcs within 0.31 ps, 133 pins | `make handoff-check` |

Release 1.0's own figures are those of its release run r13 at commit 7d3944f, except
its clock figures, which the clock script as it now is gives on a rebuild of 1.0's
database (record c02). With the derate, 1.0's skew at SS is over the limit, so release
1.0 is superseded by 1.1.

## Release 1.0 and functional ECO 1

Release 1.0 is commit 7d3944f (run r13, `runs/r13_release.rst`). Functional ECO 1 was to
bring the scrub and the LAST_MEAN rule into 1.0's routed database as a netlist patch. Its
route held every start wire and left 57 router markers and 26 DRC errors between new and
held wires, so it was never signed off (record e06). Release 1.1 takes the same RTL
change through the new run instead. ECO 1's patches (`eco/`), stages (`flow/eco1.mk`,
`flow/eco1_*.tcl`, `flow/eco1_held.sh`, `tests/eco1_bench.mk`), sign-off configuration
(`signoff/itm_eco1.toml`) and views (`views/eco1/`) stay in the tree outside the build and
CI. They apply to release 1.0's RTL and run at commit 795d184 (`make eco1` there, from
`build/itm/6_final.odb` into `build/eco1/`).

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
just built in every whole sign-off run. The committed views are those of release 1.1.
Against 1.0's, the die, the core, the pin names and their edges are the same, and 66 of
the scan and output pins lie elsewhere along their edges (integration notes).

## Known limitations

* The LEF abstract obstructs M1 to M8, since M8 carries the block's own supply mesh under
  the M9 pins.
* The pins of 1.1 are placed by the flow's pin script, as in 1.0, and were not held to
  1.0's places, so the SoC takes the new abstract.
* No clock gates are used.
* The histogram's and the RGB line buffer's assertions qualified by the first reset are
  bound in from the bench (`make bench-checks`, every run, and `make bench-seeds`, from 24
  random starts), since sign-off's bench check takes no `bind`, so they do not run in
  sign-off's own runs.
* The plan's M7 clock trunk was not built. The west half of the tree reaches its last
  branch level 17 to 20 ps after the east (record c02).
* The overlap cases of `test=defects` use grey frames, so they check no pixel of a frame
  that meets a rewrite, and the model's linked-mode status windows are still wide, so the
  HIST_READY bound of the short linked frame is checked loosely (record d01).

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
`.ci/run` on a fresh clone of commit 602ffad with an empty HOME passed in 8 min 20 s on
this machine: the flow lane 8 min 19 s, the checks lane 7 min 35 s and the bench lane
27 s. An earlier machine took 16 min 51 s on commit 684f951.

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
scripts. In r15 the flow to GDS took 35 minutes on 12 threads and the sign-off run with
the own checks 23 minutes. The abstract and the timing models are committed in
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
| `bash tests/probe/owed_build.sh` | pin edges of a build owed to a frame that ends during the rewrite before it, a measurement outside CI (record d02) |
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
