#!/usr/bin/env bash
# Usage: scripts/power_report.sh [design: .odb or netlist] [SPEF] [output folder, default build/checks/power]
# Without a design it takes build/csu/final.odb with build/csu/final_slow.spef, or the synthesized
# netlist until that exists. DESIGN_JSON, BENCH_PERIOD_NS and FUNC_SDC name another design's
# description, bench clock period and functional SDC (default design.json, 1.0 and constraints/csu_func.sdc).
set -euo pipefail

cd "$(dirname "$0")/.."
design="${1:-}"
spef="${2:-}"
out="${3:-build/checks/power}"
jobs="${JOBS:-3}"
design_json="${DESIGN_JSON:-design.json}"
period_ns="${BENCH_PERIOD_NS:-1.0}"
sdc="${FUNC_SDC:-constraints/csu_func.sdc}"

stop() {
  echo "power_report: cannot run: $*" >&2
  exit 2
}

if [ -z "$design" ]; then
  design=build/csu/final.odb
  spef=build/csu/final_slow.spef
  [ -f "$design" ] || { design=build/csu/1_synth.v; spef=""; }
fi
[ -f "$design" ] || stop "design $design not found"
[ -z "$spef" ] || [ -f "$spef" ] || stop "SPEF $spef not found"
[ -f "$design_json" ] || stop "design description $design_json not found"
[ -f "$sdc" ] || stop "SDC $sdc not found"

# TOOLS
for tool in verilator openroad make jq python3; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"

mkdir -p "$out"
source scripts/cell_models.sh

# NETLIST
netlist="$design"
if [ "${design##*.}" = "odb" ]; then
  netlist="$out/design.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || stop "cannot write a netlist from $design, see $out/write_netlist.log"
fi
map_netlist "$netlist" "$out/sim_netlist.v" verilator || stop "no simulation netlist from $netlist"

# TYPICAL LIBERTY AND LEF
# The same files as the flow's corners, taken from the flow's settings at TT.
setting() {
  printf 'print:\n\t@echo %s\n' "$1" | make -s --no-print-directory -f flow/config.mk -f - print
}
power_libs=$(setting '$(call corner_libs,TT) $(MACRO_LIB_FILES)') || stop "cannot list the TT libraries from flow/config.mk"
power_lefs=$(setting '$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)') || stop "cannot list the LEF files from flow/config.mk"
for file in $power_libs $power_lefs; do
  [ -f "$file" ] || stop "$file not found"
done

# BUILD
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design_json") || stop "cannot read the bench of $design_json"
wrapper=tests/cases/csu_activity_tb.sv
verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --top-module csu_activity_tb \
  -Mdir "$out/obj" "$wrapper" "${bench_files[@]}" "$out/sim_netlist.v" \
  models/fakeram_256x128.sv models/fakeram7_64x256.sv "${cell_models[@]}" > "$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -10 >&2 || true; stop "Verilator build failed, see $out/build.log"; }
simulator="$out/obj/Vcsu_activity_tb"

# WINDOWS
# Each run is repeated with tracing from the start to the end of the window that the first
# run printed. The bench seeds itself, so both runs are the same.
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name {value = $3} END {if (value == "") exit 1; print value}' "$1"
}

results=()
for window in load:workload partial:partial idle:idle; do
  name="${window%%:*}"
  test="${window##*:}"
  log="$out/$name.log"
  timeout 3600 "$simulator" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || stop "run $test stopped, see $log"
  grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || stop "run $test does not pass on the netlist, see $log"
  from=$(figure "$log" "${name}_start_ns") || stop "no FIGURE ${name}_start_ns in $log"
  to=$(figure "$log" "${name}_end_ns") || stop "no FIGURE ${name}_end_ns in $log"

  saif="$out/$name.saif"
  timeout 3600 "$simulator" "+test=$test" "+period_ns=$period_ns" "+activity_file=$saif.raw" \
    "+activity_from_ns=$from" "+activity_to_ns=$to" > "$out/$name.trace.log" 2>&1 \
    || stop "traced run $test stopped, see $out/$name.trace.log"
  [ -s "$saif.raw" ] || stop "no activity written for $name"

  # Verilator's SAIF gives the whole run as its duration and counts the time before the trace
  # opened as low. Both are set back to the window. High times stay exact, and a bit that is
  # high when the trace opens counts one toggle too many. Only cell pins under the wrapper are
  # used, so the bench package's own scope and net names with a range in them
  # (status_core[15:0][0]), which stop the SAIF reader, are left out.
  python3 - "$saif.raw" "$saif" "$from" "$to" <<'EOF' || stop "cannot correct $saif.raw"
import re, sys
source, target, start, end = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()
unit = re.search(r"\(TIMESCALE\s+1(ps|ns)\)", text)
if not unit:
    sys.exit("no TIMESCALE of 1ps or 1ns")
scale = 1000.0 if unit.group(1) == "ps" else 1.0
duration = round((end - start) * scale)
text, count = re.subn(r"\(DURATION\s+\d+\)", "(DURATION %d)" % duration, text)
if count != 1:
    sys.exit("no DURATION")
text = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)", lambda m: "(T0 %d) (T1 %s)" % (duration - int(m.group(1)), m.group(1)), text)
text = re.sub(r"^\s*\([^\s()]*:[^\s()]*\s+\(T0.*\n", "", text, flags=re.M)
kept = []
skipping = False
for line in text.split("\n"):
    if re.match(r" \(INSTANCE (?!csu_activity_tb$)", line):
        skipping = True
    elif skipping and line == " )":
        skipping = False
    elif not skipping:
        kept.append(line)
open(target, "w").write("\n".join(kept))
EOF

  POWER_DESIGN="$design" POWER_LIBS="$power_libs" POWER_LEFS="$power_lefs" POWER_SDC="$sdc" POWER_SPEF="$spef" \
    POWER_SAIF="$saif" POWER_SCOPE=csu_activity_tb/u_bench/dut POWER_WINDOW="$name" POWER_FROM_NS="$from" POWER_TO_NS="$to" \
    POWER_REPORT="$out/$name.rpt" openroad -no_init -exit scripts/power_report.tcl > "$out/$name.power.log" 2>&1 \
    || { grep "POWER ERROR" "$out/$name.power.log" >&2 || true; stop "power of $name not computed, see $out/$name.power.log"; }
  line=$(grep "^POWER $name " "$out/$name.power.log") || stop "no result line in $out/$name.power.log"
  results+=("$line")
done

# SRAM ESTIMATES
# The SRAM figures rest on typical-only views, and the IR analysis adds each macro's estimate from
# the power settings on top of them.
power_settings="${POWER_SETTINGS:-signoff/power.toml}"
[ -f "$power_settings" ] || stop "power settings $power_settings not found"
bank_mw=$(sed -n 's/^macro_mw\.fakeram_256x128 *= *\([0-9.]*\).*/\1/p' "$power_settings")
histogram_mw=$(sed -n 's/^macro_mw\.fakeram7_64x256 *= *\([0-9.]*\).*/\1/p' "$power_settings")
[ -n "$bank_mw" ] && [ -n "$histogram_mw" ] || stop "no SRAM estimates in $power_settings"

# RESULT
status=0
printf '%s\n' "${results[@]}" | awk -v design="$design" -v spef="${spef:-none}" -v out="$out" \
  -v bank="$bank_mw" -v histogram="$histogram_mw" '
  {
    power[$2] = $4; macros[$2] = $6; annotated[$2] = $8
  }
  END {
    for (window in power) {
      if (power[window] !~ /^[0-9.]+$/ || macros[window] !~ /^[0-9.]+$/) { print "unparsed power of " window; exit 2 }
      if (annotated[window] < 95) { print window ": only " annotated[window] "% of pins have activity"; exit 2 }
    }
    if (power["load"] <= 0) { print "no full-load power"; exit 2 }
    printf "standard cells at TT on %s, parasitics %s\n", design, spef
    printf "%-8s %10s %12s %22s\n", "window", "cells (mW)", "of full load", "SRAMs, Liberty (mW)"
    split("load partial idle", order, " ")
    for (i = 1; i <= 3; i++) {
      share[order[i]] = 100 * power[order[i]] / power["load"]
      printf "%-8s %10.3f %11.1f%% %11.3f (estimate)\n", order[i], power[order[i]], share[order[i]], macros[order[i]]
    }
    printf "IR analysis adds %.3f mW to the SRAMs (%g mW a list bank, %g mW the histogram buffer, estimate)\n", 4 * bank + histogram, bank, histogram
    idle = share["idle"]
    partial = share["partial"]
    printf "idle_power_ratio %.1f%% <=15%% %s\n", idle, idle <= 15 ? "PASS" : "FAIL"
    printf "partial_power_ratio %.1f%% <=45%% %s\n", partial, partial <= 45 ? "PASS" : "FAIL"
    printf "\nshare of full load %.1f%% (limit 15%%)\n", idle >> (out "/idle.rpt")
    printf "\nshare of full load %.1f%% (limit 45%%)\n", partial >> (out "/partial.rpt")
    exit (idle <= 15 && partial <= 45) ? 0 : 1
  }' | tee "$out/power.rpt" || status=${PIPESTATUS[1]}

case "$status" in
  0) ;;
  1) echo "power_report: FAIL: a power ratio misses its limit" >&2; exit 1 ;;
  *) stop "power results incomplete, see $out" ;;
esac
