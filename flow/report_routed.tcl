# ELECTRICAL, ROUTED
# Neither the kit's Liberty nor the SDC sets a fanout limit, and OpenSTA's fanout count crashed
# (signal 11) on the globally routed database of run 006, with and without its fill cells, so
# the routed stages count slew and capacitance only.
proc report_routed_electrical {file} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set report [open $file w]
  puts $report "max slew violations         $slew"
  puts $report "max capacitance violations  $cap"
  puts $report "max fanout violations       no limit in the Liberty or the SDC"
  close $report
  puts "ELECTRICAL: $slew slew, $cap capacitance violations"
  report_check_types -max_slew -max_capacitance -violators > [file rootname $file]_violators.rpt
  return [expr {$slew + $cap}]
}
