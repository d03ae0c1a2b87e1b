source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set start [clock seconds]
load_design $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# GLOBAL ROUTE
# M8 and M9 carry only the grid. With 0.25 on every layer the first routes put 36% of M2 and
# under 1% of M7 to use, and overflow took three extra passes to clear. Derating M2 and M3
# harder moves a quarter of the M2 wiring up to M4 and M5 and needs fewer passes.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

# The router writes its congestion report only when overflow is left, and prints its table
# only for a full route.
set congestion $reports/5_route_congestion.rpt
file delete $congestion
tee -variable grt_log [list global_route -congestion_report_file $congestion -allow_congestion -verbose]
set overflow 0
regexp -line {^Total\s.*\s([0-9]+)\s*$} $grt_log -> overflow
puts "ROUTE: global route overflow $overflow after [expr {[clock seconds] - $start}] s"
if {$overflow != 0 || [file exists $congestion]} {
  write_db $build/5_route_congested.odb
  utl::error FLW 50 "global route overflows ($overflow), see $congestion"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_slack_table $reports/5_grt_pre_repair_timing.rpt
set instances [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set added [expr {[llength [$block getInsts]] - $instances}]
puts "ROUTE: $added cells added on global routes"
if {[file exists $congestion]} {
  write_db $build/5_route_congested.odb
  utl::error FLW 51 "global route overflows after repair, see $congestion"
}
estimate_parasitics -global_routing
report_slack_table $reports/5_grt_timing.rpt
report_area $reports/5_grt_area.rpt

# FILL
# Fill and decap go in before detailed routing, because decap placed after it can break
# spacing to M1 wires. Every row is filled and the taps stay. The filler placer matches each
# gap to its neighbours' threshold implant, so all three flavours are offered.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/5_grt.odb
puts "GRT: done in [expr {[clock seconds] - $start}] s"
