# Hold requirement of the block's inputs, as a time after the clock edge at the block pin, for the
# integration notes (Ports and budgets). One corner a session (CORNER=slow or fast), on the delivered
# netlist, SPEF and functional SDC in build/<top>/views. Every input delay of an interface is set to
# 0 at the clock pin, so the worst hold slack of an input, negated, is how long after the pin edge the
# input must stay stable. The SDC's hold uncertainty and derates stay in.
# Prints one line an interface: "INPUT_HOLD corner interface clock requirement_ps worst_port
# timed_ports of ports", followed by the inputs without a hold path (inputs that the design
# does not read, such as the byte address bits). Exits 2 when it cannot run, or when no input of an
# interface has a hold path.

proc stop {message} {
  puts "input_hold: cannot run: $message"
  exit 2
}

foreach name {CORNER BUILD_DIR TOP TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  stop "CORNER is $corner, not slow or fast"
}
set top $::env(TOP)
set views $::env(BUILD_DIR)/views

# The views hold the functional SDC under the file name of its source.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "csu_func.sdc"}]
set sdc $views/[file tail $func_sdc]
foreach file [list $views/$top.v $views/${top}_$corner.spef $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $sdc

set interfaces {
  "AHB inputs"               hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  "cell_data, cell_valid"    clk  {cell_valid cell_data[*]}
  "sub_ready"                clk  {sub_ready}
}

foreach {name clock patterns} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    stop "no port matches $patterns"
  }
  set_input_delay -min 0 -clock $clock $ports
  set worst ""
  set worst_port ""
  set untimed {}
  foreach port $ports {
    set paths [find_timing_paths -from $port -path_delay min]
    if {![llength $paths]} {
      lappend untimed [get_full_name $port]
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  if {$worst eq ""} {
    stop "no input of $name has a hold path"
  }
  set timed [expr {[llength $ports] - [llength $untimed]}]
  puts [format "INPUT_HOLD %s {%s} %s %.1f %s %d of %d; without a hold path: %s" $corner $name $clock \
    [expr {-$worst}] $worst_port $timed [llength $ports] [join $untimed " "]]
}
