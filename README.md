# ITM: SDR-to-HDR inverse tone mapper

The ITM block of our TV picture processor takes one 10-bit BT.709 RGB pixel per clock at
1.05 GHz and returns one 12-bit PQ BT.2020 RGB pixel per clock, one line and 53 clocks
later. It builds its own expansion curve from a luma histogram in every vertical blanking
interval, filters it from frame to frame, resets the filter on a scene cut, and boosts
highlights found by a 3x3 maximum and a self-guided filter. Configuration and status go
over a register ring on its own 100 MHz clock. The block is hardened flat on ASAP7 under
the fab's yield-approved cell list, with seven SRAM macros and about 60,000 cells.

![Routed block](doc/layout.png)

The specification, the interface specification (ports, registers and protocols) and the
review table, with the test or run that covers each finding, are in `doc/`. Runs and
their records are in `runs/`. The RTL is frozen at commit 0f47125.

## Status

The design is **not signed off**. Run r07, the first `make signoff` from a clean
checkout, reached GDS and a whole sign-off run; its routing, DRC, LVS and electrical
failures were mended in the flow (runs/r07_clean_checkout.rst). Run r08, the same
checkout carried on from global route with those fixes, passes DRC, routing, LVS,
electrical, clocks and mutants (25 checks), and misses hold by 0.25 ps at FF on one scan input and gate-level simulation
from one random initial state (runs/r08_release.rst). Both misses stand in
`signoff/pending` with their figures. The table gives the targets of the specification
against the latest measured figure, with the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| pixel rate (output pixels per clock over whole lines) | at least 0.9874 | 0.987400 | bench `test=workload`, commit 0f47125 |
| latency, input to output | at most 3,969 clocks | 3,942 | bench `test=workload`, commit 0f47125 |
| ΔE ITP against the floating-point model | max 1.0, mean 0.3 | max 0.465, mean 0.095 | `python3 model/delta_e.py`, LINEAR_BITS 14 |
| cells, planned about 50,000 | ceiling 100,000 | 60,632 synthesized | sign-off size check, r05 |
| setup, every mode and corner, 0.952 ns | slack at least 0 | +41.5 ps, extracted (SRAM paths on typical views) | sign-off `slack`, r08 (ec9771b) |
| hold, every mode and corner | slack at least 0 | -0.25 ps at FF on 1 of 18,855 endpoints (miss) | sign-off `slack`, r08 (ec9771b) |
| clock-pin slew at TT | at most 60 ps | under 60 ps on every pin (55.3 ps by the ECO's measure) | sign-off `clocks`, r08 (ec9771b) |
| electrical (slew, capacitance) | Liberty limits | pass | sign-off `electrical`, r08 (ec9771b) |
| routing rules, LVS | clean | pass | sign-off `routing`, `lvs`, r08 (ec9771b) |
| DRC of the GDS | clean | pass | sign-off `drc`, r08 (ec9771b) |
| gate-level simulation of the routed netlist | every run passes | 8 of 8 runs fail from random state seed 1 (miss); other states pass | sign-off `gatesim`, r08 (ec9771b) |
| power on the workload | budget | 73.2 mW (estimate, macros at their budgets) | sign-off `power`, r07 (403ca8a) |
| insertion delay of `pix_clk` | at most 350 ps | 161.4 ps at SS, extracted | `make clock-check`, r07 (403ca8a) |
| clock skew of `pix_clk` | at most 80 ps | 32.1 ps at SS, extracted | `make clock-check`, r07 (403ca8a) |
| static IR drop | at most 3% per rail | 1.67% VDD, 1.63% VSS (estimate, macros at their budgets) | sign-off `ir`, r07 (403ca8a) |
| banned cells, SLVT share | 0, at most 28% | 0 banned, 0.7% SLVT (448 clock buffers) in the routed netlist | `make audit-final`, r07 (403ca8a) |
| outline, starting utilization | 2:1, 53% | 277.07 x 138.51 um, 52.8% | `make check-floorplan`, r07 (403ca8a) |
| scan chains | 16 + 1, flushed | 17 chains of 525 to 526 and 467 flops, flush passes | `make scan-flush` on the routed netlist, r07 (403ca8a) |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x reset-x-gates`, r07 (403ca8a) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the tables and ΔE ITP, runs the unit benches, the failure cases of the
project's own checks, `signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants`,
and the flow through placement with `signoff run --early` and the floorplan and cell
checks. `make signoff` rebuilds every stage from a clean checkout to GDS and runs the
sign-off command and the project's own scripts; it takes hours.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty files, derived from the kit by removing cells |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one flow stage each, with its database under `build/itm/` |
| `make records RUN=rNN` | routed layout picture, congestion map and worst paths of a run, for `doc/` and `runs/` |
| `make audit`, `audit-final` | banned cells and SLVT share of the placed or final netlist |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers |
| `make clock-check` | insertion delay and skew of `pix_clk` at every corner |
| `make scan-flush` | shift simulation through every scan chain |
| `make reset-x`, `reset-x-gates` | four-state simulation, no control output unknown after reset |
| `make model-check` | table package up to date, ΔE ITP over the dithered cube |
| `bash tests/run_bench.sh` | the bench's eight runs in Verilator, for development |

Stages are redone when the content of their inputs changes. Build products go to
`build/`, which is never committed.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 kit and
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the Debian and
Python packages that are missing and fails when an EDA tool is.
