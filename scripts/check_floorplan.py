#!/usr/bin/env python3
"""Floorplan targets of the placed ITM block."""

import argparse
import json
import os
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
# Outline of the frozen RTL, 513 rows by 5,131 sites inside a 1.08 um margin
DIE_UM = (0.0, 0.0, 279.234, 140.670)
CORE_UM = (1.080, 1.080, 278.154, 139.590)
OUTLINE_TOLERANCE_UM = 0.0005
FLUSH_UM = 0.1
MINIMUM_CHANNEL_UM = 10.0
CORNER_UM = 5.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYER = "M9"

# West to east, with the side that the pins face.
MACRO_ROW = [
    ("fakeregfile_128x64", "*", "east"),
    ("fakeram_256x64", "*", "west"),
    ("fakeram7_256x256", "*luma*", "east"),
    ("fakeram7_256x256", "*luma*", "west"),
    ("fakeram7_256x256", "*rgb*", "east"),
    ("fakeram7_256x256", "*rgb*", "west"),
    ("fakeram7_256x32", "*", "east"),
]
PIN_FACING = {"N": "west", "FN": "east"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"master": master, "status": status, "x": int(x) / units,
                                                  "y": int(y) / units, "orient": orient}

    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            pins[name.group(1).replace("\\", "")] = {
                "layers": set(re.findall(r"LAYER\s+(\S+)", statement)),
                "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                "use": (re.search(r"USE\s+(\S+)", statement) or [None, "SIGNAL"])[1]}

    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))
    supply_nets = re.findall(r"^\s*-\s+(\S+)", section(text, "SPECIALNETS"), re.M)
    return die, components, pins, signal_layers, supply_nets


class Checks:
    def __init__(self):
        self.misses = 0

    def hold(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--report", help="floorplan figures (default: reports/floorplan.json beside the DEF)")
    parser.add_argument("--flow", default="flow", help="flow scripts whose routing layers are checked")
    args = parser.parse_args()

    report_path = Path(args.report) if args.report else Path(args.def_file).parent / "reports" / "floorplan.json"
    figures = json.loads(report_path.read_text())
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = read_sizes([platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef"]
                       + [platform / f"{master}.lef" for master in {row[0] for row in MACRO_ROW}])
    die, components, pins, signal_layers, supply_nets = read_def(args.def_file)
    core_left, core_bottom, core_right, core_top = figures["core_um"]
    checks = Checks()

    # Outline and utilization
    die_ok = all(abs(value - fixed) <= OUTLINE_TOLERANCE_UM for value, fixed in zip(die, DIE_UM))
    core_ok = all(abs(value - fixed) <= OUTLINE_TOLERANCE_UM for value, fixed in zip(figures["core_um"], CORE_UM))
    checks.hold("outline", die_ok and core_ok,
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_right - core_left:.3f} x "
                f"{core_top - core_bottom:.3f} um (fixed {DIE_UM[2]:.3f} x {DIE_UM[3]:.3f} and "
                f"{CORE_UM[2] - CORE_UM[0]:.3f} x {CORE_UM[3] - CORE_UM[1]:.3f})")
    utilization = figures["utilization"]
    checks.hold("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% at the start (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    unsized = sorted({part["master"] for part in components.values() if part["master"] not in sizes})
    placed_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
                      for part in components.values() if part["master"] in sizes)
    core_area = (core_right - core_left) * (core_top - core_bottom)
    checks.hold("placed utilization", not unsized,
                f"{100 * placed_area / core_area:.1f}% of the core, {len(components)} instances with the macros"
                + (f"; no size for {', '.join(unsized[:5])}" if unsized else ""))

    # Macro row
    macros = sorted((name for name, part in components.items() if part["master"] in {row[0] for row in MACRO_ROW}),
                    key=lambda name: components[name]["x"])
    found = [(components[name]["master"], name) for name in macros]
    in_order = len(macros) == len(MACRO_ROW) and all(
        master == row[0] and fnmatch(name.lower(), row[1]) for (master, name), row in zip(found, MACRO_ROW))
    checks.hold("macro order", in_order, " | ".join(f"{name} ({master})" for master, name in found) or "no macros")

    boxes = {}
    for name in macros:
        part = components[name]
        width, height = sizes[part["master"]]
        boxes[name] = (part["x"], part["y"], part["x"] + width, part["y"] + height)
        checks.hold(f"macro {name}", part["status"] == "FIXED" and boxes[name][0] >= core_left - 1e-6
                    and boxes[name][2] <= core_right + 1e-6 and boxes[name][1] >= core_bottom - 1e-6
                    and core_top - FLUSH_UM <= boxes[name][3] <= core_top + 1e-6,
                    f"{part['status']} at ({part['x']:.3f}, {part['y']:.3f}), top {boxes[name][3]:.3f} against core top {core_top:.3f}")

    # Orientation: pins face a shared channel or, for the last macro, the east edge.
    if in_order:
        for (name, part), row in zip(((name, components[name]) for name in macros), MACRO_ROW):
            checks.hold(f"orientation {name}", PIN_FACING.get(part["orient"]) == row[2],
                        f"{part['orient']}, pins face {PIN_FACING.get(part['orient'], 'neither side')} (wanted {row[2]})")
        channels = []
        for index, name in enumerate(macros):
            if MACRO_ROW[index][2] == "east":
                east = boxes[macros[index + 1]][0] if index + 1 < len(macros) else core_right
                channels.append((name, east - boxes[name][2]))
        for name, width in channels:
            checks.hold(f"channel east of {name}", width >= MINIMUM_CHANNEL_UM,
                        f"{width:.2f} um (at least {MINIMUM_CHANNEL_UM:g})")

    # Keep-outs: no standard cell within the keep-out of a macro
    keep_out = figures["keep_out_um"]
    intruders = []
    for name, part in components.items():
        if name in boxes or part["master"] not in sizes:
            continue
        width, height = sizes[part["master"]]
        for macro, (left, bottom, right, top) in boxes.items():
            if (part["x"] < right + keep_out - 1e-6 and part["x"] + width > left - keep_out + 1e-6
                    and part["y"] < top + keep_out - 1e-6 and part["y"] + height > bottom - keep_out + 1e-6):
                intruders.append(f"{name} by {macro}")
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in sizes})
    checks.hold("keep-outs", not intruders and not unknown,
                f"{len(intruders)} cells within {keep_out:g} um of a macro" + (f": {', '.join(intruders[:5])}" if intruders else "")
                + (f"; no size for {', '.join(unknown[:5])}" if unknown else ""))

    # Pin sides
    band_top = min((box[1] for box in boxes.values()), default=core_top)
    die_left, die_bottom, die_right, die_top = die

    def side(pin):
        if abs(pin["x"] - die_left) < 1.0:
            return "west"
        if abs(pin["x"] - die_right) < 1.0:
            return "east"
        if abs(pin["y"] - die_bottom) < 1.0:
            return "south"
        if abs(pin["y"] - die_top) < 1.0:
            return "north"
        return "inside"

    rules = [
        (["pix_clk", "pix_rst_n"], "west", lambda pin: pin["y"] <= core_bottom + CORNER_UM, "at the southwest corner"),
        (["vi_*"], "west", lambda pin: core_bottom <= pin["y"] <= band_top, "in the datapath band"),
        (["vo_*"], "east", lambda pin: core_bottom <= pin["y"] <= band_top, "in the datapath band"),
        (["scan_*"], "south", lambda pin: pin["x"] < die_right / 2, "in the west half"),
        (["ring_*"], "south", lambda pin: pin["x"] >= die_right / 2, "in the east half"),
    ]
    for patterns, wanted, where, words in rules:
        names = sorted(name for name in pins if any(fnmatch(name, pattern) for pattern in patterns))
        wrong = [name for name in names if side(pins[name]) != wanted or not where(pins[name])]
        checks.hold(f"pins {' '.join(patterns)}", names and not wrong,
                    f"{len(names)} pins on the {wanted} edge {words}" if not wrong
                    else f"{len(names)} pins, wanted on the {wanted} edge {words}, misplaced: {', '.join(wrong[:5])}")
    covered = {name for name in pins if any(fnmatch(name, pattern) for patterns, *_ in rules for pattern in patterns)}
    stray = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in covered)
    checks.hold("pins without a side", not stray, ", ".join(stray[:5]) or "none")

    # Layers: signals on M1 to M7, M8 and M9 for the supplies
    signal_pin_layers = set().union(*(pin["layers"] for pin in pins.values() if pin["use"] == "SIGNAL"))
    checks.hold("signal layers", signal_pin_layers <= SIGNAL_LAYERS and signal_layers <= SIGNAL_LAYERS,
                f"pins on {', '.join(sorted(signal_pin_layers)) or 'none'}, wires on {', '.join(sorted(signal_layers)) or 'none yet'}")
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    checks.hold("supply pins", supply_pins and all(pin["layers"] == {SUPPLY_LAYER} for pin in supply_pins.values()),
                ", ".join(f"{name} on {'/'.join(sorted(pin['layers']))}" for name, pin in sorted(supply_pins.items())) or "none")
    checks.hold("special nets", set(supply_nets) == set(supply_pins), ", ".join(supply_nets) or "none")

    settings = []
    for script in sorted(Path(args.flow).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+.*?-signal\s+(M\d+)-(M\d+)", script.read_text()):
            settings.append((script.name, match.group(2)))
    if settings:
        checks.hold("flow routing layers", all(top in SIGNAL_LAYERS for _, top in settings),
                    ", ".join(f"{name} routes signals up to {top}" for name, top in settings))
    else:
        print("NOTE  flow routing layers: no set_routing_layers in the flow scripts yet, not checked")

    print(f"floorplan check: {'FAIL' if checks.misses else 'PASS'} ({checks.misses} missed)")
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
