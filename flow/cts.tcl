source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set start [clock seconds]
load_design $::env(CTS_INPUT)
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CLOCK GATES
# Each gate moves to the centre of its registers, so that its branch of the tree stays short.
# The enable wire grows instead, and the repair after the tree takes care of it.
set moved 0
set gate_report [open $reports/4_cts_gates.rpt w]
puts $gate_report [format "%-64s %8s %10s" gate sinks "moved (um)"]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$sum_x / $sinks - $width / 2}]
  set y [expr {$sum_y / $sinks - $height / 2}]
  set distance [expr {[microns [expr {abs($x - $x0) + abs($y - $y0)}]]}]
  puts $gate_report [format "%-64s %8d %10.1f" [$inst getName] $sinks $distance]
  $inst setLocation $x $y
  incr moved
}
close $gate_report
detailed_placement
puts "CTS: $moved clock gates moved to their registers"

# SCAN ENABLE
# Case analysis holds scan_en in this mode, so placement left its 16,500 loads on one net. It is
# buffered here with the case analysis lifted, for the shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
read_constraints $::env(FUNC_SDC)

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a branch of their own, balanced apart from the registers.
# Their clock pins are taken off the net here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
# Buffers are of the flops' LVT flavour. The tree gets no non-default rule, because repair_timing
# on a tree that carries one can stop with ODB-0445. Dummy loads are left out, so that every
# clock buffer drives a register or a gate. Levels are balanced across the clock gates, which
# otherwise leave the gated branches far later than the free ones.
estimate_parasitics -placement
set buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "CTS: tree built after [expr {[clock seconds] - $start}] s"

# MACRO CLOCK BUFFERS
# Each macro hangs on the ungated part of the clk tree, tapped at the nearest sink pin (a clock
# gate, a flop or a buffer) and followed by a short chain of BUFx4 at its own clock pin. The
# chain's length brings the macro to the registers' mean arrival, and its last stage keeps the
# 25 fF pin off the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set target [dict get $means slow]

proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set nets [concat $nets [ungated_nets $output]]
      }
    }
  }
  return $nets
}

# Slow-corner clock arrival at each sink pin of the ungated nets
set taps {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals clk slow]} {
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net $x $y [dict get $arrivals clk slow]]
    }
  }
}

# Chain of BUFx4 from a tap net to a macro's clock pin, placed at the pin
proc build_chain {name iterm tap stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu 2.0]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $margin : [$box xMax] + $margin}]
  regsub -all {[^A-Za-z0-9]+} [regsub {\.u_ram\.u_ram$} $name ""] _ short
  set input $tap
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${short}_clkbuf$stage]
    set output [odb::dbNet_create $block ${short}_clk$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $iterm connect $input
}

proc remove_chain {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The timer finds the new chains on the clock network only once the clocks are defined again.
proc refresh_clocks {} {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc macro_offset {name target} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
  return [expr {[dict get $arrivals clk slow] - $target}]
}

# The first chains assume 30 ps a stage. The stage delay seen on them then sets the final length.
set stage_delay [sta::time_ui_sta 30]
set wire_weight [sta::time_ui_sta 0.5]
set chains [dict create]
dict for {name entry} $macro_clocks {
  lassign $entry iterm original
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set stages [expr {max(1, round(($target - $arrival) / $stage_delay))}]
    set cost [expr {abs($arrival + $stages * $stage_delay - $target) + $distance * $wire_weight}]
    if {$best eq "" || $cost < $best_cost} {
      lassign [list $net $cost $distance $stages $arrival] best best_cost best_distance best_stages best_arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no ungated net of clk to feed $name"
  }
  build_chain $name $iterm $best $best_stages
  dict set chains $name [list $iterm $best $best_distance $best_stages $best_arrival]
}

refresh_clocks
set macro_report [open $reports/4_cts_macro_clocks.rpt w]
puts $macro_report [format "%-44s %-36s %9s %7s %12s" macro "tapped net" "tap (um)" stages "offset (ps)"]
dict for {name chain} $chains {
  lassign $chain iterm tap distance stages arrival
  set offset [macro_offset $name $target]
  set per_stage [expr {($offset + $target - $arrival) / $stages}]
  set stages [expr {max(1, $stages - round($offset / $per_stage))}]
  remove_chain $iterm
  build_chain $name $iterm $tap $stages
  dict set chains $name [list $iterm $tap $distance $stages $arrival]
}
refresh_clocks
dict for {name chain} $chains {
  lassign $chain iterm tap distance stages arrival
  puts $macro_report [format "%-44s %-36s %9.1f %7d %12.1f" $name [$tap getName] $distance $stages \
    [sta::time_sta_ui [macro_offset $name $target]]]
}
close $macro_report

# The tree moved no cell, but its buffers are placed on top of logic.
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean arrival once clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
report_slack_table $reports/4_cts_pre_repair_timing.rpt

# REPAIR
set instances [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# The kit's HB hold buffers are barred from synthesis by the *xp* pattern. Freed for hold repair, one
# of them replaces several plain buffers on the scan-in pins, which make up most of the hold fixes.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set hold_log [repair_hold $::env(HOLD_SLACK_MARGIN)]
set hold_buffers 0
regexp {Inserted ([0-9]+) hold buffers} $hold_log -> hold_buffers

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/4_cts.odb
puts "CTS: database written after [expr {[clock seconds] - $start}] s"

# REPORTS
report_slack_table $reports/4_cts_timing.rpt
report_clock_tree $reports/4_cts_clock.rpt
report_electrical $reports/4_cts_electrical.rpt
report_area $reports/4_cts_area.rpt
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} > $reports/4_cts_setup_worst.rpt
report_checks -scenes fast -path_delay min -fields {slew capacitance fanout} > $reports/4_cts_hold_worst.rpt
tee -quiet -file $reports/4_cts_tree.rpt {report_cts}
set added [expr {[llength [$block getInsts]] - $instances}]
puts "CTS: $hold_buffers hold buffers, $added cells added by repair, done in [expr {[clock seconds] - $start}] s"
