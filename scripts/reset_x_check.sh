#!/usr/bin/env bash
# Four-state reset check of the RTL or of a gate-level netlist in Icarus Verilog
set -euo pipefail

usage() {
  echo "usage: $0 [--netlist FILE] [--fault] [--out DIR]" >&2
  exit 2
}

netlist=""
fault=0
out=build/verif/reset_x
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="${2:?}"; shift 2 ;;
    --fault) fault=1; shift ;;
    --out) out="${2:?}"; shift 2 ;;
    *) usage ;;
  esac
done

cd "$(dirname "$0")/.."
mkdir -p "$out"
bench=tb/itm_reset_x_tb.sv
models=(tb/models/*.v)

defines=()
if [ "$fault" = 1 ]; then
  defines=(-DRESET_X_FAULT)
fi

if [ -z "$netlist" ]; then
  # Icarus rejects parts of the RTL (named struct patterns, unpacked array parameters), so
  # Yosys elaborates it into plain Verilog first. The macros stay black boxes there and take
  # their behavioural models in the simulation.
  design="$out/itm_rtl.v"
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  for model in "${models[@]}"; do
    sed -n '/^module/,/);/p' "$model"
    echo "endmodule"
  done > "$out/boxes.v"
  cat > "$out/rtl.ys" <<EOF
read_verilog -sv -lib $out/boxes.v
read_slang --top itm --single-unit --ignore-assertions -Irtl $files
hierarchy -top itm
proc
opt_clean
write_verilog -noattr $design
EOF
  yosys -q -l "$out/yosys.log" -s "$out/rtl.ys" > /dev/null
  sources=("$design")
else
  # Kit cell models, renamed from the RVT originals to the threshold flavours the netlist uses
  [ -f "$netlist" ] || { echo "reset_x_check: no netlist $netlist" >&2; exit 1; }
  scripts/cell_models.sh "$out/cells"
  sources=("$netlist" "$out"/cells/*.v)
fi

# Build and run
iverilog -g2012 "${defines[@]}" -s itm_reset_x_tb -o "$out/sim.vvp" "$bench" "${sources[@]}" "${models[@]}" \
  > "$out/iverilog.log" 2>&1 || { tail -n 20 "$out/iverilog.log"; exit 1; }
status=0
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep "RESET X" "$out/sim.log" | head -n 12
if [ "$status" != 0 ] || ! grep -q "^RESET X PASS" "$out/sim.log"; then
  echo "reset_x_check: FAIL (see $out/sim.log)"
  exit 1
fi
echo "reset_x_check: pass"
