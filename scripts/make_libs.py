#!/usr/bin/env python3
"""Restricted ASAP7 Liberty files for the yield-approved cell list."""

import argparse
import gzip
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
VT_SUFFIX = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}

CLOCK_TREE_MIN_DRIVE = 4.0

# Cells that the approved list allows but that synthesis and repair must not pick.
# Each name is a pattern for the flow's dont_use, with its reason.
FLOW_DONT_USE = [
    ("DFFHQx4_*", "no scan twin"),
    ("DFFASRHQNx1_*", "asynchronous set and reset, no scan twin"),
    ("DFFLQ*", "falling edge"),
    ("DHLx*", "latch"),
    ("DLLx*", "latch, kept for lockups only"),
    ("SDF*", "scan flops are placed by the scan step"),
    ("ICG*", "clock gates are placed by their wrapper"),
]

TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\{|\}', re.S)
CELL_HEADER = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*$')
PIN_DIRECTION = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)', re.S)
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)', re.M)
SEQUENTIAL = re.compile(r'\b(ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\b')
COMPLEX = re.compile(r'^(AOI|OAI|AO|OA)(\d+)x')


def kit_library_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("make_libs: FLOW_HOME is not set")
    return Path(home) / "platforms" / "asap7" / "lib" / "NLDM"


def threshold_of(name):
    for suffix, vt in VT_SUFFIX.items():
        if name.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def drive_of(name):
    """Drive strength from the name (INVxp33 gives 0.33, NAND2x1p5 gives 1.5)."""
    base = name.split("_ASAP7_")[0]
    if "x" not in base:
        return None
    token = base.rsplit("x", 1)[1]
    match = re.match(r"^(\d*)(?:p(\d+))?[A-Za-z]*$", token)
    if not match or not (match.group(1) or match.group(2)):
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def branch_sizes(name, inputs):
    """Inputs per branch of an AO, OA, AOI or OAI cell, from its pins (A1 A2 A3 B C gives 3 1 1)."""
    match = COMPLEX.match(name)
    if not match:
        return None
    by_letter = {}
    for pin in inputs:
        letter = re.match(r"[A-Z]+", pin).group(0)
        by_letter[letter] = by_letter.get(letter, 0) + 1
    sizes = [by_letter[letter] for letter in sorted(by_letter)]
    named = [int(digit) for digit in match.group(2)]
    if sizes != named:
        raise ValueError(f"{name}: pins give branches {sizes}, the name gives {named}")
    return sizes


def ban_reasons(name, inputs=None, sequential=None):
    """Every reason of the approved list for removing a cell; empty if it stays."""
    reasons = []
    drive = drive_of(name)
    if drive is not None and drive < 1.0:
        reasons.append("sub-unit drive")
    match = COMPLEX.match(name)
    if match:
        sizes = branch_sizes(name, inputs) if inputs is not None else [int(d) for d in match.group(2)]
        if max(sizes) >= 3:
            reasons.append("three-input branch")
    if sequential is None:
        sequential = re.match(r"^(DFF|SDF|DHL|DLL|ICG)", name) is not None
    if sequential and threshold_of(name) == "SLVT":
        reasons.append("SLVT sequential")
    return reasons


def ban_reason(name, inputs=None, sequential=None):
    reasons = ban_reasons(name, inputs, sequential)
    return reasons[0] if reasons else None


def cell_kind(name, text):
    if SEQUENTIAL.search(text):
        return "sequential"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    if name.startswith("TIE"):
        return "tie"
    return "logic"


def split_cells(text):
    """Yield (name, start, end) of every cell group at the library's top level."""
    depth = 0
    opened = None
    for token in TOKEN.finditer(text):
        value = token.group(0)
        if value == "{":
            depth += 1
            if depth == 2:
                line_start = text.rfind("\n", 0, token.start()) + 1
                header = CELL_HEADER.search(text[line_start:token.start()].strip())
                opened = (header.group(1), line_start) if header else None
        elif value == "}":
            if depth == 2 and opened:
                end = text.find("\n", token.end())
                yield opened[0], opened[1], len(text) if end < 0 else end + 1
                opened = None
            depth -= 1
    if depth != 0:
        raise ValueError("unbalanced braces")


def kit_file(directory, group, vt, corner):
    found = sorted(directory.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    found = [path for path in found if "250407" not in path.name]
    if len(found) != 1:
        raise FileNotFoundError(f"{group} {vt} {corner}: found {[p.name for p in found]}")
    return found[0]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def restrict(path, library):
    """The library without its banned cells, with the kept and removed cells and their details."""
    text = read_text(path)
    kept = {}
    removed = {}
    pieces = []
    position = 0
    for name, start, end in split_cells(text):
        body = text[start:end]
        pins = PIN_DIRECTION.findall(body)
        inputs = [pin for pin, direction in pins if direction == "input"]
        outputs = [pin for pin, direction in pins if direction == "output"]
        kind = cell_kind(name, body)
        reason = " and ".join(ban_reasons(name, inputs, kind == "sequential"))
        if reason:
            removed[name] = {"reason": reason, "library": library, "kind": kind,
                             "inputs": inputs, "outputs": outputs}
            pieces.append(text[position:start])
            position = end
            continue
        area = AREA.search(body)
        kept[name] = {
            "vt": threshold_of(name),
            "drive": drive_of(name),
            "area": float(area.group(1)) if area else None,
            "kind": kind,
            "inputs": inputs,
            "outputs": outputs,
            "library": library,
        }
    pieces.append(text[position:])
    return "".join(pieces), kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/libs")
    args = parser.parse_args()

    source = kit_library_dir()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    kept = {}
    removed = {}
    written = []

    # The libraries are parsed four at a time and merged in their fixed order.
    jobs = [(corner, vt, group) for corner in CORNERS for vt in THRESHOLDS for group in GROUPS]
    with ProcessPoolExecutor(max_workers=4) as pool:
        results = pool.map(restrict, [kit_file(source, group, vt, corner) for corner, vt, group in jobs],
                           [f"{group}_{vt}" for _, vt, group in jobs])
        for (corner, vt, group), (text, kept_here, removed_here) in zip(jobs, results):
            kept.update(kept_here)
            removed.update(removed_here)

            # An SLVT sequential library has no cell left, so it is not written.
            if not kept_here:
                continue
            target = out / f"asap7sc7p5t_{group}_{vt}_{corner}.lib"
            target.write_text(text)
            written.append(target.name)

    clock_cells = sorted(
        (name for name, cell in kept.items()
         if cell["kind"] in ("buffer", "inverter") and cell["drive"] >= CLOCK_TREE_MIN_DRIVE),
        key=lambda name: (kept[name]["vt"], kept[name]["kind"], kept[name]["drive"], name))

    (out / "cells.json").write_text(json.dumps(
        {"kept": kept, "removed": removed, "clock_tree": clock_cells,
         "clock_tree_min_drive": CLOCK_TREE_MIN_DRIVE, "libraries": written},
        indent=1, sort_keys=True) + "\n")

    with open(out / "removed.txt", "w") as handle:
        for name in sorted(removed):
            handle.write(f"{name}\t{removed[name]['library']}\t{removed[name]['reason']}\n")

    with open(out / "dont_use.txt", "w") as handle:
        for pattern, reason in FLOW_DONT_USE:
            handle.write(f"{pattern}\t{reason}\n")

    buffers = [name for name in clock_cells if kept[name]["kind"] == "buffer"]
    (out / "cts_buffers.txt").write_text("\n".join(buffers) + "\n")
    (out / "clock_cells.txt").write_text("\n".join(clock_cells) + "\n")

    reasons = {}
    for cell in removed.values():
        reasons[cell["reason"]] = reasons.get(cell["reason"], 0) + 1
    print(f"make_libs: {len(written)} libraries, {len(kept)} cells kept, {len(removed)} removed: "
          + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())))


if __name__ == "__main__":
    main()
