#!/usr/bin/env bash
# Edges of a build owed to a frame that ends during the rewrite of the curve before it,
# measured on the RTL with the top-level bench and tests/probe/owed_build_probe.sv bound in.
# Prints, in pin edges, where the owed build's HIST_READY and phase 2 come and what frame
# C's vi_sof meets at the edges around them. A measurement for the interface
# specification's figures, outside sign-off and CI; record d02 holds its output.
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/probe/owed_build
rm -rf "$out" && mkdir -p "$out/tests/cases"

files=$(python3 - <<'PY'
import glob, json
design = json.load(open("design.json"))
models = [p for p in sorted(glob.glob("tb/models/*.v")) if p not in design["files"]]
print(" ".join(design["files"] + models + design["bench"]["files"]))
PY
)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module itm_tb \
  -Mdir "$out/obj" $files tests/probe/owed_build_probe.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

run() {
  local name=$1; shift
  python3 tests/probe/owed_build_cases.py "$name" --out "$out/tests/cases" "$@" > "$out/$name.frames"
  (cd "$out" && ./obj/Vitm_tb "+test=$name" "+period_ns=$period" > "$name.log" 2>&1) || true
  grep -q '^EV' "$out/$name.log" || { echo "owed_build: run $name printed no events"; exit 1; }
}

run plain
run linked --linked
for offset in 624 751 752 830 1010 1011; do
  run "c$offset" --c-offset "$offset"
done
# B ending just before, at or after R: its vi_sof offset after E_A, lines and T
for shape in 677,4,48 678,4,48 680,4,48 599,12,32 600,12,32; do
  IFS=, read -r offset lines period <<< "$shape"
  run "b${offset}_${lines}_${period}" --b-offset "$offset" --b-lines "$lines" --b-period "$period"
done

python3 - "$out" <<'PY'
import pathlib, re, sys

out = pathlib.Path(sys.argv[1])
IDLE, LINK_WAIT, REWRITE = 1, 4, 7


def events(name):
    rows = []
    for line in (out / f"{name}.log").read_text().splitlines():
        match = re.match(r"EV (\d+) (.*)", line)
        if match:
            rows.append((int(match[1]), match[2]))
    frames = (out / f"{name}.frames").read_text().split()
    return rows, int(frames[2]), int(frames[4])


def first(rows, text, after):
    for edge, event in rows:
        if edge > after and event == text:
            return edge
    sys.exit(f"owed_build: no '{text}' after edge {after}")


def edges(name):
    rows, end_a, end_b = events(name)
    # Pipeline from the vi_sof pin to the generator, from B's vi_sof
    sof_pin = first(rows, "pin_vi_sof", end_a)
    delay = first(rows, "sof_seen", sof_pin - 1) - sof_pin
    rewrite_a = first(rows, f"state {REWRITE}", end_a)
    r_a = first(rows, f"state {IDLE}", rewrite_a) - delay
    return rows, end_a, end_b, delay, rewrite_a - delay, r_a


for name in ("plain", "linked"):
    rows, end_a, end_b, delay, phase2_a, r_a = edges(name)
    print(f"{name}: E_A {end_a}, phase 2 of A {phase2_a} (E_A + {phase2_a - end_a}), "
          f"B's vi_sof {first(rows, 'pin_vi_sof', end_a)}, E_B {end_b}, R {r_a} (E_B + {r_a - end_b}), "
          f"vi_sof to generator {delay} clocks")
    if name == "linked":
        # HIST_READY is the generator's LINK_WAIT state, set at the edge before it is sampled
        ready_a = first(rows, f"state {LINK_WAIT}", end_a) - 1
        ready = first(rows, f"state {LINK_WAIT}", r_a + delay) - 1
        print(f"  build of A: HIST_READY set at {ready_a} = E_A + {ready_a - end_a}; "
              f"owed build of B: HIST_READY set at {ready} = R + {ready - r_a}")
    else:
        phase2_b = first(rows, f"state {REWRITE}", r_a + delay) - delay
        complete_b = first(rows, f"state {IDLE}", phase2_b + delay) - delay
        print(f"  owed build of B: phase 2 at {phase2_b} = R + {phase2_b - r_a}, "
              f"curve complete from {complete_b} = phase 2 + {complete_b - phase2_b}")

for offset in (624, 751, 752, 830, 1010, 1011):
    name = f"c{offset}"
    rows, end_a, end_b, delay, phase2_a, r_a = edges(name)
    sof_c = first(rows, "pin_vi_sof", end_b)
    seen = sof_c + delay
    outcome = [event for edge, event in rows if edge == seen and event in ("abandon", "overrun", "owed_dropped")]
    output = [event for edge, event in rows if edge > sof_c and event.startswith("pin_vo_sol")]
    flags = re.findall(r"EVR pix (\d+) STATUS.SHORT_BLANK=(\d)", (out / f"{name}.log").read_text())
    after = [value for edge, value in flags if int(edge) > sof_c]
    print(f"C at E_B + {offset} (edge {sof_c} = R + {sof_c - r_a}): "
          f"{' '.join(outcome) or 'no abandon or overrun'}, "
          f"SHORT_BLANK after it {'1' if '1' in after else '0'}, C's output lines {' '.join(o.split()[1] for o in output)}")

# The build starts in the generator 4 edges after the frame end that it counts from
for offset, lines, period in ((677, 4, 48), (678, 4, 48), (680, 4, 48), (599, 12, 32), (600, 12, 32)):
    name = f"b{offset}_{lines}_{period}"
    rows, end_a, end_b, delay, phase2_a, r_a = edges(name)
    drain = first(rows, "state 2", phase2_a + delay)
    print(f"B of {lines} lines at T = {period}, vi_sof at E_A + {offset}: E_B = R {end_b - r_a:+d}, "
          f"build sampled from R + {drain - r_a} = E_B + {drain - end_b}")
PY
