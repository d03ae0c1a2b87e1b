#!/usr/bin/env bash
# Usage: scripts/hresetn_paths.sh [top file...], default the design of design.json
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/hresetn_paths
verdict=FAIL

finish() {
  echo "HRESETN_PATHS $verdict"
  [ "$verdict" = PASS ]
}
trap 'finish' EXIT

fail() {
  echo "hresetn_paths: $*"
  exit 1
}

# SOURCES
if [ $# -gt 0 ]; then
  top="$1"
  shift
  files=("$@")
else
  command -v jq > /dev/null || fail "jq not found"
  top=$(jq -r .top design.json) || fail "no top in design.json"
  mapfile -t files < <(jq -r '.files[]' design.json)
fi
[ ${#files[@]} -gt 0 ] || fail "no source files"
command -v yosys > /dev/null || fail "yosys not found"

# The clock gate cell and the SRAMs are black boxes.
libraries=(tests/cases/asap7_seq_cells.v models/fakeram_256x128.sv models/fakeram7_64x256.sv)
for file in "${files[@]}" "${libraries[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# CONE OF HRESETN
# The cone is followed through logic only. It stops at every flop, latch, clock gate and SRAM output, so
# what it reaches takes hresetn within one clock cycle.
mkdir -p "$out"
rm -f "$out"/*.txt
sequential='$ff,$dff,$adff,$sdff,$dffe,$adffe,$sdffe,$sdffce,$dffsr,$dffsre,$aldff,$aldffe,$dlatch,$adlatch,$dlatchsr'
# A clock gate is entered at its enable alone.
stop="-${sequential}[Q]:-ICGx1_ASAP7_75t_R[GCLK,SE,CLK]:-fakeram_256x128,fakeram7_64x256[rd_out]"
cat > "$out/cone.ys" <<EOF
read_verilog -lib ${libraries[0]}
read_verilog -sv -lib ${libraries[1]} ${libraries[2]}
read_slang --ignore-assertions --top $top ${files[*]}
hierarchy -check -top $top
proc
flatten
opt_clean
tee -q -o $out/port.txt select -list x:hresetn
tee -q -o $out/gates.txt select -list t:ICGx1_ASAP7_75t_R
tee -q -o $out/handshake.txt select -list t:\$*ff* t:\$*latch* %u c:*u_cfg_cdc.* c:*u_status_cdc.* %u %i
tee -q -o $out/gate_ends.txt select -list x:hresetn %co*:$stop t:ICGx1_ASAP7_75t_R %i
tee -q -o $out/flop_ends.txt select -list x:hresetn %co*:$stop t:\$*ff* t:\$*latch* %u %i
EOF
yosys -q -s "$out/cone.ys" -l "$out/yosys.log" > /dev/null 2>&1 || fail "yosys failed, see $out/yosys.log"
for list in port gates handshake gate_ends flop_ends; do
  [ -f "$out/$list.txt" ] || fail "yosys wrote no $list list, see $out/yosys.log"
done

# CHECKED ENDS
# An empty list would pass every design, so the port, the clock gates and both handshakes must be there.
grep -q 'hresetn$' "$out/port.txt" || fail "$top has no input hresetn"
gates=$(grep -c . "$out/gates.txt")
[ "$gates" -gt 0 ] || fail "no clock gate cell in $top"
for instance in u_cfg_cdc u_status_cdc; do
  grep -q "$instance\." "$out/handshake.txt" || fail "no flop in instance $instance"
done
echo "checked: $gates clock gate enables, $(grep -c . "$out/handshake.txt") handshake flops"

# OFFENDING ENDS
offences=0
while read -r cell; do
  echo "hresetn reaches the enable of ${cell#*/} (ENA)"
  offences=$((offences + 1))
done < "$out/gate_ends.txt"
while read -r cell; do
  name=${cell#*/}
  name=${name#\$driver\$}
  case "$name" in
    *u_hreset_sync.*) continue ;;
    *u_cfg_cdc.*|*u_status_cdc.*) ;;
    *) continue ;;
  esac
  echo "hresetn reaches the handshake flop $name"
  offences=$((offences + 1))
done < "$out/flop_ends.txt"

[ "$offences" -eq 0 ] || exit 1
verdict=PASS
