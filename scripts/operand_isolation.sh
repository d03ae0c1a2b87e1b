#!/usr/bin/env bash
# Usage: scripts/operand_isolation.sh [netlist or .odb, default build/csu/final.v] [output folder, default build/checks/operand_isolation]
# DESIGN_JSON and BENCH_PERIOD_NS name another design's description and bench clock period
# (default design.json and 1.0).
set -euo pipefail

cd "$(dirname "$0")/.."
design="${1:-build/csu/final.v}"
out="${2:-build/checks/operand_isolation}"
jobs="${JOBS:-4}"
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

flops="$out/flops.txt"
awk '$1 ~ /^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_R$/ && $2 ~ /^\\/ { print $1, substr($2, 2) }' "$out/sim_netlist.v" > "$flops"
[ -s "$flops" ] || stop "no flops in $netlist"

# flop_outputs REGEX: the true output of every flop whose register name matches, one a line
flop_outputs() {
  grep -E "^[^ ]+ ($1)\$" "$flops" | sort -k2V | awk '{
    if ($1 ~ /QN|^SDF/) printf "~u_bench.dut.\\%s .QN\n", $2
    else printf "u_bench.dut.\\%s .Q\n", $2
  }'
}

# joined REGEX WHAT: sets concatenation and width to the matching flop outputs
joined() {
  local outputs list
  mapfile -t outputs < <(flop_outputs "$1")
  [ "${#outputs[@]}" -gt 0 ] || stop "no flops of $2 in $netlist"
  width=${#outputs[@]}
  list=$(printf '%s, ' "${outputs[@]}")
  concatenation="{${list%, }}"
}

# CELLS INTO PASS 2
# The walker's beat register drives pass 2's input. Bit 133 of a beat is b_valid, which the
# probe checks against the package. A beat is taken at the edge that advances pass 2's read
# pointer, so each lane's cells come from the beats themselves and from no clock gate enable.
pass2='u_proc[.]u_pass2[.]'
joined 'u_store[.]p2_valid_reg' "the pass-2 beat valid"
beat_valid=$concatenation
joined 'u_store[.]p2_beat\[133\]_reg' "the pass-2 beat's b_valid"
beat_b_valid=$concatenation
joined "${pass2}read_ptr\\[[0-9]+\\]_reg" "pass 2's read pointer"
read_pointer=$concatenation
pointer_width=$width

# OPERAND GROUPS
# Stage 1 loads at the edge that takes the beat, and stage 2 one edge later. The moment lane
# squares x, y and z in stage 1 and multiplies E by x, y, z, r2 and z2 in stage 2. The assignment
# multiplies a1_u and a1_w by the lane's copies of the cluster's delta_col and delta_row, and
# a2_col_term and a2_row_term hold the products. Synthesis names the sign flops of s2_x and s2_y
# after the product rows that they feed (ex_rows, ey_rows).
names=()
stages=()
expressions=()
widths=()
add_group() {
  joined "$4" "$1, $2"
  names+=("$1, $2")
  stages+=("$3")
  expressions+=("$concatenation")
  widths+=("$width")
}
for lane in 0 1; do
  lane_path="${pass2}g_lane\\[$lane\\][.]u_lane[.]"
  assign_path="${pass2}g_assign\\[$lane\\][.]"
  add_group "lane $lane" "s1 operands" 1 "${lane_path}s1_(e|x|y|z)\\[[0-9]+\\]_reg"
  add_group "lane $lane" "s2 operands" 2 "${lane_path}(s2_(e|x|y|z|r2|z2)|ex_rows|ey_rows)\\[[0-9]+\\]_reg"
  add_group "lane $lane" "a1_u and a1_w" 1 "${assign_path}a1_(u|w)\\[[0-9]+\\]_reg"
  add_group "lane $lane" "cluster deltas" 1 "${assign_path}a1_delta_(col|row)\\[[0-9]+\\]_reg"
  add_group "lane $lane" "a2 products" 2 "${assign_path}a2_(col|row)_term\\[[0-9]+\\]_reg"
done
groups=${#names[@]}

# PROBE
probe="$out/isolation_tb.sv"
{
  cat <<EOF
\`timescale 1ns/1ps
module isolation_tb;
  import csu_pkg::*;

  csu_tb u_bench ();

  localparam int GROUPS = $groups;

  wire clk = u_bench.dut.clk;
  wire rst_n = u_bench.dut.rst_n;
  wire beat_valid = $beat_valid;
  wire beat_b_valid = $beat_b_valid;
  wire [$((pointer_width - 1)):0] read_pointer = $read_pointer;
EOF
  for ((group = 0; group < groups; group++)); do
    echo "  wire [$((widths[group] - 1)):0] operands_$group = ${expressions[group]};"
    echo "  logic [$((widths[group] - 1)):0] before_$group;"
  done
  cat <<'EOF'

  real        from_ns;
  real        to_ns;
  string      names [GROUPS];
  int         stages [GROUPS];
  int         lanes [GROUPS];
  int         widths [GROUPS];
  bit         queue [$];
  logic [1:0] entered_1;       // lanes given a cell at the last edge
  logic [1:0] entered_2;       // lanes given a cell at the edge before
  logic [7:0] last_pointer;
  int         beats;
  int         lost;
  int         loaded [GROUPS];
  int         empty [GROUPS];
  int         changes [GROUPS];

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      from_ns = 0.0;
      to_ns = 0.0;
    end
    if ($bits(desc_t) + 2 * $bits(cell_t) != 133) begin
      $fatal(1, "ISOLATION b_valid is not bit 133 of beat_t");
    end
EOF
  for ((group = 0; group < groups; group++)); do
    echo "    names[$group] = \"${names[group]}\";"
    echo "    stages[$group] = ${stages[group]};"
    echo "    lanes[$group] = ${names[group]:5:1};"
    echo "    widths[$group] = ${widths[group]};"
  done
  echo '  end'
  echo
  echo '  always @(negedge clk) begin'
  echo '    track_beats();'
  echo '    if ($realtime >= from_ns && $realtime < to_ns) begin'
  for ((group = 0; group < groups; group++)); do
    echo "      note($group, operands_$group != before_$group);"
  done
  echo '    end'
  for ((group = 0; group < groups; group++)); do
    echo "    before_$group = operands_$group;"
  done
  echo '  end'
  cat <<'EOF'

  // Sampled at the falling edge, when the last rising edge has settled. The beat on the walker's
  // register now is written at the next rising edge, so it joins the queue after the take.
  task automatic track_beats();
    entered_2 = entered_1;
    entered_1 = '0;
    if (!rst_n) begin
      queue.delete();
    end else if (8'(read_pointer) != last_pointer) begin
      if (queue.size() == 0) begin
        lost++;
      end else begin
        entered_1 = {queue.pop_front(), 1'b1};
        beats++;
      end
    end
    if (rst_n && beat_valid) begin
      queue.push_back(beat_b_valid);
    end
    last_pointer = 8'(read_pointer);
  endtask

  task automatic note(int group, bit changed);
    bit with_cell;
    with_cell = stages[group] == 1 ? entered_1[lanes[group]] : entered_2[lanes[group]];
    if (with_cell) begin
      loaded[group]++;
    end else begin
      empty[group]++;
      if (changed) begin
        changes[group]++;
        if (changes[group] <= 3) begin
          $display("ISOLATION %s: operands changed without a cell at %0.1f ns", names[group], $realtime);
        end
      end
    end
  endtask

  final begin
    $display("ISOLATION beats taken %0d, takes without a beat %0d", beats, lost);
    for (int group = 0; group < GROUPS; group++) begin
      $display("ISOLATION %s: %0d cycles with a cell, %0d without, %0d operand changes without a cell (%0d flops)",
               names[group], loaded[group], empty[group], changes[group], widths[group]);
    end
  end
endmodule
EOF
} > "$probe"

# BUILD
verilator --binary --timing --timescale 1ns/1ps --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --top-module isolation_tb \
  -Mdir "$out/obj" rtl/csu_pkg.sv "$probe" "${bench_files[@]}" "$out/sim_netlist.v" \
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
awk -v file="$log" -v groups="$groups" '
  /^ISOLATION beats taken/ {
    print
    tracked = 1
    lost = $NF
  }
  /^ISOLATION .*cycles with a cell/ {
    counted++
    print
    split(substr($0, index($0, ": ") + 2), count, " ")
    if (count[1] == 0 || count[6] == 0) incomplete = 1
    if ($0 ~ /s1 operands:/) empty[$3] += count[6]
    changes += count[8]
  }
  /^ISOLATION .*changed without a cell/ { print }
  END {
    if (!tracked || counted != groups) { print "operand_isolation: cannot run: " counted " of " groups " groups counted, see " file > "/dev/stderr"; exit 2 }
    if (lost > 0) { print "operand_isolation: cannot run: the beat queue lost step, see " file > "/dev/stderr"; exit 2 }
    if (incomplete) { print "operand_isolation: cannot run: a group never ran both with and without a cell" > "/dev/stderr"; exit 2 }
    printf "empty cycles: lane 0 %d, lane 1 %d\n", empty["0,"], empty["1,"]
    printf "operand_isolation %d 0 %s\n", changes, changes == 0 ? "PASS" : "FAIL"
    exit changes == 0 ? 0 : 1
  }' "$log" | tee "$out/operand_isolation.rpt"
