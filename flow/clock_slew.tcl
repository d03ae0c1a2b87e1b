# Sign-off checks the slew at every register clock pin at TT, a corner that the flow's repairs do not
# load. A net with a pin over the limit gets a faster flavour of its driver, which keeps the footprint
# and the pins, so no wire changes.
set start [clock seconds]
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# TECHNOLOGY, CELLS AND MACROS AT TT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# DESIGN
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $build/5_eco_after.spef
set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_LIMIT)

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

# SWAPS
set faster {R L L SL}
set output [open $reports/5_slew.rpt w]
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach entry [slow_clock_pins $limit] {
    lassign $entry pin slew
    puts $output [format "round %d  %-60s %6.1f ps" $round [get_full_name $pin] $slew]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
      utl::error FLW 72 "no faster flavour of $master for [$inst getName]"
    }
    set swapped ${base}_ASAP7_75t_[dict get $faster $flavour]
    $inst swapMaster [[ord::get_db] findMaster $swapped]
    puts $output "round $round  [$inst getName] $master -> $swapped"
    puts "SLEW: [$inst getName] $master -> $swapped"
  }
}

# RESULT
set left [slow_clock_pins $limit]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts $output [format "worst register clock slew at TT %.2f ps, limit %.1f ps, %d pins over" $worst $limit [llength $left]]
close $output
if {[llength $left]} {
  utl::error FLW 73 "[llength $left] register clock pins over $limit ps at TT after the swaps, see $reports/5_slew.rpt"
}
puts [format "SLEW: worst register clock slew at TT %.2f ps (limit %.1f ps)" $worst $limit]

write_db $build/5_slew.odb
puts "SLEW: done in [expr {[clock seconds] - $start}] s"
