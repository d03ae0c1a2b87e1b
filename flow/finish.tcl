source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_routed.tcl]

set start [clock seconds]
load_design $::env(FINAL_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def

set physical {}
foreach master_name {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach flavour {L R SL} {
    lappend physical ${master_name}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical $build/final.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/final.lef

# EXTRACTION
# ASAP7 has one set of rules, so both corners read the same extracted parasitics. The rules
# hold no via resistance, so the cuts get the kit's values, as sign-off gives them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {slow fast} {
  write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
puts "FINAL: extracted after [expr {[clock seconds] - $start}] s"

# REPORTS
report_slack_table $reports/6_final_timing.rpt
report_clock_tree $reports/6_final_clock.rpt
report_routed_electrical $reports/6_final_electrical.rpt
report_area $reports/6_final_area.rpt
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -group_path_count 5 > $reports/6_final_setup_worst.rpt
report_checks -scenes fast -path_delay min -fields {slew capacitance fanout} -group_path_count 5 > $reports/6_final_hold_worst.rpt

# Cells of each master, for the check of the GDS
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set report [open $reports/6_final_masters.txt w]
foreach master_name [lsort [dict keys $counts]] {
  puts $report "$master_name [dict get $counts $master_name]"
}
close $report
puts "FINAL: done in [expr {[clock seconds] - $start}] s"
