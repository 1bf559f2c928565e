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

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
NAME = r"([^\t]+)"
RECORD = {
    "CORNER": re.compile(r"^CORNER\t(\w+)$"),
    "DRIVER": re.compile(rf"^DRIVER\t{NAME}\t{NAME}\t([01])\t{NUMBER}\t{NUMBER}$"),
    "SINK": re.compile(rf"^SINK\t{NAME}\t{NAME}\t(register|sram)\t([01])\t{NUMBER}\t{NUMBER}$"),
    "END": re.compile(r"^END$"),
}
# Lines that the tree trace writes for a sink or load that it cannot time
FAULTS = {
    "UNTIMED": "untimed pin",
    "UNREACHED": "sink not on the traced tree",
    "OTHER_LOAD": "tree load that is neither a sink nor a buffer",
    "FALL_SINK": "register on the falling edge",
}
# The sign-off derates that the constraints must set on every cell and net
DERATES = [("early", "0.95", "cell_delay"), ("late", "1.05", "cell_delay"),
           ("early", "0.95", "net_delay"), ("late", "1.05", "net_delay")]
TIMER_CLOCK = re.compile(r"^Clock (\S+)$")
TIMER_LINE = re.compile(rf"^\s*{NUMBER} (source latency|target latency|clock uncertainty|CRPR|setup skew|hold skew)"
                        r"(?: (\S+) [\^v])?$")


class Tree:
    """Clock tree of one corner as traced by clock_tree_check.tcl."""

    def __init__(self):
        self.late = {}
        self.early = {}
        self.parent = {}
        self.children = {}
        self.sinks = {}
        self.order = []
        self.root = None


def parse_record(lines, corner):
    """Read one corner's record; every line must parse, and every fault is listed."""
    tree = Tree()
    faults = []
    ended = False
    for number, line in enumerate(lines, 1):
        kind = line.split("\t", 1)[0]
        if kind in FAULTS:
            faults.append(f"{FAULTS[kind]}: {line.split(chr(9), 1)[-1]}")
            continue
        pattern = RECORD.get(kind)
        match = pattern.match(line) if pattern else None
        if not match or ended:
            faults.append(f"unparsed line {number}: {line!r}")
            continue
        if kind == "CORNER":
            if number != 1 or match.group(1) != corner:
                faults.append(f"record is of corner {match.group(1)}, not {corner}")
            continue
        if kind == "END":
            ended = True
            continue
        name, parent = match.group(1), match.group(2)
        if name in tree.late:
            faults.append(f"pin {name} written twice")
            continue
        if parent == "-":
            if tree.root is not None or kind != "DRIVER":
                faults.append(f"second root {name}")
                continue
            tree.root = name
        elif parent not in tree.children:
            faults.append(f"{name} hangs on {parent}, which is not a traced driver")
            continue
        else:
            tree.children[parent].append(name)
        tree.parent[name] = parent
        tree.order.append(name)
        if kind == "DRIVER":
            tree.children[name] = []
            tree.late[name], tree.early[name] = float(match.group(4)), float(match.group(5))
        else:
            sink_kind, parity = match.group(3), match.group(4)
            if sink_kind == "sram" and parity != "0":
                faults.append(f"SRAM clock pin {name} behind an odd number of inverters")
            tree.sinks[name] = sink_kind
            tree.late[name], tree.early[name] = float(match.group(5)), float(match.group(6))
    if not ended:
        faults.append("record has no END line")
    if tree.root is None:
        faults.append("record has no root")
    if not tree.sinks:
        faults.append("no sink of pix_clk on the tree")
    return tree, faults


def worst_pair(tree):
    """Largest late-minus-early arrival over all sink pairs, less the common path's credit.

    One pass from the leaves up keeps, for each driver, the latest late and the
    earliest early arrival below it. Two sinks below different loads of a
    driver's net split at that driver, so the best pair that splits there comes
    from the best two branches.
    """
    latest = {}
    earliest = {}
    best = None
    for name in reversed(tree.order):
        if name in tree.sinks:
            latest[name] = (tree.late[name], name)
            earliest[name] = (tree.early[name], name)
            continue
        branches = tree.children[name]
        if not branches:
            latest[name] = earliest[name] = None
            continue
        late = sorted((latest[child] + (index,) for index, child in enumerate(branches)
                       if latest[child] is not None), reverse=True)[:2]
        early = sorted(earliest[child] + (index,) for index, child in enumerate(branches)
                       if earliest[child] is not None)[:2]
        latest[name] = late[0][:2] if late else None
        earliest[name] = early[0][:2] if early else None
        credit = tree.late[name] - tree.early[name]
        for late_arrival, late_sink, late_branch in late:
            for early_arrival, early_sink, early_branch in early:
                if late_branch == early_branch:
                    continue
                skew = late_arrival - early_arrival - credit
                if best is None or skew > best[0]:
                    best = (skew, late_sink, early_sink, name, credit)
    return best


def timer_skew(path, check):
    """OpenSTA's report_clock_skew figure for pix_clk, or None with the reason."""
    if not os.path.exists(path):
        return None, f"no timer report {path}"
    figures = {}
    clock = None
    with open(path) as handle:
        for line in handle.read().splitlines():
            if not line.strip() or set(line.strip()) == {"-"}:
                continue
            header = TIMER_CLOCK.match(line)
            match = TIMER_LINE.match(line)
            if header:
                clock = header.group(1)
            elif match and clock == "pix_clk":
                figures[match.group(2)] = (float(match.group(1)), match.group(3))
            elif not match:
                return None, f"unparsed line in the timer's {check} skew report: {line!r}"
    if f"{check} skew" not in figures:
        return None, f"no pix_clk {check} skew in the timer's report"
    return figures, None


def missing_derates(sdc):
    """Derates of DERATES that the constraints file does not set for the whole design."""
    with open(sdc) as handle:
        commands = [line.split() for line in handle.read().splitlines()]
    missing = []
    for edge, value, kind in DERATES:
        if ["set_timing_derate", f"-{edge}", value, f"-{kind}"] not in commands:
            missing.append(f"set_timing_derate -{edge} {value} -{kind}")
    return missing


def run_corner(corner, args):
    """One openroad session for the corner: its record lines, timer figures and faults."""
    faults = []
    with tempfile.TemporaryDirectory() as work:
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=args.database,
                           CLOCK_SDC=args.sdc, LIB_DIR=args.libs, CLOCK_PARASITICS=args.parasitics,
                           CLOCK_WORK=work)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_check.tcl")
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", script],
                             env=environment, capture_output=True, text=True)
        record = os.path.join(work, f"arrivals_{corner}.txt")
        lines = None
        if os.path.exists(record):
            with open(record) as handle:
                lines = handle.read().splitlines()
        if args.log:
            with open(f"{args.log}.{corner}", "w") as handle:
                handle.write(run.stdout + run.stderr)
            if lines is not None:
                with open(f"{args.log}.{corner}.arrivals", "w") as handle:
                    handle.write("\n".join(lines) + "\n")
        if run.returncode != 0:
            faults.append(f"openroad failed (exit {run.returncode}): {run.stderr.strip()[-600:]}")
        if lines is None:
            faults.append("no arrival record")
        timer = {}
        for check in ("setup", "hold"):
            timer[check], fault = timer_skew(os.path.join(work, f"skew_{check}_{corner}.txt"), check)
            if fault:
                faults.append(fault)
    return lines, timer, faults


def split_records(path):
    """Records of several corners in one file, each from its CORNER line to its END line."""
    records = {}
    corner = None
    with open(path) as handle:
        for line in handle.read().splitlines():
            if line.startswith("CORNER\t"):
                corner = line.split("\t", 1)[1]
                records[corner] = []
            if corner is not None:
                records[corner].append(line)
    return records


def measure(tree):
    """Insertion, earliest arrival and skew of a parsed tree, with the sinks that give them."""
    sinks = list(tree.sinks)
    latest = max(sinks, key=lambda name: tree.late[name])
    earliest = min(sinks, key=lambda name: tree.early[name])
    pair = worst_pair(tree)
    return {
        "sinks": len(sinks),
        "srams": sum(1 for kind in tree.sinks.values() if kind == "sram"),
        "drivers": len(tree.children) - 1,
        "insertion": tree.late[latest],
        "latest": latest,
        "early": tree.early[earliest],
        "earliest": earliest,
        "skew": pair[0] if pair else 0.0,
        "pair": pair,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database, or a record file with --records")
    parser.add_argument("--sdc", default="constraints/itm_func.sdc")
    parser.add_argument("--libs", default=os.environ.get("LIB_DIR", "build/libs"))
    parser.add_argument("--parasitics", choices=["extract", "global", "estimate"], default="extract")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS,
                        help="corners to time (a subset fails the check, for trials)")
    parser.add_argument("--expected-sinks", type=int, default=0,
                        help="fail when fewer pixel clock sinks are found")
    parser.add_argument("--records", action="store_true",
                        help="the argument is a file of recorded arrivals, one record per corner")
    parser.add_argument("--log", default=None)
    args = parser.parse_args()

    if not os.path.exists(args.database):
        sys.exit(f"clock_tree_check: no database or record {args.database}")
    if not args.records:
        missing = missing_derates(args.sdc)
        if missing:
            print(f"{args.sdc} does not set {', '.join(missing)}")
            print("CLOCK TREE CHECK FAIL")
            return 1
    records = split_records(args.database) if args.records else {}
    failed = False
    rows = []
    source = "recorded arrivals" if args.records else f"{args.sdc} with its derates, {args.parasitics} parasitics"
    print(f"pix_clk on {args.database}, {source}")
    for corner in CORNERS:
        if args.records:
            lines, timer, faults = records.get(corner), {"setup": None, "hold": None}, []
            if lines is None:
                faults.append("no arrival record")
        elif corner in args.corners:
            lines, timer, faults = run_corner(corner, args)
        else:
            lines, timer, faults = None, {}, ["not timed"]
        figures = None
        if lines is not None:
            tree, record_faults = parse_record(lines, corner)
            faults += record_faults
            if tree.root is not None and tree.sinks:
                figures = dict(measure(tree), timer_setup=timer.get("setup"), timer_hold=timer.get("hold"))
                if figures["drivers"] == 0:
                    faults.append("no clock tree: every sink hangs on the port's net")
                if figures["sinks"] < args.expected_sinks:
                    faults.append(f"{figures['sinks']} sinks, fewer than the {args.expected_sinks} expected")
        for fault in faults[:20]:
            print(f"{corner}: {fault}")
        if len(faults) > 20:
            print(f"{corner}: {len(faults) - 20} more faults")
        verdict = "pass"
        if faults or figures is None or figures["insertion"] > INSERTION_LIMIT_PS \
                or figures["skew"] > SKEW_LIMIT_PS:
            verdict = "FAIL"
            failed = True
        rows.append((corner, figures, verdict))
        if figures is None:
            continue
        print(f"{corner}: {figures['sinks']} sinks ({figures['srams']} SRAM clock pins) below "
              f"{figures['drivers']} tree drivers")
        print(f"{corner}: insertion {figures['insertion']:.1f} ps (late) at {figures['latest']}")
        print(f"{corner}: earliest early arrival {figures['early']:.1f} ps at {figures['earliest']}")
        if figures["pair"]:
            skew, late_sink, early_sink, split, credit = figures["pair"]
            print(f"{corner}: skew {skew:.1f} ps from {late_sink} (late) to {early_sink} (early), "
                  f"split at {split}, common path {credit:.1f} ps credited")
        for check in ("setup", "hold"):
            timer = figures[f"timer_{check}"]
            if timer:
                print(f"{corner}: timer's {check} skew {timer[f'{check} skew'][0]:.1f} ps: "
                      f"{timer['source latency'][0]:.1f} ps at {timer['source latency'][1]}, "
                      f"{timer['target latency'][0]:.1f} ps at {timer['target latency'][1]}, "
                      f"uncertainty {timer['clock uncertainty'][0]:.1f} ps, CRPR {timer['CRPR'][0]:.1f} ps")

    print(f"pix_clk insertion limit {INSERTION_LIMIT_PS:.0f} ps, skew limit {SKEW_LIMIT_PS:.0f} ps, "
          "late and early derates, common path removed")
    print("timer_skew_ps is report_clock_skew's setup figure without the clock uncertainty, over timed paths only")
    print("corner  sinks  insertion_ps  earliest_ps  skew_ps  timer_skew_ps  verdict")
    for corner, figures, verdict in rows:
        if figures is None:
            print(f"{corner:6}  {'-':>5}  {'-':>12}  {'-':>11}  {'-':>7}  {'-':>13}  {verdict}")
            continue
        timer = figures["timer_setup"]
        timer = "-" if not timer else f"{timer['setup skew'][0] - timer['clock uncertainty'][0]:.1f}"
        print(f"{corner:6}  {figures['sinks']:5}  {figures['insertion']:12.1f}  {figures['early']:11.1f}  "
              f"{figures['skew']:7.1f}  {timer:>13}  {verdict}")
    print("CLOCK TREE CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
