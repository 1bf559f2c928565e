#!/usr/bin/env python3
"""Insertion delay and skew of pix_clk at every corner against the specification's limits."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
CORNERS = ["SS", "TT", "FF"]
RESULT = re.compile(r"^CLOCK_RESULT corner (\w+) sinks (\d+) latest_ps ([-\d.]+) earliest_ps ([-\d.]+) skew_ps ([-\d.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--sdc", default="constraints/itm_flow.sdc")
    parser.add_argument("--libs", default=os.environ.get("LIB_DIR", "build/libs"))
    parser.add_argument("--parasitics", choices=["extract", "estimate"], default="extract")
    parser.add_argument("--expected-sinks", type=int, default=0,
                        help="fail when fewer pixel clock sinks are found")
    parser.add_argument("--log", default=None)
    args = parser.parse_args()

    if not os.path.exists(args.database):
        sys.exit(f"clock_tree_check: no database {args.database}")
    failed = False
    rows = []
    for corner in CORNERS:
        with tempfile.TemporaryDirectory() as work:
            environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=args.database,
                               CLOCK_SDC=args.sdc, LIB_DIR=args.libs, CLOCK_PARASITICS=args.parasitics,
                               CLOCK_WORK=work)
            run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4",
                                  os.path.join(os.path.dirname(__file__), "clock_tree_check.tcl")],
                                 env=environment, capture_output=True, text=True)
        if args.log:
            with open(f"{args.log}.{corner}", "w") as handle:
                handle.write(run.stdout + run.stderr)
        results = [RESULT.match(line) for line in run.stdout.splitlines()]
        results = [match for match in results if match]
        untimed = [line for line in run.stdout.splitlines() if line.startswith("CLOCK_SINK_UNTIMED")]
        if run.returncode != 0 or len(results) != 1:
            print(f"{corner}: openroad failed (exit {run.returncode}) or gave no result")
            print(run.stderr[-2000:])
            failed = True
            continue
        _, sinks, latest, earliest, skew = results[0].groups()
        sinks, latest, earliest, skew = int(sinks), float(latest), float(earliest), float(skew)
        verdict = "pass"
        if latest > INSERTION_LIMIT_PS or skew > SKEW_LIMIT_PS or untimed or sinks == 0 \
                or sinks < args.expected_sinks:
            verdict = "FAIL"
            failed = True
        rows.append((corner, sinks, latest, earliest, skew, len(untimed), verdict))

    print(f"pix_clk insertion limit {INSERTION_LIMIT_PS:.0f} ps, skew limit {SKEW_LIMIT_PS:.0f} ps")
    print("corner  sinks  insertion_ps  earliest_ps  skew_ps  untimed  verdict")
    for corner, sinks, latest, earliest, skew, untimed, verdict in rows:
        print(f"{corner:6}  {sinks:5}  {latest:12.1f}  {earliest:11.1f}  {skew:7.1f}  {untimed:7}  {verdict}")
    print("CLOCK TREE CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
