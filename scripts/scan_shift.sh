#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [database or netlist, default build/csu/3_scan.odb] [chain report]
#        [output folder, default build/checks/scan_shift]
# The chain report defaults to reports/scan_chains.rpt beside the database.
set -euo pipefail

cd "$(dirname "$0")/.."
design="${1:-build/csu/3_scan.odb}"
chains="${2:-$(dirname "$design")/reports/scan_chains.rpt}"
out="${3:-build/checks/scan_shift}"

stop() {
  echo "scan_shift: cannot run: $*" >&2
  exit 2
}

# TOOLS AND SOURCES
for tool in iverilog vvp openroad; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
bench=tests/cases/scan_shift_tb.sv
for file in "$design" "$chains" "$bench" models/fakeram_256x128.sv models/fakeram7_64x256.sv; do
  [ -f "$file" ] || stop "$file not found"
done

# CHAINS
# Each chain row gives its number, length and parity, and every chain must have one.
plusargs=()
rows=0
while read -r chain length in_port out_port wire parity rest; do
  [[ "$chain" =~ ^[0-9]+$ ]] || continue
  [[ "$length" =~ ^[0-9]+$ && "$parity" =~ ^(odd|even)$ ]] || stop "unparsed chain row in $chains: $chain $length $parity"
  [ "$in_port" = "scan_in[$chain]" ] && [ "$out_port" = "scan_out[$chain]" ] || stop "chain $chain does not run from scan_in[$chain] to scan_out[$chain]"
  [ $((length % 2)) -eq "$([ "$parity" = odd ] && echo 1 || echo 0)" ] || stop "chain $chain: parity $parity does not match length $length"
  plusargs+=("+length$chain=$length" "+parity$chain=$((length % 2))")
  rows=$((rows + 1))
done < "$chains"
[ "$rows" -eq 8 ] || stop "$chains lists $rows chains, not 8"

# NETLIST
mkdir -p "$out"
netlist="$design"
if [ "${design##*.}" = "odb" ]; then
  netlist="$out/scan.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || stop "cannot write a netlist from $design, see $out/write_netlist.log"
fi
source scripts/cell_models.sh
map_netlist "$netlist" "$out/sim_netlist.v" nonblocking || stop "no simulation netlist from $netlist"

# BUILD AND SHIFT
# Four-state, so a cut or undriven link shows as X at scan_out.
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$bench" "$out/sim_netlist.v" \
  models/fakeram_256x128.sv models/fakeram7_64x256.sv "${cell_models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -10 >&2 || true; stop "compile error, see $out/compile.log"; }

status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
awk '/^SCAN_SHIFT/ && shown++ < 40' "$out/sim.log"
[ "$status" -eq 0 ] || stop "simulation exited with status $status, see $out/sim.log"
if grep -q "^SCAN_SHIFT PASS" "$out/sim.log"; then
  echo "scan_shift 0 0 PASS"
else
  failed=$(sed -n 's/^SCAN_SHIFT FAIL: \([0-9]*\) chains.*/\1/p' "$out/sim.log")
  [ -n "$failed" ] || stop "no verdict in $out/sim.log"
  echo "scan_shift $failed 0 FAIL"
  exit 1
fi
