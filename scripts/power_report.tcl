proc stop {message} {
  puts "POWER ERROR: $message"
  exit 2
}

foreach name {POWER_DESIGN POWER_LIBS POWER_LEFS POWER_SDC POWER_SAIF POWER_SCOPE POWER_WINDOW POWER_FROM_NS POWER_TO_NS POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
suppress_message STA 1212
set window $::env(POWER_WINDOW)

# LIBRARIES AND DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design csu_top
}

# PARASITICS AND CONSTRAINTS
# Extracted parasitics only exist for a routed database, which always has its tree, so the
# clocks are propagated and the tree's own slews reach the clock pins.
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
}
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

if {$spef ne ""} {
  read_spef $spef
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      missing names partial]} {
    stop "cannot read the parasitic annotation:\n$annotation"
  }
  # A driver without a load (an unused flop output) has no wire, so only loaded ones count.
  set loaded {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial > 0} {
    stop "[llength $loaded] loaded drivers without and $partial with partial parasitics in $spef: [lrange $loaded 0 4]"
  }
  set parasitics "parasitics from [file tail $spef]"
} else {
  set parasitics "no parasitics"
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
tee -variable activity {report_activity_annotation}
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $activity] {
  if {$source eq "unannotated"} {
    incr unannotated $count
  } else {
    incr annotated $count
  }
}
if {$annotated == 0} {
  stop "no pin took activity from $::env(POWER_SAIF):\n$activity"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# POWER BY GROUP
# OpenSTA counts a cell whose outputs are all clocks (tree buffers, clock gates) as Clock, and
# the flops' own clock pins as Sequential.
tee -variable report {report_power -digits 6}
set columns {internal switching leakage total}
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    stop "no $group line in the power report:\n$report"
  }
  foreach column $columns {
    dict set groups $group $column [expr {1000.0 * [set $column]}]
  }
}
foreach column $columns {
  dict set groups Cells $column [expr {[dict get $groups Total $column] - [dict get $groups Macro $column] \
    - [dict get $groups Pad $column]}]
}

# WINDOW REPORT
# The period is rounded to whole picoseconds to keep the error of the unit conversion out of the
# cycle count.
set from $::env(POWER_FROM_NS)
set to $::env(POWER_TO_NS)
set period_ns [expr {round(1e12 * [sta::time_ui_sta [get_property [get_clocks clk] period]]) / 1000.0}]
set output [open $::env(POWER_REPORT) w]
puts $output "window     $window, $from to $to ns ([expr {round(($to - $from) / $period_ns)}] cycles of clk)"
puts $output "design     $design, $parasitics, TT"
puts $output "activity   [format %.1f $coverage]% of pins annotated from [file tail $::env(POWER_SAIF)]"
puts $output ""
puts $output [format "%-40s %10s %10s %10s %10s" "group (mW)" internal switching leakage total]
set rows {
  Clock         "clock tree and clock gates"
  Sequential    "registers"
  Combinational "combinational logic"
  Cells         "standard cells"
  Macro         "SRAMs, typical-only Liberty (estimate)"
}
foreach {group label} $rows {
  set values [lmap column $columns {format %.3f [dict get $groups $group $column]}]
  puts $output [format "%-40s %10s %10s %10s %10s" $label {*}$values]
}
close $output

puts [format "POWER %s cells_mw %.4f macros_mw %.4f annotated_pct %.1f" $window \
  [dict get $groups Cells total] [dict get $groups Macro total] $coverage]
