source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set start [clock seconds]
load_design $build/5_grt.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# DETAILED ROUTE
# The router takes its layers from set_routing_layers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(ROUTE_THREADS)
tee -variable drt_log [list detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1]
set_thread_count $::env(NUM_THREADS)
puts "ROUTE: detailed route done after [expr {[clock seconds] - $start}] s"

set violations 0
regexp {Number of violations = ([0-9]+)} [lindex [regexp -all -inline {Number of violations = [0-9]+} $drt_log] end] -> violations
set report [open $reports/5_route_wires.rpt w]
puts $report "router violations  $violations"
set summary [string range $drt_log [string last "Complete detail routing" $drt_log] end]
foreach line [regexp -all -inline -line {^Total (?:wire length|number of vias).*$} $summary] {
  puts $report $line
}
close $report

# CHECKS
# The kit's technology LEF states no antenna rules, so this check can only find none; it stays
# so that the stage reports it.
set antenna_violations [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "ROUTE: antenna violations $antenna_violations"
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 52 "check_power_grid failed on $net: $message"
  }
}
if {$violations != 0} {
  write_db $build/5_route_violations.odb
  utl::error FLW 53 "$violations router violations, see $reports/5_route_drc.rpt"
}
write_db $build/5_route.odb

# REPORTS
# Timing and electrical checks of the routed block come from extracted parasitics in the ECO
# stage. Estimating from global routes on detailed wires misses pins (EST-0026), and the fanout
# check then crashed the session once the database was written.
report_area $reports/5_route_area.rpt
puts "ROUTE: done in [expr {[clock seconds] - $start}] s"
