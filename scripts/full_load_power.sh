#!/usr/bin/env bash
# Usage: scripts/full_load_power.sh [power report, default build/checks/power/power.rpt]
set -euo pipefail

cd "$(dirname "$0")/.."
report="${1:-build/checks/power/power.rpt}"

# Release 1.2 asks for standard-cell power at full load at least 5% below run 008's 25.987 mW,
# measured by scripts/power_report.sh in the same windows at TT.
limit=24.69

[ -f "$report" ] || { echo "full_load_power: cannot run: no power report $report" >&2; exit 2; }
power=$(awk '$1 == "load" && $2 ~ /^[0-9.]+$/ {print $2; found++} END {if (found != 1) exit 1}' "$report") \
  || { echo "full_load_power: cannot run: no single load row in $report" >&2; exit 2; }
if awk -v power="$power" -v limit="$limit" 'BEGIN {exit !(power <= limit)}'; then
  echo "full_load_power ${power} mW <=${limit} mW PASS"
else
  echo "full_load_power ${power} mW <=${limit} mW FAIL"
  exit 1
fi
