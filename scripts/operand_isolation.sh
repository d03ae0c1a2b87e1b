#!/usr/bin/env bash
# Usage: scripts/operand_isolation.sh [netlist or .odb, default build/csu/final.v] [output folder, default build/checks/operand_isolation]
# DESIGN_JSON and BENCH_PERIOD_NS name another design's description and bench clock period
# (default design.json and 1.0).
set -euo pipefail

cd "$(dirname "$0")/.."
design="${1:-build/csu/final.v}"
out="${2:-build/checks/operand_isolation}"
jobs="${JOBS:-3}"
design_json="${DESIGN_JSON:-design.json}"
period_ns="${BENCH_PERIOD_NS:-1.0}"

stop() {
  echo "operand_isolation: cannot run: $*" >&2
  exit 2
}

# TOOLS AND SOURCES
for tool in verilator openroad jq; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
[ -f "$design" ] || stop "design $design not found"
[ -f "$design_json" ] || stop "design description $design_json not found"
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design_json") || stop "cannot read the bench of $design_json"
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

# PROBES
# csu_moment_lane loads s1_e, s1_x, s1_y and s1_z behind the gate that in_valid enables, and
# s2_e, s2_x, s2_y, s2_z, s2_r2 and s2_z2 behind the gate that s1_valid enables. Each stage's
# valid is read at its gate's ENA pin and its operands at the flops' QN pins, found by the
# names that synthesis gives the registers. Bits that synthesis found constant have no flop.
probe="$out/isolation_tb.sv"
{
  echo '`timescale 1ns/1ps'
  echo 'module isolation_tb;'
  echo '  csu_tb u_bench ();'
  echo '  wire clk = u_bench.dut.clk;'
  for lane in 0 1; do
    for stage in s1 s2; do
      case $stage in
        s1) registers='e|x|y|z' ;;
        s2) registers='e|x|y|z|r2|z2' ;;
      esac
      pattern="^ *(SDFH|DFFHQN)x[0-9]+_ASAP7_75t_R +\\\\u_proc\\.u_pass2\\.g_lane\\[$lane\\]\\.u_lane\\.${stage}_($registers)\\[[0-9]+\\]_reg "
      mapfile -t flops < <(grep -E "$pattern" "$out/sim_netlist.v" | awk '{print $2}' | sort -V)
      [ "${#flops[@]}" -gt 0 ] || stop "no operand flops of lane $lane, stage $stage in $netlist"
      gate="\\u_proc.u_pass2.g_lane[$lane].u_lane.u_gate_$stage.u_icg"
      grep -qF "$gate " "$out/sim_netlist.v" || stop "no clock gate $gate in $netlist"
      operands=$(printf 'u_bench.dut.%s .QN, ' "${flops[@]}")
      echo "  isolation_stage #(.NAME(\"lane $lane, $stage\"), .WIDTH(${#flops[@]})) u_lane${lane}_$stage ("
      echo "    .clk(clk),"
      echo "    .enable(u_bench.dut.$gate .ENA),"
      echo "    .operands({${operands%, }}));"
    done
  done
  echo 'endmodule'
  cat <<'EOF'

module isolation_stage #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] operands
);
  real              from_ns;
  real              to_ns;
  int               loaded;
  int               empty;
  int               changes;
  bit               started;
  logic             was_enabled;
  logic [WIDTH-1:0] previous;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      from_ns = 0.0;
      to_ns = 0.0;
    end
  end

  // Sampled at the falling edge, when the last rising edge has settled and the gate's enable
  // already holds its value for the next one.
  always @(negedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      if (started && was_enabled) begin
        loaded++;
      end else if (started) begin
        empty++;
        if (operands != previous) begin
          changes++;
          if (changes <= 3) begin
            $display("ISOLATION %s: operands changed without a cell at %0.1f ns", NAME, $realtime);
          end
        end
      end
      started = 1;
    end
    was_enabled = enable;
    previous = operands;
  end

  final begin
    $display("ISOLATION %s: %0d cycles with a cell, %0d without, %0d operand changes without a cell (%0d flops)",
             NAME, loaded, empty, changes, WIDTH);
  end
endmodule
EOF
} > "$probe"

# BUILD
verilator --binary --timing --timescale 1ns/1ps --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --top-module isolation_tb \
  -Mdir "$out/obj" "$probe" "${bench_files[@]}" "$out/sim_netlist.v" \
  models/fakeram_256x128.sv models/fakeram7_64x256.sv "${cell_models[@]}" > "$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -10 >&2 || true; stop "Verilator build failed, see $out/build.log"; }

# PARTIAL LOAD WINDOW
# The first run gives the window, and the second counts within it. The bench seeds itself,
# so both runs are the same.
log="$out/partial.log"
timeout 1800 "$out/obj/Visolation_tb" +test=partial "+period_ns=$period_ns" > "$log" 2>&1 || stop "partial run stopped, see $log"
grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || stop "the partial run does not pass on the netlist, see $log"
from=$(awk '$1 == "FIGURE" && $2 == "partial_start_ns" {print $3}' "$log")
to=$(awk '$1 == "FIGURE" && $2 == "partial_end_ns" {print $3}' "$log")
[ -n "$from" ] && [ -n "$to" ] || stop "no FIGURE partial_start_ns and partial_end_ns in $log"

log="$out/partial.window.log"
timeout 1800 "$out/obj/Visolation_tb" +test=partial "+period_ns=$period_ns" "+window_from_ns=$from" "+window_to_ns=$to" \
  > "$log" 2>&1 || stop "partial run over the window stopped, see $log"

# RESULT
echo "partial-load window $from to $to ns on $design"
awk -v file="$log" '
  /^ISOLATION .*cycles with a cell/ {
    stages++
    print
    if ($5 == 0 || $10 == 0) incomplete = 1
    if ($4 == "s1:") empty += $10
    changes += $12
  }
  /^ISOLATION .*changed without a cell/ { print }
  END {
    if (stages != 4) { print "operand_isolation: cannot run: " stages " of 4 stages counted, see " file > "/dev/stderr"; exit 2 }
    if (incomplete) { print "operand_isolation: cannot run: a stage never ran both with and without a cell" > "/dev/stderr"; exit 2 }
    printf "%d empty lane-cycles in both lanes\n", empty
    printf "operand_isolation %d 0 %s\n", changes, changes == 0 ? "PASS" : "FAIL"
    exit changes == 0 ? 0 : 1
  }' "$log" | tee "$out/operand_isolation.rpt"
