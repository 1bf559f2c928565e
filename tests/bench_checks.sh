#!/usr/bin/env bash
# The bench with the bound assertions and the scrub monitor, every run from zeros or from random starts,
# on the sources or on a patched copy of them
set -euo pipefail

cd "$(dirname "$0")/.."
source=${1:-.}
seeds=${2:-0}
name=$(basename "$(realpath "$source")")
[ "$source" = . ] && name=sources
build=build/bench_checks/$name
mkdir -p "$build"

# Sources and runs from the design.json of the sources or the copy, whose paths start at the project root.
# The bound files are not in it, because sign-off's bench may not reach inside the design.
python3 - "$source" > "$build/bench.env" <<'EOF'
import glob
import json
import shlex
import sys

source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))
bench = design["bench"]
models = [path for path in sorted(glob.glob(f"{source}/tb/models/*.v")) if path not in design["files"]]
bound = [f"{source}/tb/itm_tb_checks.sv", f"{source}/tb/itm_scrub_monitor.sv"]
files = design["files"] + models + bench["files"] + bound
print("files=(" + " ".join(shlex.quote(path) for path in files) + ")")
print("top=" + shlex.quote(bench["top"]))
print("runs=(" + " ".join(shlex.quote(run) for run in bench["plusargs"]) + ")")
print("period=" + str(design["clocks"][0]["period_ns"]))
EOF
source "$build/bench.env"

verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --timescale 1ns/1ps \
  --top-module "$top" -Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; exit 1; }

# One line a run and start: pass or FAIL, the seed (0 from zeros), the run
check() {
  local seed=$1 run=$2 log random=""
  log="$build/seed$seed,$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  [ "$seed" -gt 0 ] && random="+verilator+rand+reset+2 +verilator+seed+$seed"
  # shellcheck disable=SC2086
  "$build/obj/V$top" $run "+period_ns=$period" $random > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass $seed $run"
  else
    echo "FAIL $seed $run: $(grep -m 1 "BENCH FAIL\|%Error" "$log" || tail -n 1 "$log")"
  fi
}

if [ "$seeds" -eq 0 ]; then
  for run in "${runs[@]}"; do
    check 0 "$run"
    grep -h "^SCRUB" "$build/seed0,$(echo "$run" | tr -d '+' | tr ' ' ',').log" || true
  done > "$build/summary.txt"
else
  export build top period
  export -f check
  for seed in $(seq 1 "$seeds"); do
    for run in "${runs[@]}"; do
      echo "$seed $run"
    done
  done | xargs -P 8 -L 1 bash -c 'check "$0" "$1"' | sort -k 2n > "$build/summary.txt"
fi

cat "$build/summary.txt"
passed=$(grep -c "^pass" "$build/summary.txt" || true)
failed=$(grep -c "^FAIL" "$build/summary.txt" || true)
echo "bench checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
