#!/usr/bin/env bash
# Usage: eco/eco1/compare_registers.sh RELEASE_NETLIST ECO_NETLIST NEW_REGISTERS REPORT
set -euo pipefail

release="$1"
eco="$2"
expected="$3"
report="$4"

stop() {
  echo "compare_registers: cannot run: $*" >&2
  exit 2
}

for file in "$release" "$eco" "$expected"; do
  [ -f "$file" ] || stop "$file not found"
done

# Flops, latches and clock gates by instance name, as synthesis names them
registers() {
  grep -oE '^\s+(DFF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) \S+' "$1" | awk '{sub(/^\\/, "", $2); print $2}' | sort
}
registers "$release" > "$report.release"
registers "$eco" > "$report.eco"
[ -s "$report.release" ] || stop "no register in $release"
[ -s "$report.eco" ] || stop "no register in $eco"

# Only the listed new registers may differ.
comm -13 "$report.release" "$report.eco" > "$report.added"
comm -23 "$report.release" "$report.eco" > "$report.lost"
sort "$expected" > "$report.expected"
{
  echo "registers: release $(wc -l < "$report.release"), ECO $(wc -l < "$report.eco")"
  echo "added $(wc -l < "$report.added"), lost $(wc -l < "$report.lost"), expected new $(wc -l < "$report.expected")"
  echo
  echo "added:"
  cat "$report.added"
  echo
  echo "lost:"
  cat "$report.lost"
} > "$report"

if [ -s "$report.lost" ] || ! cmp -s "$report.added" "$report.expected"; then
  echo "compare_registers: FAIL: register names differ beyond the new registers, see $report"
  diff "$report.expected" "$report.added" | head -20 || true
  exit 1
fi
echo "compare_registers: PASS: $(wc -l < "$report.added") new registers, none lost or renamed"
