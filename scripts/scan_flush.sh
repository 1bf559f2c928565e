#!/usr/bin/env bash
# Scan shift flush of a gate-level netlist through every chain in Icarus Verilog
set -euo pipefail

usage() {
  echo "usage: $0 [--break] NETLIST CHAIN_REPORT OUT_DIR" >&2
  exit 2
}

# A mismatch in the flush exits with 1, anything that keeps it from running with 2.
cannot_run() {
  echo "SCAN FLUSH FAIL: $*"
  exit 2
}

broken=0
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break) broken=1; shift ;;
    -*) usage ;;
    *) arguments+=("$1"); shift ;;
  esac
done
[ ${#arguments[@]} = 3 ] || usage
netlist=$(realpath -m "${arguments[0]}")
report=$(realpath -m "${arguments[1]}")
out=$(realpath -m "${arguments[2]}")

cd "$(dirname "$0")/.."
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
[ -f "$report" ] || cannot_run "no chain report $report"
mkdir -p "$out"

# Chain lengths
# Chains 0 to 15 shift on pix_clk and chain 16 on ring_clk, each listed once.
plusargs=$(awk '
  NF == 0 { next }
  {
    clock = $1 == 16 ? "ring_clk" : "pix_clk"
    if (NF != 3 || $1 !~ /^[0-9]+$/ || $1 > 16 || $2 != clock || $3 !~ /^[1-9][0-9]*$/ || seen[$1]++) {
      print "scan_flush: bad line " NR ": " $0 > "/dev/stderr"
      bad = 1
      next
    }
    printf "+length%d=%d\n", $1, $3
    count++
  }
  END { exit (bad || count != 17) }' "$report") || cannot_run "chain report $report does not list chains 0 to 16"

# Broken copy
# The SI of one flop is moved to the SI of the flop ahead of it, so that its chain
# loses a flop and the flush must fail on it.
if [ "$broken" = 1 ]; then
  python3 - "$netlist" "$out/broken.v" <<'EOF' || cannot_run "no flop to take out of a chain in $netlist"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(2))}
    flops.append((match, pins))
by_output = {pins.get("QN"): match.group(1) for match, pins in flops}
si_of = {match.group(1): pins.get("SI") for match, pins in flops}

for match, pins in flops:
    ahead = by_output.get(pins.get("SI"))
    if ahead is None or ahead == match.group(1):
        continue
    start, end = match.span(2)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({si_of[ahead]})", match.group(2), count=1)
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"scan_flush: SI of {match.group(1)} moved to {si_of[ahead]}, past {ahead}")
    sys.exit(0)
sys.exit(1)
EOF
  netlist="$out/broken.v"
fi

# Cell and macro models
# The flops get 10 ps from clock to output, so that the clock tree's zero-delay
# buffers cannot race the shift.
scripts/cell_models.sh --clock-to-q 0.01 "$out/cells" || cannot_run "no cell models"
models=(tb/models/*.v)

# Build
start=$SECONDS
iverilog -g2012 -s itm_scan_tb -o "$out/sim.vvp" tb/itm_scan_tb.sv "$netlist" "$out"/cells/*.v "${models[@]}" \
  > "$out/iverilog.log" 2>&1 || { grep -v "sorry: ifnone" "$out/iverilog.log" | tail -n 20; cannot_run "Icarus did not build the bench (see $out/iverilog.log)"; }
built=$SECONDS

# Flush
status=0
vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1 || status=$?
grep "^- " "$out/sim.log" | head -n 12 || true
grep -E "^(chain|SCAN FLUSH)" "$out/sim.log" || true
echo "scan_flush: build $((built - start)) s, flush $((SECONDS - built)) s"
if [ "$status" = 0 ] && grep -q "^SCAN FLUSH PASS" "$out/sim.log"; then
  exit 0
fi
if grep -q "^SCAN FLUSH FAIL: [0-9]* of [0-9]* chains" "$out/sim.log"; then
  exit 1
fi
cannot_run "the flush did not finish (see $out/sim.log)"
