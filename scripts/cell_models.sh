# The kit ships behavioural models for its RVT cells only. LVT and SLVT cells share their
# function, so a run-time copy of the netlist names the RVT model for every flavour.
cell_model_dir="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
cell_models=()

# map_netlist NETLIST COPY [icarus|nonblocking|verilator]
map_netlist() {
  local netlist="$1" copy="$2" simulator="${3:-icarus}" missing
  if [ ! -d "$cell_model_dir" ]; then
    echo "cell models not found in $cell_model_dir (is FLOW_HOME set?)" >&2
    return 1
  fi
  if [ ! -f "$netlist" ]; then
    echo "netlist $netlist not found" >&2
    return 1
  fi

  # dff.v repeats modules of the SEQ file for tools without UDP support, so it stays out.
  # Verilator updates the kit's sequential UDPs at once, so a flop takes the new value of the
  # flop before it. It gets the sequential cells from tests/cases instead. Icarus does the same
  # where the capturing flop sits behind more clock-tree stages than the launching one (scan
  # chain 5 of run 008), so runs through the tree ask for those cells too (nonblocking).
  if [ "$simulator" = verilator ] || [ "$simulator" = nonblocking ]; then
    cell_models=("$cell_model_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.v "$cell_model_dir/empty.v" tests/cases/asap7_seq_cells.v)
  else
    cell_models=("$cell_model_dir"/asap7sc7p5t_*.v "$cell_model_dir/empty.v")
  fi
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$copy" || return 1

  missing=$(comm -23 \
    <(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_R\s' "$copy" | tr -d ' \t' | sort -u) \
    <(grep -hoE '^\s*module\s+[A-Za-z0-9_]+' "${cell_models[@]}" | awk '{print $2}' | sort -u))
  if [ -n "$missing" ]; then
    echo "no model for cells:" $missing >&2
    return 1
  fi
}
