source [file join [file dirname [info script]] .. .. flow setup.tcl]

foreach name {FIRST_RUN_ODB FUNC_SDC SETUP_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 200 "$name is not set"
  }
}
set input $::env(FIRST_RUN_ODB)
set spef [expr {[info exists ::env(FIRST_RUN_SPEF)] ? $::env(FIRST_RUN_SPEF) : ""}]
foreach file [concat $input $spef] {
  if {![file readable $file]} {
    utl::error FLW 201 "cannot read $file"
  }
}

# DESIGN AND CONSTRAINTS
set start [clock seconds]
load_design $input
set block [ord::get_db_block]

# Before the tree the clock ports drive every sink on one net, and propagating that estimate
# would be meaningless, so the clocks of such a database stay ideal.
set ::clock_tree_built 1
foreach port {clk hclk} {
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 16} {
    set ::clock_tree_built 0
  }
}
read_constraints $::env(FUNC_SDC)

# PARASITICS
if {$spef ne ""} {
  read_spef -corner slow $spef
  set parasitics "from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "FIRST RUN: design ready after [expr {[clock seconds] - $start}] s"

# PATH CLASSES
# Instance prefixes of the flat netlist, first match wins. The walkers hold the list pointers.
set prefixes {
  u_store.u_walk1.* "list walk"
  u_store.u_walk2.* "list walk"
  u_proc.u_pass1.*  "pass-1 accumulate"
  u_proc.u_split.*  "split decision"
  u_proc.u_pass2.*  "moment lanes"
}
set classes {"port paths" "list walk" "pass-1 accumulate" "split decision" "moment lanes" control
  "clock gates" crossings}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return "port paths"
  }
  set master [[[$pin instance] cell] name]
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {$master eq "fakeram_256x128"} {
    return "list walk"
  }
  set name [get_full_name [$pin instance]]
  foreach {pattern class} $::prefixes {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return control
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Late arrival at SS of the clock edge at the register or SRAM that launches from an output pin
proc launch_arrival {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  set vertex [lindex [$clock_pin vertices] 0]
  set arrival 0.0
  dict for {key latency} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
    lassign $key clock corner edge
    if {$corner eq "slow"} {
      set arrival [expr {[[sta::find_clock $clock] time $edge] + $latency}]
    }
  }
  return $arrival
}

# SETUP AT SS
# Path ends live only until the next search, so every end is read in this one pass. An
# endpoint can end paths of both clocks, and only its worst path is kept.
set margin $::env(SETUP_SLACK_MARGIN)
set ends [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin] {
  set slack [ps [$path_end slack]]
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  if {[dict exists $ends $end_name] && [dict get $ends $end_name slack] <= $slack} {
    continue
  }

  set start_path [[$path_end path] start_path]
  set start_pin [$start_path pin]
  set start_class [pin_class $start_pin]
  set end_class [pin_class $end_pin]
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [$path_end target_clk]]
  if {$start_class eq "port paths" || [$end_pin is_top_level_port]} {
    set class "port paths"
  } elseif {[$path_end is_path_delay] && $launch ne $capture} {
    set class crossings
  } else {
    set class $end_class
  }

  # Cell and wire delay of the data path, from the launching clock pin or the input port on
  set last [ps [expr {[$start_pin is_top_level_port] ? [$start_path arrival] : [launch_arrival $start_pin]}]]
  set cells 0.0
  set wires 0.0
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    set time [ps [$point arrival]]
    if {[$pin is_top_level_port]} {
      if {[sta::pin_direction $pin] eq "output"} {
        set wires [expr {$wires + $time - $last}]
      }
    } elseif {[sta::pin_direction $pin] eq "output"} {
      set cells [expr {$cells + $time - $last}]
      incr stages
    } else {
      set wires [expr {$wires + $time - $last}]
    }
    set last $time
  }
  if {![$start_pin is_top_level_port]} {
    incr stages -1
  }

  dict set ends $end_name [dict create slack $slack class $class start [get_full_name $start_pin] \
    start_class $start_class stages $stages cells $cells wires $wires]
}
puts "FIRST RUN: [dict size $ends] endpoints under $margin ps after [expr {[clock seconds] - $start}] s"

# PORT REGISTERS
# The same figure as the clocks item of sign-off: the clock pins captured from input ports
# (delay limits aside) and those that launch to output ports, against the mean arrival of
# every register of their clock. This is an analysis report, and sign-off stays the check.
proc port_family {name} {
  switch -regexp -- $name {
    {^cell_}  {return "cell stream"}
    {^sub_}   {return "subcluster records"}
    {^scan_}  {return scan}
    {^h}      {return AHB}
  }
  return other
}

set families [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict lappend families [port_family [get_full_name $port]] $port
}
set port_registers [dict create]
dict for {family ports} $families {
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
      if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
        dict set port_registers [get_full_name [[$path_end target_clk_path] pin]] $family 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set port_registers [get_full_name $pin] $family 1
    }
  }
}

# Sign-off's window is 5% of the period, and at least 30 ps. The release's periods give the
# window that release 1.3 was signed off against.
set release_periods {clk 1000 hclk 2500}
set arrivals {}
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    continue
  }
  set mean [ps [dict get $means slow]]
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set release_window [expr {max(0.05 * [dict get $release_periods $clock], 30.0)}]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $port_registers $pin_name]} {
      continue
    }
    set offset [expr {[ps [dict get $corners slow]] - $mean}]
    foreach family [dict keys [dict get $port_registers $pin_name]] {
      dict lappend offsets $family $offset
    }
    dict lappend offsets all $offset
  }
  lappend arrivals [list $clock $mean $period $window [dict get $release_periods $clock] $release_window $offsets]
}

# REPORT
proc outside {values window} {
  return [llength [lmap value $values {expr {abs($value) > $window ? 1 : [continue]}}]]
}

proc class_table {report title ends classes limit reference} {
  puts $report "\n$title"
  puts $report [format "%-18s %9s %10s %12s" class endpoints "worst (ps)" "total (ps)"]
  set all 0
  set all_total 0.0
  foreach class $classes {
    set slacks [lsort -real [lmap {name end} $ends {
      expr {[dict get $end class] eq $class && [dict get $end slack] < $limit ? [dict get $end slack] : [continue]}
    }]]
    set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {$slack - $reference}}]]
    set worst [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0]] : "-"}]
    puts $report [format "%-18s %9d %10s %12.1f" $class [llength $slacks] $worst $total]
    incr all [llength $slacks]
    set all_total [expr {$all_total + $total}]
  }
  puts $report [format "%-18s %9d %10s %12.1f" all $all "" $all_total]
}

set rpt_file $::env(BUILD_DIR)/reports/first_run.rpt
set report [open $rpt_file w]
puts $report "Setup at SS of [file tail $input] with [file tail $::env(FUNC_SDC)]"
puts $report [format "clk %.0f ps, hclk %.0f ps, parasitics %s, clocks %s" \
  [get_property [get_clocks clk] period] [get_property [get_clocks hclk] period] $parasitics \
  [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}]]

class_table $report "Failing endpoints by class (total is the negative slack)" $ends $classes 0 0
class_table $report "Endpoints under the $margin ps margin by class (total is the shortfall to the margin)" \
  $ends $classes $margin $margin

puts $report "\nFailing endpoints by class of endpoint (rows) and startpoint (columns)"
set starts {"port paths" "list walk" "pass-1 accumulate" "split decision" "moment lanes" control}
set labels {port list pass-1 split moment control}
puts $report [format "%-18s[string repeat " %8s" [llength $labels]]" "" {*}$labels]
foreach class $classes {
  set counts [lmap start_class $starts {
    llength [lmap {name end} $ends {
      expr {[dict get $end class] eq $class && [dict get $end start_class] eq $start_class
        && [dict get $end slack] < 0 ? 1 : [continue]}
    }]
  }]
  puts $report [format "%-18s[string repeat " %8d" [llength $counts]]" $class {*}$counts]
}

puts $report "\nWorst three endpoints of each class under the margin"
puts $report "Stages count the cells between the launching pin and the endpoint. Cell and wire shares are of the data path delay."
foreach class $classes {
  set worst [lsort -real -index 1 [lmap {name end} $ends {
    expr {[dict get $end class] eq $class ? [list $name [dict get $end slack]] : [continue]}
  }]]
  if {![llength $worst]} {
    continue
  }
  puts $report "\n$class"
  puts $report [format "  %9s %6s %6s %6s  %s" "slack" stages cells wires "endpoint / startpoint (class)"]
  foreach pair [lrange $worst 0 2] {
    set end [dict get $ends [lindex $pair 0]]
    set path [expr {[dict get $end cells] + [dict get $end wires]}]
    set share [expr {$path > 0 ? 100.0 * [dict get $end cells] / $path : 0.0}]
    puts $report [format "  %9.1f %6d %5.0f%% %5.0f%%  %s" [dict get $end slack] [dict get $end stages] \
      $share [expr {$path > 0 ? 100.0 - $share : 0.0}] [lindex $pair 0]]
    puts $report [format "  %9s %6s %6s %6s  %s (%s)" "" "" "" "" [dict get $end start] [dict get $end start_class]]
  }
}

puts $report "\nPort registers against the mean register arrival of their clock at SS (ps)"
if {![llength $arrivals]} {
  puts $report "No figure: the clocks are ideal in this database."
}
foreach entry $arrivals {
  lassign $entry clock mean period window release_period release_window offsets
  puts $report [format "\n%s, mean arrival %.1f; window +-%.1f at %.0f ps and +-%.1f at the release's %.0f ps" \
    $clock $mean $window $period $release_window $release_period]
  puts $report [format "%-20s %9s %8s %8s %8s %9s %9s" ports registers min mean max outside release]
  foreach family [concat [lsort [lsearch -all -inline -not [dict keys $offsets] all]] all] {
    set values [dict get $offsets $family]
    puts $report [format "%-20s %9d %8.1f %8.1f %8.1f %9d %9d" $family [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [outside $values $window] [outside $values $release_window]]
  }
}
close $report

# SUMMARY
set failing [lmap {name end} $ends {expr {[dict get $end slack] < 0 ? [dict get $end slack] : [continue]}}]
set worst [expr {[llength $failing] ? [format %.1f [tcl::mathfunc::min {*}$failing]] : "none"}]
puts [format "FIRST RUN: %d endpoints fail, worst %s ps, total %.1f ps; %d under the %s ps margin" \
  [llength $failing] $worst [tcl::mathop::+ 0.0 {*}$failing] [dict size $ends] $margin]
foreach class $classes {
  set slacks [lmap {name end} $ends {
    expr {[dict get $end class] eq $class && [dict get $end slack] < 0 ? [dict get $end slack] : [continue]}
  }]
  if {[llength $slacks]} {
    puts [format "FIRST RUN: %-18s %6d failing, worst %8.1f ps" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}
foreach entry $arrivals {
  lassign $entry clock mean period window release_period release_window offsets
  set values [dict get $offsets all]
  set apart [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
  puts [format "FIRST RUN: %s port registers %d, furthest %.1f ps from the mean, %d outside +-%.1f, %d outside +-%.1f" \
    $clock [llength $values] $apart \
    [outside $values $window] $window [outside $values $release_window] $release_window]
}
puts "FIRST RUN: $rpt_file written after [expr {[clock seconds] - $start}] s"
