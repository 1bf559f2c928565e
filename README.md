# ITM: SDR-to-HDR inverse tone mapper

The ITM block of our TV picture processor takes one 10-bit BT.709 RGB pixel per clock at
1.05 GHz and returns one 12-bit PQ BT.2020 RGB pixel per clock, one line and 53 clocks
later. It builds its own expansion curve from a luma histogram in every vertical blanking
interval, filters it from frame to frame, resets the filter on a scene cut, and boosts
highlights found by a 3x3 maximum and a self-guided filter. Configuration and status go
over a register ring on its own 100 MHz clock. The block is hardened flat on ASAP7 under
the fab's yield-approved cell list, with seven SRAM macros and about 60,000 cells.

![Placed block](doc/placement.png)

The specification, the interface specification (ports, registers and protocols) and the
review table, with the test or run that covers each finding, are in `doc/`. Runs and
their records are in `runs/`. The RTL is frozen at commit 0f47125.

## Status

The design is **not signed off**. The first full pass (run r05) reached global routing
with setup and hold met and no overflow, and sign-off's gatesim, equiv, rtl, structure
and crossings pass on that netlist. Its detailed route reached 0 violations but was lost
when fill failed, so no GDS and no whole sign-off run exist yet, and DRC, LVS, extracted
timing, power and IR drop are not measured. The clock tree misses its insertion and skew targets. Every
measured miss stands in `signoff/pending` with its figure. The table gives the targets of
the specification against the latest measured figure, with the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| pixel rate (output pixels per clock over whole lines) | at least 0.9874 | 0.987400 | bench `test=workload`, commit 0f47125 |
| latency, input to output | at most 3,969 clocks | 3,942 | bench `test=workload`, commit 0f47125 |
| ΔE ITP against the floating-point model | max 1.0, mean 0.3 | max 0.465, mean 0.095 | `python3 model/delta_e.py`, LINEAR_BITS 14 |
| cells, planned about 50,000 | ceiling 100,000 | 60,632 synthesized | sign-off size check, r05 |
| setup, every mode and corner, 0.952 ns | slack at least 0 | +33.0 ps, extracted (SRAM paths on typical views) | sign-off `slack`, r06 |
| hold, every mode and corner | slack at least 0 | +1.1 ps, extracted | sign-off `slack`, r06 |
| clock-pin slew at TT | at most 60 ps | 80.8 ps on 28 of 8,892 pins (miss) | sign-off `clocks`, r06 |
| DRC, LVS | clean | pass (DRC on 84 of 420 windows) | sign-off `drc`, `lvs`, r06 |
| power on the workload | budget | 73.3 mW (estimate, macros at their budgets) | sign-off `power`, r06 |
| insertion delay of `pix_clk` | at most 350 ps | 166.5 ps at SS, extracted | `make clock-check`, r06 |
| clock skew of `pix_clk` | at most 80 ps | 33.4 ps at SS, extracted | `make clock-check`, r06 |
| static IR drop | at most 3% per rail | 1.67% (estimate, macros at their budgets) | sign-off `ir`, r06 |
| banned cells, SLVT share | 0, at most 28% | 6 banned (clock-tree dummy loads) and 0.7% SLVT in the routed netlist (miss) | `make audit-final`, r06 |
| outline, starting utilization | 2:1, 53% | 277.07 x 138.51 um, 52.9% | `make check-floorplan`, r05 |
| scan chains | 16 + 1, flushed | 17 chains of 525 to 526 and 467 flops, flush passes | `make scan-flush` on the routed netlist, r06 |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x reset-x-gates`, r06 |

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds` | one flow stage each, with its database under `build/itm/` |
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
