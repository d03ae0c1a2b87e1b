# USEFUL SKEW
# Each entry of USEFUL_SKEW names a clock pin and the arrival that it should get at SS, in ps
# against the mean register arrival of clk. A pin that is too early gets clock buffers in front
# of it, and a pin that is too late is moved up the tree, one buffer at a time.
set skew_buffer BUFx4_ASAP7_75t_R
set skew_report [open $reports/4_cts_useful_skew.rpt w]
puts $skew_report [format "%-48s %8s %8s %8s %6s" pin before target after steps]

proc mean_arrival {} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc clock_offset {name mean} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  return [sta::time_sta_ui [expr {$arrival - $mean}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set mean [mean_arrival]
set skew_count 0
set skew_nets {}
foreach entry $::env(USEFUL_SKEW) {
  lassign [split $entry =] name target
  set before [clock_offset $name $mean]
  set steps 0
  lassign [split $name /] inst_name term_name
  set cell [get_cells -quiet $inst_name]
  if {$cell eq ""} {
    utl::error FLW 210 "useful skew: no instance $inst_name"
  }
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm $term_name]
  set offset $before
  while {$offset < $target - 5.0 && $steps < 4} {
    incr skew_count
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $skew_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name skew_buffer_$skew_count -net_name skew_net_$skew_count
    lappend skew_nets [$iterm getNet]
    estimate_parasitics -placement
    set offset [clock_offset $name $mean]
    incr steps
  }
  while {$offset > $target + 5.0 && $steps < 4} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    set offset [clock_offset $name $mean]
    incr steps
  }
  puts $skew_report [format "%-48s %8.1f %8.1f %8.1f %6d" $name $before $target $offset $steps]
  if {abs($offset - $target) > 15.0} {
    utl::warn FLW 211 "useful skew: $name ends at [format %.1f $offset] ps against $target ps"
  }
}

# The new nets are data nets to the resizer, which removed such buffers as redundant in a trial,
# so they are marked as clock and held with their buffers. A held net takes no further buffer,
# so this comes after every move.
foreach skew_net $skew_nets {
  $skew_net setSigType CLOCK
  $skew_net setDoNotTouch 1
  foreach candidate [$skew_net getITerms] {
    if {[$candidate isOutputSignal]} {
      [$candidate getInst] setDoNotTouch 1
    }
  }
}

# CLOCK GATE FLAVOUR
# The resizer does not swap the gate that owns an enable endpoint, and the SLVT gate's setup is
# about 40 ps shorter at SS. Gates whose enable misses the setup margin take it, at the same footprint.
estimate_parasitics -placement
set gate_swaps 0
foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R || ref_name =~ ICG*_ASAP7_75t_L"] {
  set paths [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max -scenes slow]
  if {![llength $paths] || [sta::time_sta_ui [[lindex $paths 0] slack]] >= $::env(SETUP_SLACK_MARGIN)} {
    continue
  }
  regsub {_(R|L)$} [get_property $gate ref_name] _SL master
  replace_cell $gate [lindex [get_lib_cells */$master] 0]
  puts $skew_report [format "%-48s %s" [get_full_name $gate] "clock gate to $master"]
  incr gate_swaps
}
puts "CTS: $gate_swaps clock gates swapped to SLVT for their enables"
close $skew_report

# REPAIR AFTER THE SKEW
# A swapped master leaves the wire estimates stale, so they are made again first.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
foreach {line count} [regexp -all -inline {Inserted ([0-9]+) hold buffers} [repair_hold]] {
  incr hold_buffers $count
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/4_cts.odb
puts "CTS: useful skew on [llength $::env(USEFUL_SKEW)] pins, database written again"

report_slack_table $reports/4_cts_timing.rpt
report_electrical $reports/4_cts_electrical.rpt
report_area $reports/4_cts_area.rpt
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} > $reports/4_cts_setup_worst.rpt
report_checks -scenes fast -path_delay min -fields {slew capacitance fanout} > $reports/4_cts_hold_worst.rpt
puts "CTS: $hold_buffers hold buffers in all, [expr {[llength [$block getInsts]] - $instances}] cells added by repair"
