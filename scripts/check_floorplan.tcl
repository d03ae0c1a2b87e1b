proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set build [setting BUILD_DIR build/csu]
set reports $build/reports
set input [setting CHECK_ODB $build/3_gpl.odb]
file mkdir $reports

if {![file readable $input]} {
  puts "ERROR: cannot read $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set results {}
proc record {name passed detail} {
  lappend ::results [list $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# OUTLINE
# The outline is frozen at 259.20 x 172.80 um with the core 2.16 um inside it on every side.
set ratio [expr {double([$die dx]) / [$die dy]}]
record outline [expr {abs($ratio - 1.5) < 0.0015}] \
  [format "die %.2f x %.2f um, width to height %.4f (3:2)" [microns [$die dx]] [microns [$die dy]] $ratio]
set frozen_die [list 0 0 [ord::microns_to_dbu 259.20] [ord::microns_to_dbu 172.80]]
set frozen_core [list [ord::microns_to_dbu 2.16] [ord::microns_to_dbu 2.16] \
  [ord::microns_to_dbu 257.04] [ord::microns_to_dbu 170.64]]
set exact [expr {[corners $die] eq [lmap value $frozen_die {expr {round($value)}}]
  && [corners $core] eq [lmap value $frozen_core {expr {round($value)}}]}]
record "frozen outline" $exact [format "die %.2f x %.2f um, core %.2f to %.2f by %.2f to %.2f um (frozen: die 259.20 x 172.80, core 2.16 to 257.04 by 2.16 to 170.64)" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core xMax]] \
  [microns [$core yMin]] [microns [$core yMax]]]

# UTILIZATION
# Standard cells with taps, plus macros, over the core. The tolerance covers the placed
# database before the tree and repair add their 8 to 24% of cell area.
set target [setting UTILIZATION_TARGET 53.0]
set tolerance [setting UTILIZATION_TOLERANCE 4.0]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
record utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target $tolerance]

# MACROS
set banks {}
set histogram {}
set macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} {
        dict set banks $index $inst
      }
    }
    fakeram7_64x256 {
      lappend histogram $inst
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
record macros [expr {[lsort [dict keys $banks]] eq {0 1 2 3} && [llength $histogram] == 1}] \
  "banks [lsort [dict keys $banks]], [llength $histogram] histogram macro"

# MACROS AGAINST A REFERENCE
# With MACRO_REFERENCE_ODB set, every macro must keep its name, master, location and orientation
# from that database, which is read into a second database object of the same session. Each
# database's locations are converted with its own units.
proc macro_placement {block dbu} {
  set placement {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict set placement [$inst getName] [list [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
    }
  }
  return $placement
}

set reference_odb [setting MACRO_REFERENCE_ODB ""]
if {$reference_odb ne ""} {
  set reference_db [odb::dbDatabase_create]
  if {![file readable $reference_odb] || [catch {odb::read_db $reference_db $reference_odb}]
      || [$reference_db getChip] eq "NULL"} {
    record "macros as reference" 0 "cannot read $reference_odb"
  } else {
    set reference [macro_placement [[$reference_db getChip] getBlock] [[$reference_db getTech] getDbUnitsPerMicron]]
    set placement [macro_placement $block [$tech getDbUnitsPerMicron]]
    set differences {}
    dict for {name place} $reference {
      if {![dict exists $placement $name]} {
        lappend differences "$name missing"
      } elseif {[dict get $placement $name] ne $place} {
        lappend differences "$name [join [dict get $placement $name]] (reference [join $place])"
      }
    }
    dict for {name place} $placement {
      if {![dict exists $reference $name]} {
        lappend differences "$name not in the reference"
      }
    }
    record "macros as reference" [expr {[dict size $reference] > 0 && [llength $differences] == 0}] \
      "[dict size $placement] macros against [dict size $reference] in $reference_odb, [llength $differences] differ: [join [lrange $differences 0 2] ", "]"
  }
  odb::dbDatabase_destroy $reference_db
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= [$box xMin] + 100} {
      incr west
    } elseif {[$pin xMin] >= [$box xMax] - 100} {
      incr east
    } else {
      return mixed
    }
  }
  return [expr {$east == 0 ? "west" : ($west == 0 ? "east" : "mixed")}]
}

set expected {0 MY east 1 MY east 2 R0 west 3 R0 west}
foreach {index orient side} $expected {
  if {![dict exists $banks $index]} {
    continue
  }
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set gap [expr {$core_y1 - [microns [$box yMax]]}]
  record "bank $index" [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side && $gap < $row_height}] \
    [format "%s at x %.2f to %.2f, pins %s, top %.2f um below the core edge (expected %s, pins %s, under a row)" \
      [$inst getOrient] [microns [$box xMin]] [microns [$box xMax]] [pin_side $inst] $gap $orient $side]
}
foreach inst $histogram {
  set box [$inst getBBox]
  record histogram [expr {[pin_side $inst] eq "west" && [microns [$box xMax]] > $core_x1 - 1.0}] \
    [format "%s at x %.2f to %.2f, y %.2f to %.2f, pins %s (expected north-east corner, pins west)" \
      [$inst getOrient] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] \
      [microns [$box yMax]] [pin_side $inst]]

  # Free rows in front of the pins: nothing but standard cells between the pin edge
  # and 25 um to the west of it.
  set front [list [expr {[$box xMin] - int([ord::microns_to_dbu 25.0])}] [$box yMin] [$box xMin] [$box yMax]]
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlap [corners [$other getBBox]] $front]} {
      lappend blocked [$other getName]
    }
  }
  record "histogram front" [expr {[llength $blocked] == 0}] "25 um west of its pins, macros in the way: [llength $blocked]"
}

# KEEP-OUTS
# Rows must stop at every halo. Cells are held to the keep-outs only once they are
# legalized, since global placement lets a few overlap blocked area.
set halo_x [expr {int([ord::microns_to_dbu [setting MACRO_HALO_X 1.08]])}]
set halo_y [expr {int([ord::microns_to_dbu [setting MACRO_HALO_Y 1.08]])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
# The slot between the backs of banks 2 and 1 keeps no rows when it is narrower than 14 um.
if {[dict exists $banks 2] && [dict exists $banks 1]} {
  set slot [list [[[dict get $banks 2] getBBox] xMax] [[[dict get $banks 2] getBBox] yMin] \
    [[[dict get $banks 1] getBBox] xMin] [[[dict get $banks 1] getBBox] yMax]]
  if {[microns [expr {[lindex $slot 2] - [lindex $slot 0]}]] < 14.0} {
    lappend keepouts $slot
  }
}
set rows_in_keepouts 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlap [corners [$row getBBox]] $keepout]} {
      incr rows_in_keepouts
    }
  }
}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
    lappend keepouts [corners [$blockage getBBox]]
  }
}
set core_y0 [$core yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set intruders 0
set off_grid 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - $core_y0) % $site_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0} {
    incr off_grid
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      break
    }
  }
}
set legalized [expr {$off_grid == 0}]
record keep-outs [expr {$rows_in_keepouts == 0 && $soft == [llength $macros] && (!$legalized || $intruders == 0)}] \
  "[llength $macros] halos and the slot between banks 2 and 1 with $rows_in_keepouts rows inside, $hard hard blockages, $soft hold buffer strips, $intruders cells inside[expr {$legalized ? "" : " (not legalized, not judged)"}]"

# PINS
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set hist_bottom [expr {[llength $histogram] ? [microns [[[lindex $histogram 0] getBBox] yMin]] : 0}]
set misplaced {}
set ranges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  switch -glob $name {
    cell_* {
      set group "cell stream"
      set wanted [expr {$side eq "west"}]
    }
    sub_* {
      set group records
      set wanted [expr {$side eq "east" && $y < $hist_bottom}]
    }
    clk - rst_n {
      set group "core clock and reset"
      set wanted [expr {$side eq "south" && abs($x - $centre_x) < 5.0}]
    }
    scan_* {
      set group scan
      set wanted [expr {$side eq "south"}]
    }
    h* {
      set group "AHB and hclk"
      set wanted [expr {$side eq "south" && $x < $centre_x}]
    }
    default {
      set group other
      set wanted 0
    }
  }
  set position [expr {$side in {west east} ? $y : $x}]
  if {![dict exists $ranges $group]} {
    dict set ranges $group [list $side $position $position 0]
  }
  lassign [dict get $ranges $group] first low high count
  dict set ranges $group [list $first [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count]]
  if {!$wanted} {
    lappend misplaced "$name ($side [format %.2f $position])"
  }
}
dict for {group range} $ranges {
  lassign $range side low high count
  record "pins: $group" 1 [format "%d on the %s edge, %.2f to %.2f um" $count $side $low $high]
}
record "pin sides" [expr {[llength $misplaced] == 0}] "misplaced: [lrange $misplaced 0 9]"

# SCAN
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
record "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] without scan: [lrange $plain_flops 0 4]"

# Chains are traced back from each scan_out port through buffers, inverters and lockup
# latches to a flop, and on from its SI, until a scan_in port ends the chain.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chains {}
set scan_in_loads 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    incr scan_in_loads [llength [[$bterm getNet] getITerms]]
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set length 0
  set source [driver_of [$bterm getNet]]
  set visited {}
  while {$source ne "NULL" && [string match *dbITerm* $source] && ![dict exists $visited $source]} {
    dict set visited $source 1
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      incr length
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $master_name]} {
      set next [$inst findITerm A]
      if {$next eq "NULL"} {
        set next [$inst findITerm D]
      }
    } else {
      break
    }
    set source [driver_of [$next getNet]]
  }
  if {$source ne "NULL" && [string match *dbBTerm* $source] && [string match scan_in* [$source getName]]} {
    lappend chains [list [$bterm getName] $length]
  }
}
set stage_number [lindex [regexp -inline {^([0-9])_} [file tail $input]] 1]
set before_chains [expr {$stage_number ne "" && $stage_number <= 3}]
if {[llength $chains] == 0 && $scan_in_loads == 0 && $before_chains} {
  record "scan chains" 1 "not stitched yet ([file tail $input] precedes the chain stage)"
} else {
  set lengths [lmap chain $chains {lindex $chain 1}]
  set stitched [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
  record "scan chains" [expr {[llength $chains] == 8 && $stitched == $scan_flops}] \
    "[llength $chains] chains of 8 through $stitched of $scan_flops scan flops, lengths [lsort -integer $lengths]"
}

# ROUTING LAYERS
# Signals, clocks and ports stay between M2 and M7. Only the supply nets reach M8 and M9.
set signal_layers [setting SIGNAL_LAYERS M2-M7]
set clock_layers [setting CLOCK_LAYERS M4-M7]
set allowed_low [[$tech findLayer M2] getRoutingLevel]
set allowed_high [[$tech findLayer M7] getRoutingLevel]
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $low] getRoutingLevel] < $allowed_low || [[$tech findLayer $high] getRoutingLevel] > $allowed_high} {
    set settings_ok 0
  }
}
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $allowed_high} {
        incr high_shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $allowed_high} {
          incr high_shapes
        }
      }
    }
  }
}
record "routing layers" [expr {$settings_ok && $high_shapes == 0}] \
  "signal layers $signal_layers, clock layers $clock_layers, $high_shapes signal shapes above M7"

# SUMMARY
set failed 0
set channel [open $reports/check_floorplan.rpt w]
foreach line [concat [list [list check result detail]] $results] {
  lassign $line name verdict detail
  set text [format "%-26s %-6s %s" $name $verdict $detail]
  puts $text
  puts $channel $text
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
close $channel
puts "[file tail $input]: $failed of [llength $results] checks failed"
exit [expr {$failed > 0}]
