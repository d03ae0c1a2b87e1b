source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_routed.tcl]

set start [clock seconds]
load_design $build/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# PARASITICS
# Extracted as sign-off extracts them: the platform's rules, with the kit's cut resistances,
# which the rules leave out.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract $build/5_eco_before.spef
report_slack_table $reports/5_eco_before_timing.rpt
set electrical_before [report_routed_electrical $reports/5_eco_before_electrical.rpt]

# The ECO runs only where sign-off would fail: a negative slack at either corner or an
# electrical violation.
proc worst_slack {corner check} {
  set worst [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1]
  if {![llength $worst]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0} {
  puts "ECO: nothing to repair (setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps)"
  write_db $build/5_eco.odb
  file copy -force $reports/5_eco_before_timing.rpt $reports/5_eco_timing.rpt
  file copy -force $reports/5_eco_before_electrical.rpt $reports/5_eco_electrical.rpt
  file copy -force $build/5_eco_before.spef $build/5_eco_after.spef
  report_area $reports/5_eco_area.rpt
  puts "ECO: done in [expr {[clock seconds] - $start}] s"
  exit
}

# THRESHOLD SWAPS
# Rerouting the block after new buffers made the router take up every net again (2.7 million
# markers in its first pass, run 006), so this ECO changes no wire. It only swaps cells among
# the kit's three threshold flavours, whose layouts differ in the implant alone: the same size
# and the same pin shapes, which each swap checks.
proc flavour_of {name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Swaps an instance to another flavour. Returns 1 if it was swapped.
proc swap_flavour {inst flavour} {
  set master [$inst getMaster]
  set parts [flavour_of [$master getName]]
  if {![llength $parts] || [lindex $parts 1] eq $flavour} {
    return 0
  }
  set target [[ord::get_db] findMaster "[lindex $parts 0]$flavour"]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]
      || [pin_shapes $target] ne [pin_shapes $master]} {
    return 0
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$target getName]] 0]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $lib_cell
  return 1
}

proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}
set masters_before [masters]

# Setup: threshold swaps only, with every other move of the repair switched off.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Slew: the driver of each pin over its limit goes to the fastest flavour.
# The pins come from the violator list that the electrical report wrote above.
set slew_swaps 0
set slew_pins {}
set source [open $reports/5_eco_before_electrical_violators.rpt]
set section ""
foreach line [split [read $source] \n] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {$section eq "slew" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $source
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 65 "slew violator $name is neither a pin nor a port"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      incr slew_swaps [swap_flavour $inst SL]
    }
  }
}

# Hold: along each path that misses hold at the fast corner, combinational cells go one flavour
# slower, nearest the endpoint first, while the block's worst setup slack stays at zero or more.
set slower {SL L L R}
set hold_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0.002]
  if {![llength $ends]} {
    break
  }
  foreach path_end $ends {
    set endpoint [get_full_name [[$path_end path] pin]]
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set parts [flavour_of [[$inst getMaster] getName]]
      if {![llength $parts] || [lindex $parts 1] eq "R"} {
        continue
      }
      set old [lindex $parts 1]
      if {![swap_flavour $inst [dict get $slower $old]]} {
        continue
      }
      if {[worst_slack slow max] < 0} {
        swap_flavour $inst $old
        continue
      }
      incr hold_swaps
      if {[worst_slack fast min] >= 0} {
        break
      }
    }
  }
}

# Every change must be a swap of flavour.
set swapped 0
dict for {name master} [masters] {
  if {![dict exists $masters_before $name]} {
    utl::error FLW 62 "the ECO added $name"
  }
  set before [dict get $masters_before $name]
  if {$before ne $master} {
    if {[lindex [flavour_of $before] 0] eq "" || [lindex [flavour_of $before] 0] ne [lindex [flavour_of $master] 0]} {
      utl::error FLW 63 "the ECO changed $name from $before to $master, not only its flavour"
    }
    incr swapped
  }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  utl::error FLW 64 "the ECO removed cells"
}
puts "ECO: $swapped cells swapped to another threshold flavour ($slew_swaps for slew, $hold_swaps for hold), no wire changed"

write_db $build/5_eco.odb
file copy -force $build/5_eco_before.spef $build/5_eco_after.spef

# REPORTS
report_slack_table $reports/5_eco_timing.rpt
report_routed_electrical $reports/5_eco_electrical.rpt
report_area $reports/5_eco_area.rpt
puts "ECO: done in [expr {[clock seconds] - $start}] s"
