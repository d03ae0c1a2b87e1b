proc stop {message} {
  puts "check_views: cannot run: $message"
  exit 2
}

foreach name {CHECK_VIEW BUILD_DIR TOP TECH_LEF DIE_AREA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set check $::env(CHECK_VIEW)
set build $::env(BUILD_DIR)
set top $::env(TOP)
set views $build/views
set reports $build/reports
file mkdir $reports
set scripts [file dirname [info script]]
set flow [file join $scripts .. flow]

# The flow delivers each mode's SDC under the file name of its source, so a grade's own
# functional SDC (csu_1100_func.sdc) keeps its name in the views.
set sdc_views {}
foreach {mode name default} {func FUNC_SDC csu_func.sdc shift SHIFT_SDC csu_shift.sdc} {
  dict set sdc_views $mode [file tail [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]]
}

set results {}
proc record {name passed detail} {
  lappend ::results [list $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}
proc note {name detail} {
  lappend ::results [list $name INFO $detail]
}

# Every port of the block, by interface, as the functional SDC constrains it
set port_groups {
  "cell stream"   {cell_valid cell_data[*]}
  "cell_ready"    {cell_ready}
  "records"       {sub_valid sub_data[*]}
  "sub_ready"     {sub_ready}
  "AHB inputs"    {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  "AHB outputs"   {hreadyout hrdata[*] hresp}
  "scan"          {scan_en scan_in[*] scan_out[*]}
  "core reset"    {rst_n}
}

# Worst slack of the paths from a group's inputs and to its outputs, and the ports that have one
proc group_slack {patterns corner delay} {
  set worst ""
  set timed 0
  set untimed {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -scenes $corner -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $port -scenes $corner -path_delay $delay]
    }
    if {![llength $ends]} {
      lappend untimed [get_full_name $port]
      continue
    }
    incr timed
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $timed $untimed]
}

proc port_table {file} {
  set output [open $file w]
  puts $output [format "%-12s %14s %14s %6s  %s" group "setup SS (ps)" "hold FF (ps)" ports "without a path"]
  foreach {group patterns} $::port_groups {
    lassign [group_slack $patterns slow max] setup timed untimed
    lassign [group_slack $patterns fast min] hold
    set setup [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
    set hold [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
    puts $output [format "%-12s %14s %14s %6d  %s" $group $setup $hold $timed [join $untimed " "]]
  }
  close $output
}

# Drivers without parasitics that drive a load, and drivers with partial parasitics
proc annotation_faults {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      missing names partial]} {
    stop "cannot read the parasitic annotation:\n$annotation"
  }
  set loaded 0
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
      incr loaded
    }
  }
  return [list $loaded $partial $missing]
}

proc report_results {} {
  set failed 0
  set output [open $::reports/7_views_$::check.rpt w]
  foreach line $::results {
    lassign $line name verdict detail
    set text [format "%-24s %-5s %s" $name $verdict $detail]
    puts $output $text
    puts "VIEW $text"
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
  close $output
  exit $failed
}

if {$check ni {block func shift}} {
  stop "CHECK_VIEW must be block, func or shift, not $check"
}

# NETLIST, PARASITICS AND CONSTRAINTS OF ONE MODE
# The flow's own loader reads the netlist. A warning while the SDC is read, above all a name
# that matches nothing, fails the view, so an SDC that does not stand alone fails here.
if {$check in {func shift}} {
  set sdc_view [dict get $sdc_views $check]
  foreach view [list $top.v ${top}_slow.spef ${top}_fast.spef $sdc_view] {
    if {![file readable $views/$view]} {
      stop "no view $views/$view"
    }
  }
  source $flow/setup.tcl
  source $flow/report.tcl
  load_design $views/$top.v

  set counts [dict create]
  foreach inst [get_cells *] {
    dict incr counts [get_property $inst ref_name]
  }
  set cells 0
  dict for {master count} $counts {
    incr cells $count
  }
  set expected 0
  if {![file readable $reports/6_final_masters.txt]} {
    stop "no $reports/6_final_masters.txt, which the final stage writes"
  }
  set masters [open $reports/6_final_masters.txt]
  foreach line [split [read $masters] \n] {
    if {[llength $line] == 2 && ![regexp {^(TAPCELL|FILLER|DECAP)} [lindex $line 0]]} {
      incr expected [lindex $line 1]
    }
  }
  close $masters
  set macros 0
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    if {[dict exists $counts $macro]} {
      incr macros [dict get $counts $macro]
    }
  }
  record netlist [expr {$cells == $expected && $macros == 5}] \
    "$cells cells with $macros macros, $expected in the final database without taps, fill and decap"

  foreach corner {slow fast} {
    read_spef -corner $corner $views/${top}_$corner.spef
  }
  lassign [annotation_faults] loaded partial missing
  record parasitics [expr {$loaded == 0 && $partial == 0}] \
    "$loaded loaded drivers without parasitics, $partial partial, $missing unloaded outputs without wire"

  if {[catch {tee -variable sdc_log [list read_sdc $views/$sdc_view]} message]} {
    record constraints 0 "$sdc_view does not read alone: $message"
    report_results
  }
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $sdc_log]
  record constraints [expr {[llength $problems] == 0}] "$sdc_view read alone: [llength $problems] warnings [lrange $problems 0 2]"

  tee -variable setup_log {check_setup -unconstrained_endpoints}
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
  record unconstrained [expr {$unconstrained == 0}] "$unconstrained endpoints"

  # SCAN SHIFT PATHS
  # An integrator who times the delivered views in shift mode must get a setup and a hold
  # check at the scan input of every scan flop.
  if {$check eq "shift"} {
    set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*"]]
    set setup_timed 0
    set hold_timed 0
    set setup_worst ""
    set hold_worst ""
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {[string is double -strict $setup] && abs($setup) < 1e20} {
        incr setup_timed
        if {$setup_worst eq "" || $setup < $setup_worst} {
          set setup_worst $setup
        }
      }
      if {[string is double -strict $hold] && abs($hold) < 1e20} {
        incr hold_timed
        if {$hold_worst eq "" || $hold < $hold_worst} {
          set hold_worst $hold
        }
      }
    }
    record "scan inputs timed" [expr {$scan_flops > 0 && $setup_timed == $scan_flops && $hold_timed == $scan_flops}] \
      "$setup_timed SI pins with a setup check and $hold_timed with a hold check, of $scan_flops scan flops"
    if {$hold_timed > 0} {
      note "scan inputs slack" [format "worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]
    }
  }

  report_slack_table $reports/7_views_${check}_timing.rpt
  port_table $reports/7_views_${check}_ports.rpt
  set table [open $reports/7_views_${check}_timing.rpt]
  foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
    note "slack [lrange $line 0 2]" "worst [lindex $line 3] ps, [lindex $line 5] failing endpoints"
  }
  close $table
  report_results
}

# GDS
# KLayout reads the stream, as the chip's assembly would.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set gds $views/$top.gds
if {![file readable $gds]} {
  stop "no view $gds"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox()
empty = {layout.cell(i.cell_index).name for i in tops[0].each_inst() if layout.cell(i.cell_index).is_empty()}
print(" ".join(cell.name for cell in tops))
print(box.left, box.bottom, box.right, box.top)
print(" ".join(sorted(empty)))
}
if {[catch {exec -ignorestderr $python - $gds << $reader} gds_lines]} {
  stop "KLayout cannot read $gds: $gds_lines"
}
lassign [split $gds_lines \n] gds_tops gds_box gds_empty
set size_ok 1
foreach value $gds_box wanted [list $die_x0 $die_y0 $die_x1 $die_y1] {
  if {abs($value - $wanted) > 0.0005} {
    set size_ok 0
  }
}
record "GDS top cell" [expr {$gds_tops eq $top}] "top cells: $gds_tops"
record "GDS outline" $size_ok "bounding box $gds_box um, frozen die $::env(DIE_AREA)"
record "GDS empty cells" [expr {[llength [lsearch -all -inline -not -glob $gds_empty fakeram*]] == 0}] \
  "cells without layout: $gds_empty (the kit has no layout for the SRAMs)"

# LEF ABSTRACT
# Cell streams on the west edge and records on the east edge are on M4, and the fabric, clock,
# reset and scan ports on the south edge are on M5. The supplies come out on the M9 straps.
read_lef $::env(TECH_LEF)
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  stop "no macro $top in $views/$top.lef"
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
record "LEF size" [expr {[$master isBlock] && abs($width - ($die_x1 - $die_x0)) < 0.0005 && abs($height - ($die_y1 - $die_y0)) < 0.0005}] \
  [format "CLASS %s, %.3f x %.3f um" [$master getType] $width $height]

set misplaced {}
set ranges {}
set supplies {}
set lef_ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies "$name [[$box getTechLayer] getName]" [microns [$box xMin]]
      }
    }
    continue
  }
  lappend lef_ports $name
  switch -glob $name {
    cell_* {
      set wanted "west M4"
    }
    sub_* {
      set wanted "east M4"
    }
    default {
      set wanted "south M5"
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set side west
        set position [microns [$box yMin]]
      } elseif {[$box xMax] == [$master getWidth]} {
        set side east
        set position [microns [$box yMin]]
      } elseif {[$box yMin] == 0} {
        set side south
        set position [microns [$box xMin]]
      } elseif {[$box yMax] == [$master getHeight]} {
        set side north
        set position [microns [$box xMin]]
      } else {
        set side inside
        set position 0
      }
      if {"$side $layer" ne $wanted} {
        lappend misplaced "$name ($side $layer)"
      }
      set group "$side $layer"
      if {![dict exists $ranges $group]} {
        dict set ranges $group [list $position $position 0]
      }
      lassign [dict get $ranges $group] low high count
      dict set ranges $group [list [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count]]
    }
  }
}
record "LEF pin sides" [expr {[llength $misplaced] == 0}] "misplaced: [lrange $misplaced 0 9]"
dict for {group range} $ranges {
  lassign $range low high count
  note "LEF pins $group" [format "%d pins from %.3f to %.3f um" $count $low $high]
}
foreach net {VDD VSS} {
  set found [dict exists $supplies "$net M9"]
  set straps [expr {$found ? [lsort -real [dict get $supplies "$net M9"]] : {}}]
  record "LEF $net" [expr {$found && [dict size $supplies] == 2}] \
    "[llength $straps] straps on M9 at x [lindex $straps 0] to [lindex $straps end] um; supply pins on [dict keys $supplies]"
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
record "LEF obstructions" [expr {[llength $obstructed] > 0}] "layers [lsort -unique $obstructed]"

# LIBERTY MODELS
# OpenSTA reads both corners' models, which must hold the LEF's ports. The model then stands
# in a wrapper and is timed against the port budgets of the delivered functional SDC.
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} {
  set lib $views/${top}_$corner.lib
  if {![file readable $lib]} {
    stop "no view $lib"
  }
  read_liberty -corner $corner $lib
  set drivers [lsearch -all -inline -glob [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] *INVBUF_RVT*]
  foreach driver $drivers {
    read_liberty -corner $corner $driver
  }
}
foreach lef [lsearch -all -inline -glob $::env(CELL_LEFS) *_R_*] {
  read_lef $lef
}
set names {}
set wrapper_ports {}
set declarations {}
set model_ports {}
set iterator [[get_lib_cells ${top}_slow/$top] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      lappend model_ports [get_name $member]
      regexp {\[(\d+)\]$} [get_name $member] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    lappend model_ports $name
    set range ""
  }
  lappend names $name
  lappend wrapper_ports ".$name\($name\)"
  lappend declarations "  $direction $range$name;"
}
$iterator finish
foreach corner {slow fast} {
  if {[get_lib_cells -quiet ${top}_$corner/$top] eq ""} {
    stop "no cell $top in ${top}_$corner.lib"
  }
}
# The model lists the supply ports as plain inputs without arcs, where the LEF has them as power pins.
set supply_names [lsort -unique [lmap key [dict keys $supplies] {lindex $key 0}]]
set signal_ports [lmap name $model_ports {expr {$name in $supply_names ? [continue] : $name}}]
set missing [lsort [concat [lmap name $lef_ports {expr {$name in $signal_ports ? [continue] : $name}}] \
  [lmap name $signal_ports {expr {$name in $lef_ports ? [continue] : $name}}]]]
record "Liberty ports" [expr {[llength $missing] == 0}] \
  "[llength $signal_ports] signal ports and [join $supply_names {, }] as inputs, [llength $lef_ports] signal pins in the LEF; in one only: [lrange $missing 0 9]"

set wrapper $reports/7_views_wrapper.v
set output [open $wrapper w]
puts $output "module ${top}_ports ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $top u_block ([join $wrapper_ports {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${top}_ports

# The delivered SDC counts each port delay from a register pin inside the block. The model's
# arcs count from its clock pin, so every delay moves by the mean arrival that the SDC states,
# the slow corner's for setup and the fast corner's for hold. Derates and exceptions belong to
# the paths inside, which the model already holds.
set sdc $views/[dict get $sdc_views func]
if {![file readable $sdc]} {
  stop "no view $sdc"
}
set source [open $sdc]
set text [read $source]
close $source
set arrivals {}
foreach {line clock slow fast} [regexp -all -inline -line {mean arrival of (\w+) at its registers \(([\d.]+) ps after the \w+ pin at SS, ([\d.]+) ps at FF\)} $text] {
  dict set arrivals $clock [list $slow $fast]
}
if {![dict exists $arrivals clk] || ![dict exists $arrivals hclk]} {
  stop "$sdc states no mean arrival of clk and hclk"
}
set budgets {}
foreach line [split $text \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set \w+ \[get_ports) } $line]} {
    eval $line
  } elseif {[regexp {^set_(input|output)_delay -clock (\w+) -reference_pin \[get_pins \{[^\}]*\}\] ((?:-m\w+ )?)(-?[\d.]+) (.*)$} $line \
      -> direction clock extreme delay objects]} {
    lappend budgets $direction $clock [string trim $extreme] $delay $objects
  }
}
if {![llength $budgets]} {
  stop "no port delay with a reference pin in $sdc"
}

set model_slack {}
foreach corner {slow fast} path_delay {max min} {
  foreach {direction clock extreme delay objects} $budgets {
    if {$extreme ne "" && $extreme ne "-$path_delay"} {
      continue
    }
    set arrival [lindex [dict get $arrivals $clock] [expr {$corner eq "slow" ? 0 : 1}]]
    set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set_${direction}_delay -clock $clock -$path_delay $shifted [uplevel #0 [list subst $objects]]
  }
  foreach {group patterns} $port_groups {
    dict set model_slack $group $corner [group_slack $patterns $corner $path_delay]
  }
}

# Flat timing of the same ports, from the delivered netlist, parasitics and SDC
set flat {}
set flat_file $reports/7_views_func_ports.rpt
if {![file readable $flat_file]} {
  stop "no $flat_file, which the func check writes"
}
set input [open $flat_file]
foreach line [lrange [split [string trim [read $input]] \n] 1 end] {
  if {[regexp {^(.*?)\s+(\S+)\s+(\S+)\s+(\d+)\s} "$line " -> group setup hold timed]} {
    dict set flat [string trim $group] [list $setup $hold $timed]
  }
}
close $input

set output [open $reports/7_views_model_ports.rpt w]
puts $output [format "%-12s %12s %12s %12s %12s %6s %6s" group "model setup" "flat setup" "model hold" "flat hold" model flat]
foreach {group patterns} $port_groups {
  lassign [dict get $model_slack $group slow] setup timed untimed
  lassign [dict get $model_slack $group fast] hold
  lassign [expr {[dict exists $flat $group] ? [dict get $flat $group] : {none none 0}}] flat_setup flat_hold flat_timed
  set setup [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
  set hold [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
  puts $output [format "%-12s %12s %12s %12s %12s %6d %6d" $group $setup $flat_setup $hold $flat_hold $timed $flat_timed]
  record "Liberty $group" [expr {$timed == $flat_timed}] \
    "$timed ports with arcs, $flat_timed with paths in the netlist; slack (ps) setup $setup at SS (flat $flat_setup), hold $hold at FF (flat $flat_hold)"
}
close $output
report_results
