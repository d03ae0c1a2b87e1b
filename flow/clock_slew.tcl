# Sign-off checks the slew at every register clock pin at TT, a corner that the flow's repairs do not
# load. A net with a pin over the limit first gets a faster flavour of its driver, which keeps the
# footprint and the pins, so no wire changes. Where the driver has no faster flavour left, the pins
# over the limit get a buffer of the driver's type at their centre, and the nets are routed again.
# The stage works on the routed database, ahead of the ECO stage's timing repair.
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
read_db $build/5_route.odb
source [file join [file dirname [info script]] extract.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract $build/5_route.spef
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
set swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach entry [slow_clock_pins $limit] {
    lassign $entry pin slew
    puts $output [format "round %d  %-60s %6.1f ps" $round [get_full_name $pin] $slew]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
        dict set drivers $inst 1
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour
    set swapped ${base}_ASAP7_75t_[dict get $faster $flavour]
    $inst swapMaster [[ord::get_db] findMaster $swapped]
    puts $output "round $round  [$inst getName] $master -> $swapped"
    puts "SLEW: [$inst getName] $master -> $swapped"
    incr swaps
  }
}

# BUFFERS
# The pins that the swaps left, by net. Each net's slow pins move to a new buffer of the driver's
# type at their centre, which the legalizer places with every other cell locked. Where the driver is
# a buffer, the new one is its twin on the same input net, so the pins keep the tree's depth. A
# buffer in series would add its delay to their arrival, and on the record port registers that broke
# sign-off's 50 ps limit on port register skew (run 024's working layout).
set groups [dict create]
foreach entry [slow_clock_pins $limit] {
  lassign $entry pin slew
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set buffers {}
if {[dict size $groups]} {
  set fill_cells {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {L R SL} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  set index 0
  dict for {net pins} $groups {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $units}]
    set y [expr {$y / [llength $pins] / $units}]
    # odb keeps the escaped name of a net with brackets, so the nets are kept as objects.
    set leaf_net [sta::sta_to_db_net [get_nets $net]]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[string match BUF* $master] && [llength $inputs] == 1} {
      set input_term [sta::sta_to_db_pin $inputs]
      set parent_net [$input_term getNet]
      set twin [odb::dbInst_create $block [$driver_inst getMaster] clkslew_buf_$index]
      set twin_net [odb::dbNet_create $block clkslew_net_$index]
      $twin_net setSigType CLOCK
      [$twin findITerm [[$input_term getMTerm] getName]] connect $parent_net
      [$twin findITerm [[[sta::sta_to_db_pin $driver] getMTerm] getName]] connect $twin_net
      foreach pin $pins {
        set load [sta::sta_to_db_pin $pin]
        $load disconnect
        $load connect $twin_net
      }
      $twin setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $twin setPlacementStatus PLACED
      set kind "twin of [get_full_name [get_cells -of_objects $driver]]"
      lappend touched $leaf_net $parent_net $twin_net
    } else {
      # The resizer appends a number to the names given.
      insert_buffer -buffer_cell [get_lib_cells */$master] -net [get_nets $net] -load_pins $pins \
        -location [list $x $y] -buffer_name clkslew_buf_$index -net_name clkslew_net_$index
      set kind "in series"
      lappend touched $leaf_net
    }
    puts $output [format "buffer %d %s at (%.2f, %.2f) um for %d pins of %s, %s" $index $master $x $y [llength $pins] $net $kind]
    puts [format "SLEW: buffer %d %s at (%.2f, %.2f) um for %d pins of %s, %s" $index $master $x $y [llength $pins] $net $kind]
    incr index
  }

  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      lappend status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      lappend buffers [$inst getName]
    }
  }
  if {[llength $buffers] != $index} {
    utl::error FLW 78 "[llength $buffers] new cells for $index buffers"
  }
  detailed_placement
  foreach {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
      utl::error FLW 74 "check_power_grid failed on $supply after the buffers: $message"
    }
  }

  # A cell in the reroute list stopped an earlier attempt's router with DRT-1231 (a pin without an
  # access point), as in the ECO stage. Its nets are routed again too.
  if {[file exists $::env(SLEW_REROUTE)]} {
    set source [open $::env(SLEW_REROUTE)]
    foreach name [split [string trim [read $source]] "\n"] {
      if {$name eq ""} {
        continue
      }
      set cell [$block findInst $name]
      if {$cell eq "NULL"} {
        utl::error FLW 79 "no cell $name for the reroute list"
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
    close $source
  }

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  set drt_log ""
  if {[catch {tee -variable drt_log [list detailed_route -output_drc $reports/5_slew_drc.rpt -verbose 1]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
    if {![llength $pins]} {
      utl::error FLW 75 "detailed route stopped: $message"
    }
    set list [open $::env(SLEW_REROUTE) a]
    foreach {line pin} $pins {
      puts $list [regsub {/[^/]+$} $pin {}]
    }
    close $list
    utl::error FLW 80 "detailed route stopped at [join [dict values $pins] {, }], whose cells join the reroute list"
  }
  set_thread_count $::env(NUM_THREADS)
  set counts [regexp -all -inline {Number of violations = [0-9]+} $drt_log]
  if {![llength $counts]} {
    utl::error FLW 76 "the detailed router reported no violation count"
  }
  puts "SLEW: router violations by pass: [join [regexp -all -inline {[0-9]+} [join $counts]] {, }]"
  regexp {([0-9]+)$} [lindex $counts end] -> violations
  if {$violations != 0} {
    utl::error FLW 77 "$violations router violations after the buffers, see $reports/5_slew_drc.rpt"
  }
  extract $build/5_slew.spef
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
puts [format "SLEW: %d flavour swaps, %d buffers; worst register clock slew at TT %.2f ps (limit %.1f ps)" $swaps [llength $buffers] $worst $limit]

write_db $build/5_slew.odb
puts "SLEW: done in [expr {[clock seconds] - $start}] s"
