proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD_DIR build/csu]
set reports $build/reports
set input [setting CONGESTION_ODB $build/5_grt.odb]
file mkdir $reports
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The heat map reads the global router's grid, which a database does not keep, so the routes of
# the database's placement are made again with the layer settings of flow/grt.tcl.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion

# MAP
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/congestion.png
set csv $reports/congestion.csv
file delete $csv
gui::dump_heatmap Routing $csv
if {![file exists $csv]} {
  utl::error FLW 70 "no routing congestion map was written from $input"
}

# IN FRONT OF THE HISTOGRAM MACRO
# The macro's pins face west. The window is the 25 um of rows in front of its pin edge, over
# the macro's height.
set macro [$block findInst u_proc.u_hist.u_ram.u_ram]
if {$macro eq "NULL"} {
  utl::error FLW 71 "the histogram macro is not in $input"
}
set box [$macro getBBox]
set x1 [expr {[$box xMin] / double($dbu)}]
set x0 [expr {$x1 - 25.0}]
set y0 [expr {[$box yMin] / double($dbu)}]
set y1 [expr {[$box yMax] / double($dbu)}]

# Bins whose centre lies on a macro count the macro's blockages, so they are left out.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend macro_boxes [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
      [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
  }
}
proc on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      return 1
    }
  }
  return 0
}

set source [open $csv]
gets $source header
set front {}
set all {}
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 5} {
    utl::error FLW 72 "unreadable line in $csv: $line"
  }
  lassign $fields bx0 by0 bx1 by1 value
  set value [string trim $value]
  if {![string is double -strict $value]} {
    utl::error FLW 73 "unreadable value in $csv: $line"
  }
  if {[on_macro [expr {($bx0 + $bx1) / 2.0}] [expr {($by0 + $by1) / 2.0}] $macro_boxes]} {
    continue
  }
  lappend all $value
  if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
    lappend front $value
  }
}
close $source
if {![llength $front]} {
  utl::error FLW 74 "no congestion bins in front of the histogram macro"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc share_above {values limit} {
  set n 0
  foreach value $values {
    if {$value >= $limit} {
      incr n
    }
  }
  return [expr {100.0 * $n / [llength $values]}]
}
set report [open $reports/congestion_hist.rpt w]
puts $report "header             $header"
puts $report "window             x [format %.2f $x0] to [format %.2f $x1] um, y [format %.2f $y0] to [format %.2f $y1] um"
puts $report "bins in window     [llength $front]"
puts $report "usage in window    mean [format %.1f [mean $front]]%, max [format %.1f [tcl::mathfunc::max {*}$front]]%, bins at 90% or more [format %.1f [share_above $front 90]]%"
puts $report "usage off macros   mean [format %.1f [mean $all]]%, max [format %.1f [tcl::mathfunc::max {*}$all]]%, bins at 90% or more [format %.1f [share_above $all 90]]%"
close $report
puts "CONGESTION: in front of the histogram macro mean [format %.1f [mean $front]]%, [format %.1f [share_above $front 90]]% of bins at 90% or more; off the macros mean [format %.1f [mean $all]]%, [format %.1f [share_above $all 90]]%"
