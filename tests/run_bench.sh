#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench run listed in design.json
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build"

# Sources, top, runs and the first clock's period from design.json
python3 - > "$build/bench.env" <<'EOF'
import glob
import json
import shlex

design = json.load(open("design.json"))
bench = design["bench"]
models = [path for path in sorted(glob.glob("tb/models/*.v")) if path not in design["files"]]
files = design["files"] + models + bench["files"]
print("files=(" + " ".join(shlex.quote(path) for path in files) + ")")
print("top=" + shlex.quote(bench["top"]))
print("runs=(" + " ".join(shlex.quote(run) for run in bench["plusargs"]) + ")")
print("period=" + str(design["clocks"][0]["period_ns"]))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
EOF
source "$build/bench.env"

verilator --binary --timing -j 4 -Wno-fatal --timescale "$timescale" \
  --top-module "$top" -Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; exit 1; }

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/V$top" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-28s pass  %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-28s FAIL  %6.2f s\n' "$name" "$seconds"
    grep -m 10 "BENCH FAIL\|Error\|Assertion" "$log" || tail -n 5 "$log"
    failed=1
  fi
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
