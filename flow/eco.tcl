source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_routed.tcl]

set start [clock seconds]
load_design $build/5_slew.odb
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

# Extraction reorders every wire it reads and drops the detailed router's patches. Each net's
# wiring is therefore copied aside first and put back once the parasitics are read, and the
# extracted RC network is removed from the database again.
proc extract {spef} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend kept $net $copy
    }
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  foreach {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  $block destroyParasitics [$block getNets]
}

extract $build/5_eco_before.spef
report_slack_table $reports/5_eco_before_timing.rpt
set electrical_before [report_routed_electrical $reports/5_eco_before_electrical.rpt]

proc worst_slack {corner check} {
  set worst [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
# Hold is repaired to 5 ps, because flat timing at the top can read hold inside a block a few ps
# worse than the block alone. Run 008 left detailed routing with 0.3 ps on a scan input.
set hold_target 5.0
# Setup is brought to the 20 ps margin of the earlier repairs where a faster flavour can do it.
set setup_target 20.0

# STATE BEFORE THE EDITS
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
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

# An instance keeps its pins if its master is unchanged or has the same size and pin shapes.
proc same_pins {inst master_name} {
  set master [$inst getMaster]
  if {[$master getName] eq $master_name} {
    return 1
  }
  set old [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] == [$old getWidth] && [pin_shapes $master] eq [pin_shapes $old]}]
}

proc cells {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill [$inst getMaster]]} {
      dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $result
}

proc fill {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill [$inst getMaster]]} {
      dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $result
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [cells]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# THRESHOLD SWAPS
# The kit's three flavours of a cell differ in the implant alone, with the same size and pin
# shapes, which each swap checks, so a swap needs no new wire. Swaps are made without the
# resizer's repair commands, because those call the global router back on every swap, and with
# no routing state in the session that call crashed (signal 11 in GlobalRouter::addDirtyNet,
# run 006). The extracted parasitics stay valid across a swap.
proc flavour_of {name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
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

# A path also runs through the clock tree, which stays as it is.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc endpoint_slack {endpoint corner check} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  set worst [find_timing_paths -to $object -scenes $corner -path_delay $check -group_path_count 1]
  if {![llength $worst]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}

# Failing endpoints, each with the cells of its worst path, nearest the endpoint first (the
# order in which the path lists its pins). Path ends are invalid after the next timing update,
# so every name is read out at once.
proc failing_paths {corner check target} {
  set result {}
  foreach path_end [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target] {
    set path [$path_end path]
    set names {}
    foreach pin [$path pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        lappend names [get_full_name $cell]
      }
    }
    lappend result [get_full_name [$path pin]] $names
  }
  return $result
}

# Moves cells one flavour along steps until each endpoint passes. A swap stays only if the
# endpoint gains and the other check's worst slack falls no lower than the floor.
proc swap_along_paths {corner check target steps guard_corner guard_check} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set paths [failing_paths $corner $check $target]
    if {![llength $paths]} {
      break
    }
    set floor [expr {min(0.0, [worst_slack $guard_corner $guard_check])}]
    foreach {endpoint names} $paths {
      set slack [endpoint_slack $endpoint $corner $check]
      foreach name $names {
        if {$slack >= $target} {
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
          continue
        }
        set old [lindex [flavour_of [[$inst getMaster] getName]] 1]
        if {$old eq "" || ![dict exists $steps $old] || ![swap_flavour $inst [dict get $steps $old]]} {
          continue
        }
        set gained [endpoint_slack $endpoint $corner $check]
        if {$gained <= $slack || [worst_slack $guard_corner $guard_check] < $floor} {
          swap_flavour $inst $old
          continue
        }
        set slack $gained
        incr swaps
      }
    }
  }
  return $swaps
}

# POWER RECOVERY
# Combinational cells move one flavour slower (SL to L, then L to R) where every path through them
# keeps 60 ps of setup. A cell on a path that then ends below 20 ps goes back, nearest the endpoint
# first, until no path ends below 20 ps or below the block's worst slack before the swaps. A
# swapped driver of a pin over its slew or capacitance limit goes back too, and a step that does
# not settle in 20 rounds is undone. Flops keep their flavour: with them the step from LVT to RVT
# left 10.5 ps on run 008 and was undone (runs/011). An RVT cell draws about a tenth less internal
# power than its LVT twin, and an LVT cell a quarter less than its SLVT twin, at the same size.
proc cell_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_cell {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    return {}
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc recover_power {margin guard floor} {
  set block [ord::get_db_block]
  set kept 0
  foreach {from to} {SL L L R} {
    set swapped [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [is_fill $master] || [drives_clock $inst]
          || [lindex [flavour_of [$master getName]] 1] ne $from || [cell_setup_slack $inst] < $margin + $guard} {
        continue
      }
      dict set swapped [$inst getName] 1
    }
    dict for {name value} $swapped {
      swap_flavour [$block findInst $name] $to
    }
    set reverted 0
    for {set round 0} {$round < 20 && [worst_slack slow max] < $floor} {incr round} {
      foreach {endpoint names} [failing_paths slow max $margin] {
        foreach name [concat [endpoint_cell $endpoint] $names] {
          if {[dict exists $swapped $name]} {
            swap_flavour [$block findInst $name] $from
            dict unset swapped $name
            incr reverted
          }
        }
      }
    }
    tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver_name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $swapped $driver_name]} {
          swap_flavour [$block findInst $driver_name] $from
          dict unset swapped $driver_name
          incr reverted
        }
      }
    }
    if {[worst_slack slow max] < $floor} {
      puts "ECO: power recovery $from to $to left setup at [format %.1f [worst_slack slow max]] ps and is undone"
      dict for {name value} $swapped {
        swap_flavour [$block findInst $name] $from
      }
      incr reverted [dict size $swapped]
      set swapped [dict create]
    }
    puts "ECO: power recovery $from to $to, [expr {[dict size $swapped] + $reverted}] swapped, $reverted back"
    incr kept [dict size $swapped]
  }
  return $kept
}

set power_swaps [recover_power $setup_target 40.0 [expr {min($setup_target, $setup_before)}]]
puts "ECO: $power_swaps threshold swaps for power, setup [format %.1f [worst_slack slow max]] ps"

# Setup: one flavour faster, guarded by hold at the fast corner.
set setup_swaps [swap_along_paths slow max $setup_target {R L L SL} fast min]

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

# Hold: one flavour slower, guarded by setup at the slow corner.
set hold_swaps [swap_along_paths fast min $hold_target {SL L L R} slow max]
puts "ECO: $setup_swaps threshold swaps for setup, $slew_swaps for slew, $hold_swaps for hold"

# BUFFERS
# Only what the swaps left: a hold miss or an electrical violation.
set hold_left [worst_slack fast min]
set electrical_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: after swaps, setup [format %.1f [worst_slack slow max]] ps, hold [format %.1f $hold_left] ps,\
  $electrical_left slew and capacitance violations"
set rerouted 0
if {$hold_left < $hold_target || $electrical_left > 0} {
  # Fill and decap come out so that new and resized cells have room, and go back as the route
  # stage placed them. The filler placer gives every gap that the ECO left alone the same cells
  # as before, so only the fill around new and moved cells changes.
  set fill_before [fill]
  remove_fillers

  # The resizer's moves call the global router back, which needs an open incremental window.
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental

  # The resizer warns that it has no estimated parasitics (EST-0027), since they come from the
  # SPEF. New nets are timed without wire until the extraction after routing.
  if {$electrical_left > 0} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  if {$hold_left < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
  }

  # Legalize with every unchanged cell locked, so that only new and resized cells move.
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [same_pins $inst [lindex [dict get $cells_before $name] 0]]} {
      lappend status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst placement} $status {
    $inst setPlacementStatus $placement
  }

  # New cells, moved cells and cells whose pins differ from before
  set changed [dict create]
  dict for {name state} [cells] {
    if {![dict exists $cells_before $name]} {
      dict set changed $name 1
      continue
    }
    set before [dict get $cells_before $name]
    if {[lrange $before 1 2] ne [lrange $state 1 2] || ![same_pins [$block findInst $name] [lindex $before 0]]} {
      dict set changed $name 1
    }
  }

  set fill_cells {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {L R SL} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 68 "check_power_grid failed on $net after the ECO: $message"
    }
  }
  set fill_after [fill]
  set refilled 0
  dict for {name state} $fill_after {
    if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $state} {
      incr refilled
    }
  }
  puts "ECO: [dict size $changed] cells added or moved, $refilled fill cells placed anew"

  # A cell named in the reroute list stopped an earlier attempt's router with DRT-1231 (a pin
  # without an access point), on a net that the ECO did not touch. Its nets are routed again too.
  set reroute_cells [dict create]
  if {[file exists $::env(ECO_REROUTE)]} {
    set source [open $::env(ECO_REROUTE)]
    foreach name [split [string trim [read $source]] "\n"] {
      if {$name ne ""} {
        if {[$block findInst $name] eq "NULL"} {
          utl::error FLW 70 "no cell $name for the reroute list"
        }
        dict set reroute_cells $name 1
      }
    }
    close $source
  }
  puts "ECO: [dict size $reroute_cells] cells in the reroute list"

  # A net whose pins changed or moved loses its wire, and the router connects it again.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[dict exists $changed $cell] || [dict exists $reroute_cells $cell]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental
}

# DETAILED ROUTE
if {$rerouted > 0} {
  set_thread_count $::env(ROUTE_THREADS)
  set drt_log ""
  if {[catch {tee -variable drt_log [list detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
    if {![llength $pins]} {
      utl::error FLW 71 "detailed route stopped: $message"
    }
    set list [open $::env(ECO_REROUTE) a]
    foreach {line pin} $pins {
      puts $list [regsub {/[^/]+$} $pin {}]
    }
    close $list
    utl::error FLW 69 "detailed route stopped at [join [dict values $pins] {, }], whose cells join the reroute list"
  }
  set_thread_count $::env(NUM_THREADS)
  set counts [regexp -all -inline {Number of violations = [0-9]+} $drt_log]
  if {![llength $counts]} {
    utl::error FLW 67 "the detailed router reported no violation count"
  }
  puts "ECO: router violations by pass: [join [regexp -all -inline {[0-9]+} [join $counts]] {, }]"
  regexp {([0-9]+)$} [lindex $counts end] -> violations
  if {$violations != 0} {
    write_db $build/5_eco_violations.odb
    utl::error FLW 66 "$violations router violations after the ECO, see $reports/5_eco_drc.rpt"
  }

  # New and rerouted wires differ from the resizer's estimates, so the swaps run once more on
  # extracted parasitics. They change no wire, and the extraction stays valid.
  extract $build/5_eco_after.spef
  set setup_swaps [swap_along_paths slow max $setup_target {R L L SL} fast min]
  set hold_swaps [swap_along_paths fast min $hold_target {SL L L R} slow max]
  puts "ECO: after routing, $setup_swaps threshold swaps for setup, $hold_swaps for hold"
} else {
  file copy -force $build/5_eco_before.spef $build/5_eco_after.spef
}

# CHANGES
set swapped 0
set added 0
set cells_after [cells]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr swapped
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    utl::error FLW 64 "the ECO removed $name"
  }
}
puts "ECO: $swapped cells changed master, $added cells added, $rerouted nets routed again"

write_db $build/5_eco.odb

# REPORTS
report_slack_table $reports/5_eco_timing.rpt
report_routed_electrical $reports/5_eco_electrical.rpt
report_area $reports/5_eco_area.rpt
puts "ECO: done in [expr {[clock seconds] - $start}] s"
