#!/usr/bin/env bash
# Local proof of the netlist patch against the resynthesized patched RTL, a development aid ahead of sign-off
set -euo pipefail
cd "$(dirname "$0")/../.."

start=${BUILD_DIR:-build/itm}
libraries=${LIB_DIR:-build/libs}
eco=build/eco1
full=${FULL_NETLIST:-$eco/synth/1_synth.v}
mkdir -p "$eco/prove"

# Sites as the routed database gives them
openroad -python -exit eco/netlist/make_sites.py "$start/6_final.odb" "$eco/prove/sites.json" \
  > "$eco/prove/make_sites.log" 2>&1 || { tail -n 5 "$eco/prove/make_sites.log"; exit 1; }
cmp eco/netlist/sites.json "$eco/prove/sites.json" \
  || { echo "prove: eco/netlist/sites.json differs from the database's sites"; exit 1; }

# The patch alone, by the flow's own synthesis
DESIGN_JSON=eco/netlist/sites.json BUILD_DIR="$eco/prove/patch" LIB_DIR="$libraries" \
  yosys -c flow/synth.tcl > "$eco/prove/patch.log" 2>&1 || { tail -n 20 "$eco/prove/patch.log"; exit 1; }
grep -A 40 "cells$" "$eco/prove/patch/reports/synth_stat.txt" | grep -B 40 -m 1 "Chip area"

# Spliced start netlist against the full resynthesis, at every register and macro input
[ -f "$full" ] || { echo "prove: no resynthesized netlist at $full"; exit 1; }
python3 eco/netlist/check_patch.py --sites eco/netlist/sites.json --final "$start/6_final.v" \
  --patch "$eco/prove/patch/1_synth.v" --full "$full" --libs "$libraries" --work "$eco/prove/check" --all
