source [file join [file dirname [info script]] .. flow setup.tcl]

set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_cts.odb"}]
if {![file readable $input]} {
  puts "hold_buffers: cannot run: cannot read $input"
  exit 2
}
load_design $input
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# ENDPOINTS BEHIND EACH HOLD BUFFER
# repair_timing names its hold buffers hold<N> and puts them on a data input up to a few gates
# before the endpoint. The endpoints are found forward through the logic, eight levels deep.
proc endpoint_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  if {[regexp {^(DFF|SDF|DLL)} [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan SI" : "register D"}]
  }
  return ""
}

proc endpoints_of {buffer} {
  set found {}
  set nets [list [[$buffer findITerm Y] getNet]]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [list [$bterm getName] "output port"]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set class [endpoint_class $iterm]
        if {$class ne ""} {
          lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $class]
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}

# A buffer counts for the first class in this order that it reaches.
set order {"SRAM input" "scan SI" "register D" "clock gate enable" "output port"}
set endpoints [dict create]
set class_buffers [dict create]
foreach buffer $buffers {
  set found [endpoints_of $buffer]
  set classes {}
  foreach end $found {
    lassign $end name class
    dict set endpoints $name $class
    lappend classes $class
  }
  set buffer_class "no endpoint within eight levels"
  foreach class $order {
    if {$class in $classes} {
      set buffer_class $class
      break
    }
  }
  dict incr class_buffers $buffer_class
}

# SKEW AT THE ENDPOINTS
# The worst hold path into each endpoint at the fast corner gives its clock skew (capture minus
# launch latency, after pessimism removal) and its slack. Paths with 200 ps or more of slack
# are left out.
set slack_limit [expr {200e-12 / [sta::time_ui_sta 1]}]
set ends [find_timing_paths -scenes fast -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
set path_of [dict create]
foreach path_end $ends {
  dict set path_of [get_full_name [[$path_end path] pin]] $path_end
}

set report [open $reports/hold_buffers.rpt w]
puts $report "hold buffers by the endpoint class that they serve, [file tail $input], fast corner,\nplacement parasitics\n"
puts $report [format "%-18s %8s %10s %12s %12s %12s" class buffers endpoints "skew mean" "skew max" "slack min"]
set classes [lsort -unique [concat [dict keys $class_buffers] [dict values $endpoints]]]
set total_buffers 0
foreach class $classes {
  set count 0
  set skews {}
  set slacks {}
  dict for {name end_class} $endpoints {
    if {$end_class ne $class} {
      continue
    }
    incr count
    if {[dict exists $path_of $name]} {
      set path_end [dict get $path_of $name]
      lappend skews [expr {1e12 * [$path_end clk_skew]}]
      lappend slacks [expr {1e12 * [$path_end slack]}]
    }
  }
  set buffer_count [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}]
  incr total_buffers $buffer_count
  if {[llength $skews]} {
    set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
    puts $report [format "%-18s %8d %10d %9.1f ps %9.1f ps %9.1f ps" $class $buffer_count $count $mean \
      [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::min {*}$slacks]]
  } else {
    puts $report [format "%-18s %8d %10d %12s %12s %12s" $class $buffer_count $count - - -]
  }
}
puts $report [format "%-18s %8d %10d" all $total_buffers [dict size $endpoints]]
close $report
puts "HOLD BUFFERS: $total_buffers buffers for [dict size $endpoints] endpoints, see $reports/hold_buffers.rpt"
if {$total_buffers != [llength $buffers]} {
  puts "hold_buffers: cannot run: [llength $buffers] hold buffers found, $total_buffers classified"
  exit 2
}

# TARGET
# Release 1.2 keeps at most 3,000 hold buffers on the final database, against 6,023 in run 008.
set limit 3000
puts "hold_buffers $total_buffers <=$limit [expr {$total_buffers <= $limit ? "PASS" : "FAIL"}]"
if {$total_buffers > $limit} {
  exit 1
}
