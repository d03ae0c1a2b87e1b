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
# buffered here with the case analysis lifted, for the shift mode. buffer_ports skips an input
# under case analysis, so the port's single buffer is inserted by hand first. The shift SDC
# holds the scan flops' SE pins behind it, which leaves the port and that buffer timed.
unset_case_analysis [get_ports scan_en]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell [lindex $::env(BUFFER_CELL) 0] -net [get_nets scan_en] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered \
  -location [list [microns [$pin_box xMin]] [microns [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]]]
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
# Buffers are of the flops' LVT flavour. The builder takes the root buffer for every branch above
# the sink clusters as well, about 1,150 of its 1,800 buffers. A smaller root buffer saves power
# but takes the utilization below its target (runs/011). The tree gets no non-default rule,
# because repair_timing on a tree that carries one can stop with ODB-0445. Dummy loads are left
# out, so that every clock buffer drives a register or a gate. The builder balances the gated
# branches against the free ones with delay buffers of its own.
estimate_parasitics -placement
set buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "CTS: tree built after [expr {[clock seconds] - $start}] s"

# MACRO CLOCK BUFFERS
# Each macro hangs on the ungated part of the clk tree, tapped at the nearest sink pin (a clock
# gate, a flop or a buffer) and followed by a short chain of BUFx4 at its own clock pin. The
# chain's length brings the macro to the registers' mean arrival less its advance
# (MACRO_CLOCK_ADVANCE), and its last stage keeps the 25 fF pin off the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set mean_arrival [dict get $means slow]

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

# Chains tap a net within 80 um of the pin, where the cost is the arrival error plus 0.5 ps a
# micron of wire. The first chains assume 30 ps a stage. The chains load the tree, so the lengths
# are then corrected up to three times, each time against the registers' mean as it now is.
set wire_weight [sta::time_ui_sta 0.5]
set tap_reach [ord::microns_to_dbu 80.0]
set advances [dict create {*}[string map {= " "} $::env(MACRO_CLOCK_ADVANCE)]]
proc choose_tap {iterm target stage_delay} {
  global taps tap_reach wire_weight
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$reach > $tap_reach} {
      continue
    }
    set stages [expr {max(1, round(($target - $arrival) / $stage_delay))}]
    set cost [expr {abs($arrival + $stages * $stage_delay - $target) + [microns $reach] * $wire_weight}]
    if {$best eq "" || $cost < [lindex $best end]} {
      set best [list $net [microns $reach] $stages $arrival $cost]
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no ungated net of clk within reach of [[$iterm getInst] getName]"
  }
  return [lrange $best 0 end-1]
}

proc chain_delay {name} {
  sta::worst_slack_cmd max
  regsub -all {[^A-Za-z0-9]+} [regsub {\.u_ram\.u_ram$} $name ""] _ short
  set input [::clock_arrival::at_vertex [lindex [[get_pins ${short}_clkbuf1/A] vertices] 0] rise]
  set output [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
  return [expr {[dict get $output clk slow] - [dict get $input clk slow]}]
}

set targets [dict create]
set macro_masters [dict create]
set chains [dict create]
dict for {name entry} $macro_clocks {
  lassign $entry iterm original
  set master [[[$iterm getInst] getMaster] getName]
  if {![dict exists $advances $master]} {
    utl::error FLW 41 "MACRO_CLOCK_ADVANCE gives no advance for $master"
  }
  dict set macro_masters $name $master
  set target [expr {$mean_arrival - [sta::time_ui_sta [dict get $advances $master]]}]
  dict set targets $name $target
  lassign [choose_tap $iterm $target [sta::time_ui_sta 30]] tap distance stages arrival
  build_chain $name $iterm $tap $stages
  dict set chains $name [list $iterm $tap $distance $stages $arrival]
}

proc update_targets {} {
  global targets advances macro_masters
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  dict for {name master} $macro_masters {
    dict set targets $name [expr {[dict get $means slow] - [sta::time_ui_sta [dict get $advances $master]]}]
  }
}

for {set pass 0} {$pass < 3} {incr pass} {
  refresh_clocks
  update_targets
  set changed 0
  dict for {name chain} $chains {
    lassign $chain iterm tap distance stages arrival
    set offset [macro_offset $name [dict get $targets $name]]
    set per_stage [expr {[chain_delay $name] / $stages}]
    set length [expr {max(1, $stages - round($offset / $per_stage))}]
    if {$length != $stages} {
      remove_chain $iterm
      build_chain $name $iterm $tap $length
      dict set chains $name [list $iterm $tap $distance $length $arrival]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
refresh_clocks
update_targets
set macro_report [open $reports/4_cts_macro_clocks.rpt w]
puts $macro_report [format "%-44s %-36s %9s %7s %12s" macro "tapped net" "tap (um)" stages "offset (ps)"]
dict for {name chain} $chains {
  lassign $chain iterm tap distance stages arrival
  puts $macro_report [format "%-44s %-36s %9.1f %7d %12.1f" $name [$tap getName] $distance $stages \
    [sta::time_sta_ui [macro_offset $name [dict get $targets $name]]]]
}
close $macro_report

# The tree moved no cell, but its buffers are placed on top of logic.
detailed_placement
estimate_parasitics -placement

# SCAN ORDER BY CLOCK ARRIVAL
# The chains take one clock gate's registers after another, and a hop into a gate whose branch
# arrives later misses hold by the skew. Within each stretch of a chain that stays inside one
# 16 um box, the runs of one gate are put in falling order of their fast-corner arrival, so
# that those hops go from a later branch to an earlier one. The first and last run of each
# chain and the hclk head of chain 0 keep their places, so lengths, ends and parity stay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Next flop of a chain from a scan output net, through any buffers that repair put on the hop
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set fast_arrivals [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    dict set fast_arrivals $inst [dict get [lindex [dict values $arrivals] 0] fast]
  }
}
proc fast_arrival {inst} {
  return [dict get $::fast_arrivals $inst]
}

# A repair buffer left without loads goes, with any buffers ahead of it that then have none
proc remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc hop_length {a b} {
  lassign [$a getOrigin] xa ya
  lassign [$b getOrigin] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc rising_hops {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set launch [lindex $flops [expr {$i - 1}]]
    set capture [lindex $flops $i]
    if {[gate_of $launch] ne [gate_of $capture] && [fast_arrival $capture] > [fast_arrival $launch]} {
      incr count
    }
  }
  return $count
}

set box_limit [ord::microns_to_dbu 16.0]
set order_report [open $reports/4_cts_scan_order.rpt w]
puts $order_report [format "%-5s %6s %8s %14s %14s %12s %12s" chain flops windows "rising before" "rising after" "wire before" "wire after"]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set next [scan_successor $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set latch [$block findInst scan_lockup_latch]
  if {$chain == 0} {
    set net [[$latch findITerm Q] getNet]
    set head [llength $flops]
    while {[set next [scan_successor $net]] ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
  } else {
    set head 0
  }

  # Runs of one gate, then windows of runs inside one box
  set runs {}
  set run {}
  foreach inst [lrange $flops $head end] {
    if {[llength $run] && [gate_of $inst] ne [gate_of [lindex $run end]]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
  }
  lappend runs $run
  set windows {}
  set window {}
  foreach run [lrange $runs 1 end-1] {
    set candidate [concat {*}$window $run]
    set xs [lmap inst $candidate {lindex [$inst getOrigin] 0}]
    set ys [lmap inst $candidate {lindex [$inst getOrigin] 1}]
    if {[llength $window] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $box_limit \
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $box_limit)} {
      lappend windows $window
      set window {}
    }
    lappend window $run
  }
  if {[llength $window]} {
    lappend windows $window
  }
  set ordered [lindex $runs 0]
  foreach window $windows {
    set keyed [lmap run $window {
      set sum 0.0
      foreach inst $run {
        set sum [expr {$sum + [fast_arrival $inst]}]
      }
      list [expr {$sum / [llength $run]}] $run
    }]
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered {*}[lindex $entry 1]
    }
  }
  if {[llength $runs] > 1} {
    lappend ordered {*}[lindex $runs end]
  }
  set old [lrange $flops $head end]
  if {[llength $ordered] != [llength $old]} {
    utl::error FLW 42 "chain $chain: reordering gave [llength $ordered] flops for [llength $old]"
  }

  # Restitch from the first flop, whose scan input stays where it is
  set wire_before 0
  set wire_after 0
  for {set i 1} {$i < [llength $old]} {incr i} {
    incr wire_before [hop_length [lindex $old [expr {$i - 1}]] [lindex $old $i]]
    incr wire_after [hop_length [lindex $ordered [expr {$i - 1}]] [lindex $ordered $i]]
  }
  set rising_before [rising_hops $old]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set si [[lindex $ordered $i] findITerm SI]
    set net [$si getNet]
    $si disconnect
    remove_unloaded $net
  }
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    [[lindex $ordered $i] findITerm SI] connect [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
  }
  puts $order_report [format "%-5d %6d %8d %14d %14d %12.1f %12.1f" $chain [llength $flops] [llength $windows] \
    $rising_before [rising_hops $ordered] [microns $wire_before] [microns $wire_after]]
}
close $order_report
estimate_parasitics -placement
puts "CTS: scan chains ordered by clock arrival, see $reports/4_cts_scan_order.rpt"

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
set hold_buffers 0
foreach {line count} [regexp -all -inline {Inserted ([0-9]+) hold buffers} [repair_hold]] {
  incr hold_buffers $count
}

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
