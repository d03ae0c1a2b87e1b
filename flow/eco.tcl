source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_routed.tcl]

set start [clock seconds]
load_design $build/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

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

# An ECO reroutes the block, so it runs only where sign-off would fail: a negative slack at
# either corner or an electrical violation.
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

# Connections of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# REPAIR
remove_fillers
set pins_before [net_pins]
set masters_before [cell_masters]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
tee -variable hold_log [list repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)]
set hold_buffers 0
regexp {Inserted ([0-9]+) hold buffers} $hold_log -> hold_buffers

# Only new and resized cells move. The others are locked around the legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations [dict create]
foreach inst $changed {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires go on every net whose connections changed or whose cells moved.
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] new or resized cells, $hold_buffers hold buffers, [dict size $touched] nets to reroute"

set congestion $reports/5_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion

# FILL AND ROUTE
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# A rerouted block can stop with DRT-1231 on pins of nets that were not touched. Their wires
# are removed as well and the router runs once more.
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set drt_log ""
  set failed [catch {
    tee -variable drt_log [list detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$drt_log $message"]
  if {$attempt == 2 || ![llength $pins]} {
    utl::error FLW 60 "detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
set_thread_count $::env(NUM_THREADS)

set violations 0
regexp {Number of violations = ([0-9]+)} [lindex [regexp -all -inline {Number of violations = [0-9]+} $drt_log] end] -> violations
global_connect
if {$violations != 0} {
  write_db $build/5_eco_violations.odb
  utl::error FLW 61 "$violations router violations after the ECO, see $reports/5_eco_drc.rpt"
}
write_db $build/5_eco.odb
puts "ECO: routed after [expr {[clock seconds] - $start}] s"

# REPORTS
extract $build/5_eco_after.spef
report_slack_table $reports/5_eco_timing.rpt
report_routed_electrical $reports/5_eco_electrical.rpt
report_area $reports/5_eco_area.rpt
puts "ECO: done in [expr {[clock seconds] - $start}] s"
