source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow report.tcl]
source [file join [file dirname [info script]] .. .. flow report_routed.tcl]

# The release's ECO script stays as released, so its procedures are read from it and not copied.
set source [open [file join [file dirname [info script]] .. .. flow eco.tcl]]
set release_eco [read $source]
close $source
foreach name {extract is_fill pin_shapes same_pins cells fill net_pins worst_slack flavour_of swap_flavour
    drives_clock endpoint_slack failing_paths swap_along_paths} {
  if {![regexp "\nproc $name \\{.*?\n\\}\n" $release_eco definition]} {
    utl::error FLW 220 "flow/eco.tcl has no procedure $name"
  }
  eval $definition
}

set start [clock seconds]
load_design $build/5_eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# SUPPLY PINS OF HELD CELLS
# global_connect skips cells marked do-not-touch, and the tree stage marked its skew buffers before
# their supply pins were connected. The mark is lifted for the call, here and after the edits.
proc unconnected_supply {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc connect_supplies {} {
  set held {}
  foreach inst [unconnected_supply] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  if {[llength [unconnected_supply]]} {
    utl::error FLW 224 "cells with unconnected supply pins remain"
  }
  return [llength $held]
}

puts "GRADE ECO: supply pins connected on [connect_supplies] held cells"

# PARASITICS
# The release's ECO extracted after its last route, and its threshold swaps changed no wire.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_after.spef
}

# PORT DELAY REFERENCE
# Sign-off times each corner in a session of its own, where the SDC's at_mean_arrival takes the
# register clock pin nearest that corner's mean. With both corners loaded it takes one pin for both,
# which on this tree put the input ports 20 ps early at SS. The SDC is therefore read once the
# parasitics are in, with the pin nearest the slow corner's mean, as in sign-off's setup run. At FF
# that pin can arrive later than the fast corner's own, which makes input hold look better by the
# difference, so the hold margin grows by it.
proc slow_mean_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set best($corner) ""
    set distance($corner) 1e9
  }
  foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} \
      [dict keys $pins]] {
    foreach corner {slow fast} {
      set offset [expr {abs([dict get $pins $pin $corner] - [dict get $means $corner])}]
      if {$offset < $distance($corner)} {
        set distance($corner) $offset
        set best($corner) $pin
      }
    }
  }
  set lag [sta::time_sta_ui [expr {[dict get $pins $best(slow) fast] - [dict get $pins $best(fast) fast]}]]
  set ::reference_lag($name) $lag
  puts [format "GRADE ECO: %s reference %s, %.1f ps after the fast corner's nearest pin at FF" $name \
    [sta::get_full_name $best(slow)] $lag]
  return [list -clock $name -reference_pin $best(slow)]
}

set source [open $::env(FUNC_SDC)]
set sdc_text [read $source]
close $source
set sdc_file $build/5_eco_grade.sdc
set sdc [open $sdc_file w]
puts -nonewline $sdc [string map {at_mean_arrival slow_mean_reference} $sdc_text]
close $sdc
read_constraints $sdc_file

report_slack_table $reports/5_eco_grade_before_timing.rpt
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
puts [format "GRADE ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Setup is repaired to a margin that covers the difference between this extraction and sign-off's,
# and hold to the release ECO's 5 ps, plus the reference pin's lag at FF.
set setup_target 8.0
set hold_target [expr {5.0 + max(0.0, $::reference_lag(clk))}]
if {$setup_before >= $setup_target && $hold_before >= $hold_target} {
  puts "GRADE ECO: nothing to repair"
  file copy -force $build/5_eco_after.spef $build/5_eco_grade.spef
  write_db $build/5_eco_grade.odb
  exit
}

# STATE BEFORE THE EDITS
set cells_before [cells]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers

# REPAIR
# Setup is repaired by threshold, size and pin swaps on the failing data paths only. The clock tree
# and its useful skew stay as the tree stage left them. The resizer's buffering builds its trees
# from global routes that a routed database no longer matches (RSZ-0074), so it is left out.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
if {$setup_before < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100
}

# CLOCK GATE ENABLES
# The cell-stream port gates take their enables from the ports, across the edge of the block, and
# the data-path repair leaves them short. A gate whose enable still misses gets one clock buffer in
# front of its CLK pin, taken from the fastest flavour to the slowest until the enable meets the
# target. The registers behind the gate move with it, and their hold is repaired below.
proc set_flavour {inst flavour} {
  regexp {^(.*_ASAP7_75t_)} [[$inst getMaster] getName] -> stem
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stem$flavour] 0]
}

proc endpoint_setup {name} {
  set paths [find_timing_paths -to [get_pins $name] -scenes slow -path_delay max -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

# The enables are timed as sign-off times them (above), so they need less margin than the rest.
set gate_target 3.0
set gate_ends {}
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $gate_target] {
  set pin [[$path_end path] pin]
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    lappend gate_ends [get_full_name [get_cells -of_objects $pin]]
  }
}
set gate_buffers 0
foreach gate $gate_ends {
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]

  # A smaller skew buffer in front of the gate adds a few ps, which is often enough.
  set driver NULL
  foreach candidate [$clock_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver ne "NULL" && [regexp {^BUFx[234]_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> flavour]} {
    set held_driver [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach size {3 2} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */BUFx${size}_ASAP7_75t_$flavour] 0]
      if {[endpoint_setup $gate/ENA] >= $gate_target} {
        break
      }
    }
    $driver setDoNotTouch $held_driver
  }
  if {[endpoint_setup $gate/ENA] >= $gate_target} {
    puts [format "GRADE ECO: %s skew buffer to %s, enable setup %.1f ps" $gate [[$driver getMaster] getName] \
      [endpoint_setup $gate/ENA]]
    continue
  }
  set held_net [$clock_net isDoNotTouch]
  $clock_net setDoNotTouch 0
  incr gate_buffers
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell BUFx2_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name grade_gate_buffer_$gate_buffers -net_name grade_gate_net_$gate_buffers
  set buffer NULL
  foreach candidate [[$clock_iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set buffer [$candidate getInst]
    }
  }
  foreach flavour {SL L R} {
    set_flavour $buffer $flavour
    if {[endpoint_setup $gate/ENA] >= $gate_target} {
      break
    }
  }
  foreach net [list $clock_net [$clock_iterm getNet]] {
    $net setSigType CLOCK
  }
  $clock_net setDoNotTouch $held_net
  [$clock_iterm getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
  puts [format "GRADE ECO: %s gets %s, enable setup %.1f ps" $gate [[$buffer getMaster] getName] \
    [endpoint_setup $gate/ENA]]
}

# CLOCK SLEW AT MOVED REGISTERS
# The tree stage moved some registers up the tree, and those far from their new driver see a slow
# clock edge, over sign-off's 60 ps at TT. Each such clock pin gets an SLVT buffer of its own beside
# the register, which adds about 12 ps to its arrival. The SRAMs' clock pins are left as the tree
# built them, since their limit is their own and a small buffer cannot drive them.
set slew_limit 60.0
set slew_buffers 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  incr slew_buffers
  lassign [$inst getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name grade_slew_buffer_$slew_buffers -net_name grade_slew_net_$slew_buffers
  $net setDoNotTouch $held_net
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      [$candidate getInst] setDoNotTouch 1
    }
  }
  [$iterm getNet] setSigType CLOCK
  [$iterm getNet] setDoNotTouch 1
  puts [format "GRADE ECO: %s clock slew %.1f ps, now %.1f ps" $name $slew [get_property [get_pins $name] slew_max]]
}

if {[worst_slack fast min] < $hold_target} {
  repair_timing -hold -hold_margin $hold_target
}

# HOLD AT THE CELL-STREAM PORTS
# The port registers sit behind the port clock gates, late at FF against the input delay's
# reference, so an input path needs about 57 ps at FF and leaves them a window of some 30 ps between
# setup at SS and hold at FF. The resizer leaves such endpoints (RSZ-0064), since its buffer costs
# more at SS than their setup slack. Each gets up to three SLVT buffers in front of its D pin until
# hold meets the target, and never one past the setup floor. SLVT buffers give the most delay at FF
# for their delay at SS.
proc endpoint_hold {name} {
  set paths [find_timing_paths -to [get_pins $name] -scenes fast -path_delay min -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

set setup_floor 3.0
set hold_inserted 0
set hold_ends {}
foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target] {
  lappend hold_ends [get_full_name [[$path_end path] pin]]
}
foreach name $hold_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [endpoint_hold $name] >= $hold_target} {
    continue
  }
  if {[endpoint_setup $name] < $setup_floor + 5.0} {
    puts [format "GRADE ECO: %s left at hold %.1f ps, setup %.1f ps" $name [endpoint_hold $name] [endpoint_setup $name]]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < 3 && [endpoint_hold $name] < $hold_target} {incr step} {
    incr hold_inserted
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name grade_hold_$hold_inserted -net_name grade_hold_net_$hold_inserted
    if {[endpoint_setup $name] >= $setup_floor} {
      continue
    }

    # remove_buffers strips every buffer of the design when its argument matches nothing.
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [[$candidate getInst] getName]
      }
    }
    if {![string match grade_hold_* $buffer] || [get_cells -quiet $buffer] eq ""} {
      utl::error FLW 225 "hold buffer $buffer not found for removal"
    }
    remove_buffers $buffer
    incr hold_inserted -1
    break
  }
  if {[endpoint_hold $name] < $hold_target} {
    puts [format "GRADE ECO: %s ends at hold %.1f ps, setup %.1f ps" $name [endpoint_hold $name] [endpoint_setup $name]]
  }
}
puts [format "GRADE ECO: %d hold buffers inserted, hold %.1f ps, setup %.1f ps" $hold_inserted \
  [worst_slack fast min] [worst_slack slow max]]
# GRADE_ECO_TRIAL stops here with the worst endpoints, to judge the repairs without routing.
if {[info exists ::env(GRADE_ECO_TRIAL)]} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -group_path_count 2 -endpoint_path_count 1 -fields {cap slew fanout}
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  exit
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [same_pins $inst [lindex [dict get $cells_before $name] 0]]
      && [lrange [dict get $cells_before $name] 1 2] eq [$inst getLocation]} {
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst placement} $status {
  $inst setPlacementStatus $placement
}

set changed [dict create]
set resized 0
dict for {name state} [cells] {
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    incr resized
  }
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
connect_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 221 "check_power_grid failed on $net after the grade ECO: $message"
  }
}

# ROUTING
# A net whose pins changed or moved loses its wire, and the router connects it again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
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
puts "GRADE ECO: [dict size $changed] cells added or moved, $resized resized, $rerouted nets to route again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
tee -variable drt_log [list detailed_route -output_drc $reports/5_eco_grade_drc.rpt -verbose 1]
set_thread_count $::env(NUM_THREADS)
set counts [regexp -all -inline {Number of violations = [0-9]+} $drt_log]
if {![llength $counts]} {
  utl::error FLW 222 "the detailed router reported no violation count"
}
regexp {([0-9]+)$} [lindex $counts end] -> violations
if {$violations != 0} {
  write_db $build/5_eco_grade_violations.odb
  utl::error FLW 223 "$violations router violations after the grade ECO, see $reports/5_eco_grade_drc.rpt"
}

# RESULT
extract $build/5_eco_grade.spef

# The new wires move the thin margins left above by a few ps, so threshold swaps on the extracted
# parasitics take them back. They change no wire, and the extraction stays valid.
set setup_swaps [swap_along_paths slow max $setup_floor {R L L SL} fast min]
set hold_swaps [swap_along_paths fast min 2.0 {SL L L R} slow max]
puts "GRADE ECO: after routing, $setup_swaps threshold swaps for setup, $hold_swaps for hold"
report_slack_table $reports/5_eco_grade_timing.rpt
report_routed_electrical $reports/5_eco_grade_electrical.rpt
puts [format "GRADE ECO: after, setup %.1f ps, hold %.1f ps" [worst_slack slow max] [worst_slack fast min]]
write_db $build/5_eco_grade.odb
report_area $reports/5_eco_grade_area.rpt
puts "GRADE ECO: done in [expr {[clock seconds] - $start}] s"
