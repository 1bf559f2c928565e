#!/usr/bin/env bash
# Kit cell models for Icarus, renamed from the RVT originals to the threshold flavours of our netlists
set -euo pipefail

usage() {
  echo "usage: $0 [--clock-to-q NS] DIR" >&2
  exit 2
}

delay=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --clock-to-q) delay="${2:?}"; shift 2 ;;
    -*) usage ;;
    *) [ -z "$out" ] || usage; out="$1"; shift ;;
  esac
done
[ -n "$out" ] || usage

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
[ -d "$kit" ] || { echo "cell_models: no kit models in $kit" >&2; exit 1; }
mkdir -p "$out"

# Behind a clock tree of zero-delay buffers, a flop on a deeper branch can take its
# neighbour's new output on the same edge. A small delay on the output of every flop
# and latch lets each capture come first.
outputs=()
if [ -n "$delay" ]; then
  outputs=(-e "s/^\(\s*\)buf (\(QN\?\), /\1buf #($delay) (\2, /")
fi

for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
  for flavour in L SL; do
    target="$out/$(basename "$file" .v)_$flavour.v"
    {
      [ -z "$delay" ] || echo '`timescale 1ns/1ps'
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${outputs[@]}" "$file"
    } > "$target"
  done
done
