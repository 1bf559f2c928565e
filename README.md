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

The design is **signed off**: run r12, a whole `make signoff` from a clean checkout of
commit deaa5fc, ended with `SIGNOFF PASS itm: 28 passed` in both modes at every corner,
and every own check of `make signoff` passed (runs/r12_clean_checkout.rst). It rebuilt
the design first signed off in r10 (commit 2957b59), with the same figures, and is the
first clean-checkout run with the router-marker check of commit 35107ef, which read an
empty report. `signoff/pending` is empty. Open are the known limitations below. The table
gives the targets of the specification against the measured figure, with the run that
made it.

| target | limit | measured | run |
|---|---|---|---|
| pixel rate (output pixels per clock over whole lines) | at least 0.9874 | 0.987400 | sign-off `bench`, `test=workload`, r12 (deaa5fc) |
| latency, input to output | at most 3,969 clocks | 3,942 | sign-off `bench`, `test=workload`, r12 (deaa5fc) |
| ΔE ITP against the floating-point model | max 1.0, mean 0.3 | max 0.465, mean 0.095 | `python3 model/delta_e.py`, LINEAR_BITS 14, r12 (deaa5fc) |
| cells, planned about 50,000 | ceiling 100,000 | 60,632 synthesized, 64,494 placed | sign-off `size`, r12 (deaa5fc) |
| setup, every mode and corner, 0.952 ns | slack at least 0 | +41.5 ps, extracted (SRAM paths on typical views) | sign-off `slack`, r12 (deaa5fc) |
| hold, every mode and corner | slack at least 0 | +2.0 ps at FF, +16.6 at TT, +25.5 at SS | sign-off `slack`, r12 (deaa5fc) |
| clock-pin slew at TT | at most 60 ps | 55.27 ps on the worst pin | sign-off `clocks`, r12 (deaa5fc) |
| electrical (slew, capacitance) | Liberty limits | pass | sign-off `electrical`, r12 (deaa5fc) |
| routing rules, LVS | clean | pass, 0 router markers | sign-off `routing`, `lvs`, r12 (deaa5fc) |
| DRC of the GDS | clean | pass | sign-off `drc`, r12 (deaa5fc) |
| gate-level simulation, synthesized and routed netlists | every run passes | 16 of 16, from three random starts and all ones | sign-off `gatesim`, r12 (deaa5fc) |
| power on the workload | budget | 73.2 mW (estimate, macros at their budgets) | sign-off `power`, r12 (deaa5fc) |
| insertion delay of `pix_clk` | at most 350 ps | 161.4 ps at SS, extracted | `make clock-check`, r12 (deaa5fc) |
| clock skew of `pix_clk` | at most 80 ps | 32.1 ps at SS, extracted | `make clock-check`, r12 (deaa5fc) |
| static IR drop | at most 3% per rail | 1.67% worst (estimate, macros at their budgets) | sign-off `ir`, r12 (deaa5fc) |
| banned cells, SLVT share | 0, at most 28% | 0 banned, 0.7% SLVT (447 cells) in the routed netlist | `make audit-final`, r12 (deaa5fc) |
| outline, starting utilization | 2:1, 53% | 277.07 x 138.51 um, 52.8% | `make check-floorplan`, r12 (deaa5fc) |
| scan chains | 16 + 1, flushed | 17 chains of 525 to 526 and 467 flops, flush passes | `make scan-flush` on the routed netlist, r12 (deaa5fc) |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x reset-x-gates`, r12 (deaa5fc) |

## Known limitations

* The 8-bit frame tags of the histogram can wrap after 256 frames without a curve build
  (design review table, row 25); the fix is listed there and not built.
* Mutants drawn with `--seed 2` reach 25 of 30, one under the bar, with the main bench
  alone as with both benches; the default draw passes. Four survivors of the two draws
  are proved to change no output (`make equiv-mutants`), and the other eight are answered
  by written arguments in runs/m02_mutants.rst.
* No clock gates are used.
* Hold at FF passes by 2.0 ps, and only after the ECO's swap of one clock leaf buffer
  (runs/r10_signoff_pass.rst), so the margin is small.
* The histogram's read-and-write assertion can fire in an RTL simulation from a random
  start before the reset tree is loaded (seed 7); sign-off's RTL runs start from zeros
  (runs/r08_release.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the tables and ΔE ITP, runs the unit benches, the mutant proofs, the failure
cases of the project's own checks,
`signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants`, and the flow
through placement with `signoff run --early` and the floorplan and cell checks.
`make signoff` rebuilds every stage from a clean checkout to GDS and runs the
sign-off command and the project's own scripts; it takes hours.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty files, derived from the kit by removing cells |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one flow stage each, with its database under `build/itm/` |
| `make records RUN=rNN` | routed layout picture, congestion map and worst paths of a run, for `doc/` and `runs/` |
| `make audit`, `audit-final` | banned cells and SLVT share of the placed or final netlist |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers |
| `make clock-check` | insertion delay and skew of `pix_clk` at every corner |
| `make scan-flush`, `scan-flush-fails` | shift simulation through every scan chain, and its failure case on a chain with one flop taken out |
| `make reset-x`, `reset-x-gates` | four-state simulation, no control output unknown after reset |
| `make model-check` | table package up to date, ΔE ITP over the dithered cube |
| `bash tests/run_bench.sh` | the bench's eight runs in Verilator, for development |
| `make equiv-mutants`, `equiv-mutants-fails` | proofs that surviving mutants change no output, and the same proofs on changes that do |

Stages are redone when the content of their inputs changes. Build products go to
`build/`, which is never committed.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, SymbiYosys with Yices, KLayout with its Python module, Python 3 with NumPy, and
the ASAP7 kit and platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs
the Debian and Python packages that are missing and fails when an EDA tool is.
