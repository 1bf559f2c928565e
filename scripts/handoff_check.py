#!/usr/bin/env python3
"""Hand-off timing models and abstract against the routed block."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
TOLERANCE_PS = 1.0
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?|[A-Za-z_][\w.\[\]]*|\\\n|.', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    """Groups and attributes of a Liberty file; any other statement is an error."""
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(take())
                    if words[-1] in {":", "{", "}", "(", ")"}:
                        raise ValueError(f"{path}: attribute {name} has no closing ';'")
                take(";")
                group.attributes[name] = "".join(words)
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token)
            take(")")
            if tokens[position] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [])
    body_end = len(tokens)
    tokens.append("}")
    try:
        body(top)
    except IndexError:
        raise ValueError(f"{path}: unexpected end of file") from None
    if position != body_end:
        raise ValueError(f"{path}: text after the library group")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(values, path):
    try:
        return [float(value) for value in ",".join(values).split(",")]
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None


def model_arcs(path):
    """{(pin, related pin, timing type, table): (index or None, values)} and pin capacitances."""
    library = parse_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        if "index_1" in template.attributes:
            templates[template.arguments[0]] = numbers(template.attributes["index_1"][0], path)
    cells = [cell for cell in library.find("cell") if cell.arguments == ["itm"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell itm")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin.arguments[0]
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "")
            for table in timing.groups:
                if "values" not in table.attributes:
                    raise ValueError(f"{path}: {name} {kind} {table.kind} has no values")
                values = numbers(table.attributes["values"][0], path)
                if "index_1" in table.attributes:
                    index = numbers(table.attributes["index_1"][0], path)
                elif table.arguments[0] == "scalar":
                    index = None
                else:
                    index = templates.get(table.arguments[0])
                    if index is None:
                        raise ValueError(f"{path}: {name} {kind} {table.kind} names no known template")
                if index is not None and len(index) != len(values):
                    raise ValueError(f"{path}: {name} {kind} {table.kind} has {len(values)} values for {len(index)} points")
                if index is None and len(values) != 1:
                    raise ValueError(f"{path}: {name} {kind} {table.kind} is scalar with {len(values)} values")
                arcs[(name, related, kind, table.kind)] = (index, values)
    return arcs, capacitance


def interpolate(index, values, x):
    if index is None:
        return values[0]
    for lower in range(len(index) - 1):
        if x <= index[lower + 1] or lower == len(index) - 2:
            upper = lower + 1
            return values[lower] + (values[upper] - values[lower]) * (x - index[lower]) / (index[upper] - index[lower])
    return values[0]


def lef_pins(path):
    """Outline and {pin: [(layer, rectangle)]} of the abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, tuple(round(float(word), 3) for word in words[1:5])))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def run_corner(corner, args):
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DATABASE=args.database,
                       CHECK_SPEF=os.path.join(args.views, f"itm_{corner}.spef"),
                       CHECK_SDC=args.sdc, CHECK_WORK=args.work, LIB_DIR=args.libs)
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_check.tcl")],
                         env=environment, capture_output=True, text=True)
    with open(os.path.join(args.work, f"check_{corner}.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or f"BLOCK_DONE {corner}" not in lines:
        raise RuntimeError(f"{corner}: openroad failed (exit {run.returncode}): {run.stderr[-1000:]}")
    unmatched = [line for line in lines if re.search(r"STA-\d+\] .*(not found|matches no)", line)]
    if unmatched:
        raise RuntimeError(f"{corner}: constraints match nothing: {unmatched[0]}")
    return lines


def check_timing(corner, lines, model_path, failures):
    arcs, capacitance = model_arcs(model_path)
    rows = 0
    worst = 0.0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "BLOCK_MISSING":
            failures.append(f"{corner} {' '.join(words[1:])}: no path in the routed block")
        elif words[0] == "BLOCK_INPUT":
            port, clock, check, edge, block = words[1], words[2], words[3], words[4], float(words[5])
            key = (port, clock, f"{check}_rising", f"{edge}_constraint")
            if key not in arcs:
                failures.append(f"{corner} {port} {check} {edge}: no arc {key[2]} from {clock} in the model")
                continue
            model = interpolate(*arcs[key], 0.0)
        elif words[0] == "BLOCK_OUTPUT":
            port, clock, edge, block, load = words[1], words[2], words[3], float(words[4]), float(words[5])
            check = "clock-to-output"
            key = (port, clock, "rising_edge", f"cell_{edge}")
            if key not in arcs or port not in capacitance:
                failures.append(f"{corner} {port} {check} {edge}: no arc rising_edge from {clock} in the model")
                continue
            model = interpolate(*arcs[key], capacitance[port] + load)
        else:
            continue
        rows += 1
        difference = model - block
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{corner} {port} {check} {edge}: model {model:.2f} ps, block {block:.2f} ps")
    return rows, worst


def check_pins(lines, lef_path, failures):
    size, pins = lef_pins(lef_path)
    die = None
    block = {}
    supply = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "BLOCK_DIE":
            die = tuple(float(word) for word in words[1:5])
        elif words and words[0] == "BLOCK_PIN":
            block.setdefault(words[1], []).append((words[2], tuple(float(word) for word in words[3:7])))
        elif words and words[0] == "BLOCK_SUPPLY":
            supply.setdefault(words[1], []).append((words[2], tuple(float(word) for word in words[3:7])))
    if die is None or (die[2] - die[0], die[3] - die[1]) != size:
        failures.append(f"LEF size {size} against die {die}")
    for name, shapes in supply.items():
        top = max((layer for layer, _ in shapes), key=lambda layer: int(layer.lstrip("M")))
        block[name] = [(layer, box) for layer, box in shapes if layer == top]
    for name in sorted(set(pins) | set(block)):
        if name not in pins:
            failures.append(f"LEF has no pin {name}")
        elif name not in block:
            failures.append(f"LEF pin {name} is not a pin of the routed block")
        elif sorted(pins[name]) != sorted(block[name]):
            failures.append(f"LEF pin {name}: {sorted(pins[name])[:2]} against the block's {sorted(block[name])[:2]}")
    return len(pins), sum(len(shapes) for shapes in pins.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff", help="folder with itm.lef, itm_CORNER.lib and itm_CORNER.spef")
    parser.add_argument("--models", default=None, help="folder of the timing models and LEF (default: --views)")
    parser.add_argument("--database", default="build/itm/6_final.odb")
    parser.add_argument("--sdc", default="constraints/itm_func.sdc")
    parser.add_argument("--libs", default=os.environ.get("LIB_DIR", "build/libs"))
    parser.add_argument("--work", default="build/handoff/check")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma separated")
    args = parser.parse_args()
    models = args.models or args.views
    os.makedirs(args.work, exist_ok=True)

    failures = []
    print(f"models {models}, routed block {args.database}, tolerance {TOLERANCE_PS:g} ps")
    print("corner  arcs  worst difference (ps)")
    pin_lines = None
    for corner in args.corners.split(","):
        try:
            lines = run_corner(corner, args)
            rows, worst = check_timing(corner, lines, os.path.join(models, f"itm_{corner}.lib"), failures)
        except (OSError, ValueError, RuntimeError) as error:
            failures.append(f"{corner}: {error}")
            continue
        if rows == 0:
            failures.append(f"{corner}: no port was compared")
        print(f"{corner:6}  {rows:4}  {worst:.3f}")
        pin_lines = pin_lines or lines
    if pin_lines:
        try:
            count, shapes = check_pins(pin_lines, os.path.join(models, "itm.lef"), failures)
            print(f"LEF pins {count}, {shapes} shapes")
        except (OSError, ValueError) as error:
            failures.append(f"LEF: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("HANDOFF CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
