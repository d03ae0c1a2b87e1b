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
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Flops, latches and clock gates by instance name, as synthesis names them
registers() {
  grep -oE '^\s+(DFF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) \S+' "$1" | awk '{sub(/^\\/, "", $2); print $2}' | sort
}
registers "$release" > "$work/release"
registers "$eco" > "$work/eco"
[ -s "$work/release" ] || stop "no register in $release"
[ -s "$work/eco" ] || stop "no register in $eco"

# Only the listed new registers may differ.
comm -13 "$work/release" "$work/eco" > "$work/added"
comm -23 "$work/release" "$work/eco" > "$work/lost"
sort "$expected" > "$work/expected"
{
  echo "registers: release $(wc -l < "$work/release"), ECO $(wc -l < "$work/eco")"
  echo "added $(wc -l < "$work/added"), lost $(wc -l < "$work/lost"), expected new $(wc -l < "$work/expected")"
  echo
  echo "added:"
  cat "$work/added"
  echo
  echo "lost:"
  cat "$work/lost"
} > "$report"

if [ -s "$work/lost" ] || ! cmp -s "$work/added" "$work/expected"; then
  echo "compare_registers: FAIL: register names differ beyond the new registers, see $report"
  diff "$work/expected" "$work/added" | head -20 || true
  exit 1
fi
echo "compare_registers: PASS: $(wc -l < "$work/added") new registers, none lost or renamed"
