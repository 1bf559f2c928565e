#!/usr/bin/env python3
"""Hand-off constraints against the mode constraints with the sign-off helper."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["video_in", "video_out", "ring_in", "ring_out",
          "pixel_scan_in", "pixel_scan_out", "ring_scan_in", "ring_scan_out"]
TOLERANCE_PS = 0.5
HELPER_COMMANDS = ["at_mean_arrival", "mean_clock_arrival", "clock_arrival"]
SESSION = Path(__file__).with_suffix(".tcl")


def signoff_folders(original, modes):
    """Folders of the sign-off command: where the mode constraints source from, and its own."""
    folders = set()
    for mode in modes:
        for line in (Path(original) / f"itm_{mode}.sdc").read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "source":
                folders.add(os.path.dirname(words[1]))
    command = shutil.which("signoff")
    if command is None:
        raise RuntimeError("the signoff command is not on PATH")
    folders.add(os.path.dirname(os.path.realpath(command)))
    folders.add(os.path.dirname(os.path.dirname(os.path.realpath(command))))
    return sorted(folder for folder in folders if folder not in {"", "/"})


def standalone_failures(path, folders):
    failures = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.search(r"(^|[;\[{])\s*source\s", line):
            failures.append(f"line {number} sources a file")
        for folder in folders:
            if folder in line:
                failures.append(f"line {number} names {folder}")
        for command in HELPER_COMMANDS:
            if re.search(rf"\b{command}\b", line):
                failures.append(f"line {number} calls {command}")
    return failures


def start_session(side, mode, corner, sdc, args):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_SDC=sdc,
                       CHECK_DATABASE=args.database, CHECK_NETLIST=os.path.join(args.views, "itm.v"),
                       CHECK_SPEF=os.path.join(args.views, f"itm_{corner}.spef"), LIB_DIR=args.libs)
    tool = "openroad" if side == "original" else "sta"
    log = open(os.path.join(args.work, f"constraints_{mode}_{corner}_{side}.log"), "w")
    # Both sides run at once on two threads each.
    process = subprocess.Popen([tool, "-no_splash", "-exit", "-threads", "2", str(SESSION)],
                               env=environment, stdout=log, stderr=subprocess.STDOUT, text=True)
    return process, log


def session_slacks(side, corner, process, log):
    """{(port, check): (group, slack in ps)} of a finished session."""
    status = process.wait()
    log.close()
    lines = Path(log.name).read_text().splitlines()
    if status != 0 or f"CHECK_DONE {corner}" not in lines:
        tail = " | ".join(lines[-3:])
        raise RuntimeError(f"{side} session failed (exit {status}): {tail}")
    # OpenROAD tags the timer's warnings STA-NNNN, and OpenSTA alone Warning NNNN.
    unmatched = [line for line in lines if re.search(r"(STA-\d+\]|Warning \d+:) .*(not found|matches no)", line)]
    if unmatched:
        raise RuntimeError(f"{side} constraints match nothing: {unmatched[0]}")
    slacks = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "PORT_MISSING":
            raise RuntimeError(f"{side} session has no path for {words[2]} {words[3]}")
        if words and words[0] == "PORT":
            if len(words) != 5 or words[1] not in GROUPS:
                raise RuntimeError(f"{side} session line not understood: {line}")
            slacks[(words[2], words[3])] = (words[1], float(words[4]))
    missing = [group for group in GROUPS if group not in {group for group, _ in slacks.values()}]
    if missing:
        raise RuntimeError(f"{side} session has no port of {', '.join(missing)}")
    return slacks


def run_pair(mode, corner, sdc, args):
    """Slacks with the mode constraints and with the written ones, timed side by side."""
    sides = [("original", os.path.join(args.original, f"itm_{mode}.sdc")), ("written", sdc)]
    started = [(side, *start_session(side, mode, corner, path, args)) for side, path in sides]
    results = {}
    errors = []
    for side, process, log in started:
        try:
            results[side] = session_slacks(side, corner, process, log)
        except RuntimeError as error:
            errors.append(str(error))
    if errors:
        raise RuntimeError("; ".join(errors))
    return results["original"], results["written"]


def worst(slacks, group, check):
    return min(slack for (_, kind), (name, slack) in slacks.items() if name == group and kind == check)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff", help="folder with itm.v and itm_CORNER.spef")
    parser.add_argument("--constraints", default=None, help="folder of itm_MODE_CORNER.sdc (default: --views)")
    parser.add_argument("--original", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--database", default="build/itm/6_final.odb")
    parser.add_argument("--libs", default=os.environ.get("LIB_DIR", "build/libs"))
    parser.add_argument("--work", default="build/handoff/check")
    parser.add_argument("--modes", default=",".join(MODES), help="comma separated")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma separated")
    args = parser.parse_args()
    written = args.constraints or args.views
    modes = args.modes.split(",")
    os.makedirs(args.work, exist_ok=True)

    failures = []
    compared = 0
    largest = 0.0
    try:
        folders = signoff_folders(args.original, modes)
    except (OSError, RuntimeError) as error:
        print(f"FAIL {error}")
        print("HANDOFF CONSTRAINTS CHECK FAIL")
        return 1
    print(f"constraints {written} against {args.original} with the helper, tolerance {TOLERANCE_PS:g} ps")
    columns = ["setup, original", "setup, written", "hold, original", "hold, written"]
    print(f"{'mode':6} {'corner':6} {'group':15} " + " ".join(f"{column:>16}" for column in columns))
    for mode in modes:
        for corner in args.corners.split(","):
            sdc = os.path.join(written, f"itm_{mode}_{corner}.sdc")
            try:
                failures += [f"{mode} {corner} {failure}" for failure in standalone_failures(sdc, folders)]
                original, rewritten = run_pair(mode, corner, sdc, args)
            except (OSError, RuntimeError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            for key in sorted(set(original) | set(rewritten)):
                port, check = key
                if key not in original or key not in rewritten:
                    side = "written" if key not in rewritten else "mode"
                    failures.append(f"{mode} {corner} {port} {check}: no path with the {side} constraints")
                    continue
                difference = abs(rewritten[key][1] - original[key][1])
                compared += 1
                largest = max(largest, difference)
                if difference > TOLERANCE_PS:
                    failures.append(f"{mode} {corner} {port} {check}: original {original[key][1]:.3f} ps, "
                                    f"written {rewritten[key][1]:.3f} ps")
            for group in GROUPS:
                values = [worst(slacks, group, check) for check in ["setup", "hold"] for slacks in [original, rewritten]]
                print(f"{mode:6} {corner:6} {group:15} " + " ".join(f"{value:16.3f}" for value in values))
    print(f"{compared} port slacks compared, largest difference {largest:.4f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("HANDOFF CONSTRAINTS CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
