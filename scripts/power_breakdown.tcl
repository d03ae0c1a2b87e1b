proc stop {message} {
  puts "BREAKDOWN ERROR: $message"
  exit 2
}

foreach name {POWER_DESIGN POWER_LIBS POWER_SDC POWER_SPEF POWER_SAIF POWER_SCOPE POWER_WINDOW POWER_BREAKDOWN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {POWER_DESIGN POWER_SDC POWER_SPEF POWER_SAIF} {
  if {![file readable $::env($name)]} {
    stop "$::env($name) ($name) cannot be read"
  }
}
if {[file extension $::env(POWER_DESIGN)] ne ".odb"} {
  stop "the breakdown needs a routed database, not $::env(POWER_DESIGN)"
}
suppress_message STA 1212
set window $::env(POWER_WINDOW)
set output [open $::env(POWER_BREAKDOWN) w]

proc emit {args} {
  puts [join $args " "]
  puts $::output [join $args " "]
}

proc mw {watts} {
  format %.4f [expr {1000.0 * $watts}]
}

# LIBRARIES, DESIGN, PARASITICS, ACTIVITY
# The same reads as the power report, so the group totals are the same figures.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

tee -quiet -variable activity {report_activity_annotation}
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
  stop "no pin took activity from $::env(POWER_SAIF)"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$coverage < 95} {
  stop "only [format %.1f $coverage]% of pins have activity from $::env(POWER_SAIF)"
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set cycle [sta::time_ui_sta [get_property [get_clocks clk] period]]

# GROUPS
set names {Total Sequential Combinational Clock Macro Pad}
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  stop "unexpected result from sta::design_power: $design"
}
foreach name $names values [lmap first {0 4 8 12 16 20} {lrange $design $first [expr {$first + 3}]}] {
  dict set groups $name $values
}
set cells_total [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] \
  - [lindex [dict get $groups Pad] 3]}]
emit "window $window activity_pct [format %.1f $coverage] clk_period_ns [format %.3f [expr {1e9 * $cycle}]]"
emit [format "%-6s %-14s %10s %10s %10s %10s" "" "group (mW)" internal switching leakage total]
foreach name {Clock Sequential Combinational Macro} {
  lassign [dict get $groups $name] internal switching leakage total
  emit [format "%-6s %-14s %10s %10s %10s %10s" group $name [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
emit [format "%-6s %-14s %43s" group "standard cells" [mw $cells_total]]

if {[info exists ::env(POWER_REFERENCE_MW)] && $::env(POWER_REFERENCE_MW) ne ""} {
  set reference $::env(POWER_REFERENCE_MW)
  if {abs(1000.0 * $cells_total - $reference) > 0.01} {
    stop "standard cells give [mw $cells_total] mW, the power report [format %.3f $reference] mW"
  }
  emit "check reference_mw [format %.3f $reference] PASS"
}

# CLASSES OF INSTANCE
# Clock-tree buffers are found by the signal type of the net they drive, which CTS sets, and
# checked below against OpenSTA's own clock group.
proc category {inst name master} {
  if {[$master isBlock]} {
    return sram
  }
  set cell [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    return filler
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  set out [$inst findITerm Y]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
    return clock_buffer
  }
  if {[regexp {^(rebuffer|split|wire|load_slew|clone)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^((input|output)[0-9]+|scan_(in|out)_buffer_[0-9]+)$} $name]} {
    return port
  }
  return unit
}

proc unit_keys {name} {
  set parts [split [string map {\\ ""} $name] ./]
  if {[llength $parts] == 1} {
    return [list "top" "top"]
  }
  set first [lindex $parts 0]
  if {[llength $parts] == 2} {
    return [list $first "$first (own)"]
  }
  regsub {\[[0-9]+\]$} [lindex $parts 1] "" second
  return [list $first "$first.$second"]
}

set clock_pattern {^(clkbuf|clkload|delaybuf)|_clkbuf}
set name_mismatch 0
set class_of [dict create]
set unit_of [dict create]
set named [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class [category $inst $name [$inst getMaster]]
  dict set class_of $inst $class
  if {($class eq "clock_buffer") != [regexp $clock_pattern $name]} {
    incr name_mismatch
  }
  if {$class eq "sram" || ($class eq "unit" && ![regexp {^_[0-9]+_$} $name])} {
    dict set unit_of $inst [unit_keys $name]
    dict set named $inst 1
  }
}

# ATTRIBUTION OF UNNAMED LOGIC
# Synthesis left the combinational cells unnamed (_123456_), so each takes the unit of the
# nearest named register or SRAM that it feeds, in a search backwards from all of them at once.
# Buffers are passed through and keep their own class.
set queue [dict keys $unit_of]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set keys [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      if {[dict exists $unit_of $driver] || [dict get $class_of $driver] ni {unit hold repair port}} {
        continue
      }
      if {[regexp {^(DFF|SDF|DLL)} [[$driver getMaster] getName]]} {
        continue
      }
      dict set unit_of $driver $keys
      lappend queue $driver
    }
  }
}

# POWER OF EVERY INSTANCE
proc add {dictionary key values} {
  upvar $dictionary sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0}
  }
  set old [dict get $sums $key]
  dict set sums $key [list [expr {[lindex $old 0] + 1}] [expr {[lindex $old 1] + [lindex $values 0]}] \
    [expr {[lindex $old 2] + [lindex $values 1]}] [expr {[lindex $old 3] + [lindex $values 2]}]]
}

set totals [dict create]
set macros [dict create]
set own_groups [dict create]
set classes [dict create]
set units [dict create]
set subunits [dict create]
set attributed [dict create]
foreach inst [$block getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    stop "instance [$inst getName] not found in the timing network"
  }
  set power [lrange [sta::instance_power $sta_inst $scene] 0 2]
  dict set power_of $inst $power
  set class [dict get $class_of $inst]
  set cell [[$inst getMaster] getName]
  if {$class eq "sram"} {
    add macros all $power
    continue
  }
  add classes $class $power
  add totals all $power
  # OpenSTA counts a cell without outputs (fill, decap, tap) as Clock.
  if {$class in {clock_buffer clock_gate filler}} {
    add own_groups Clock $power
  } elseif {[regexp {^(DFF|SDF|DLL)} $cell]} {
    add own_groups Sequential $power
  } else {
    add own_groups Combinational $power
  }
  if {$class ne "unit"} {
    continue
  }
  if {[dict exists $unit_of $inst]} {
    lassign [dict get $unit_of $inst] unit subunit
  } else {
    set unit "no named sink"
    set subunit "no named sink"
  }
  add units $unit $power
  add subunits $subunit $power
  if {![dict exists $named $inst]} {
    add attributed $unit $power
  }
}

# RECONCILIATION
proc sum_total {values} {
  expr {[lindex $values 1] + [lindex $values 2] + [lindex $values 3]}
}
set failures 0
proc check {name ours theirs tolerance_mw} {
  set delta [expr {1000.0 * ($ours - $theirs)}]
  set verdict [expr {abs($delta) <= $tolerance_mw ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  emit [format "check %-28s ours %.4f opensta %.4f delta %+.4f %s" $name [mw $ours] [mw $theirs] $delta $verdict]
}
# OpenSTA adds the group totals in single precision, so they drift from the sum of the
# instances by up to about 1 uW.
check "instances = standard cells" [sum_total [dict get $totals all]] $cells_total 0.005
check "instances = Macro" [sum_total [dict get $macros all]] [lindex [dict get $groups Macro] 3] 0.005
foreach name {Clock Sequential Combinational} {
  set ours [expr {[dict exists $own_groups $name] ? [sum_total [dict get $own_groups $name]] : 0.0}]
  check "classes = $name" $ours [lindex [dict get $groups $name] 3] 0.005
}
emit "check clock_buffer_names_disagreeing $name_mismatch"

# CLASS AND UNIT TABLES
proc table {kind sums} {
  emit [format "%-10s %-34s %7s %10s %10s %10s %10s" $kind name cells internal switching leakage total]
  foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] count internal switching leakage
    emit [format "%-10s %-34s %7d %10s %10s %10s %10s" $kind [string map {" " _} $key] $count \
      [mw $internal] [mw $switching] [mw $leakage] [mw [expr {$internal + $switching + $leakage}]]]
  }
}
table class $classes
table unit $units
table attributed $attributed
table subunit $subunits

# HOLD BUFFERS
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
        lappend found "output port"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set class [endpoint_class $iterm]
        if {$class ne ""} {
          lappend found $class
          continue
        }
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}

# A buffer counts for the first class in this order that it reaches, as in the hold buffer report.
set order {"SRAM input" "scan SI" "register D" "clock gate enable" "output port"}
set hold_classes [dict create]
set hold_toggles [dict create]
set hold_masters [dict create]
dict for {inst class} $class_of {
  if {$class ne "hold"} {
    continue
  }
  set found [endpoints_of $inst]
  set buffer_class "none within eight levels"
  foreach candidate $order {
    if {$candidate in $found} {
      set buffer_class $candidate
      break
    }
  }
  set pin [sta::find_pin "[$inst getName]/Y"]
  if {$pin eq "NULL"} {
    stop "no pin [$inst getName]/Y"
  }
  set toggles [expr {[lindex [get_property $pin activity] 0] * $cycle}]
  add hold_classes $buffer_class [dict get $power_of $inst]
  add hold_masters [[$inst getMaster] getName] [dict get $power_of $inst]
  dict lappend hold_toggles $buffer_class $toggles
}
emit [format "%-6s %-26s %7s %10s %10s %10s %10s %14s" hold class buffers internal switching leakage total "toggles/cycle"]
foreach class [concat $order [list "none within eight levels"]] {
  if {![dict exists $hold_classes $class]} {
    continue
  }
  lassign [dict get $hold_classes $class] count internal switching leakage
  set rates [dict get $hold_toggles $class]
  emit [format "%-6s %-26s %7d %10s %10s %10s %10s %14.4f" hold [string map {" " _} $class] $count [mw $internal] \
    [mw $switching] [mw $leakage] [mw [expr {$internal + $switching + $leakage}]] \
    [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}]]
}
table hold_cell $hold_masters

# CLOCK TREE LEVELS
# Levels count buffers and clock gates from the clock port. A sink (any other load) is listed at
# the number of tree cells in front of it.
set level_of [dict create]
set root_nets [dict create]
set levels [dict create]
set sinks [dict create]
foreach root {clk hclk} {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $root"
  }
  set nets [list [$bterm getNet]]
  dict set root_nets [$bterm getNet] $root
  for {set level 1} {[llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set class [dict get $class_of $inst]
        if {$class eq "clock_gate"} {
          set out [$inst findITerm GCLK]
        } elseif {$class eq "clock_buffer"} {
          set out [$inst findITerm Y]
        } else {
          dict incr sinks "$root [expr {$level - 1}]"
          continue
        }
        if {[dict exists $level_of $inst]} {
          continue
        }
        dict set level_of $inst $level
        add levels "$root [format %02d $level] [[$inst getMaster] getName]" [dict get $power_of $inst]
        if {[$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set nets $next
  }
}
emit [format "%-6s %-6s %5s %-22s %7s %10s" tree clock level cell count "int+leak"]
foreach key [lsort [dict keys $levels]] {
  lassign $key root level cell
  lassign [dict get $levels $key] count internal switching leakage
  emit [format "%-6s %-6s %5d %-22s %7d %10s" tree $root [scan $level %d] $cell $count [mw [expr {$internal + $leakage}]]]
}
foreach key [lsort -dictionary [dict keys $sinks]] {
  lassign $key root level
  emit [format "%-6s %-6s %5d %-22s %7d" tree $root $level sinks [dict get $sinks $key]]
}
set unreached 0
dict for {inst class} $class_of {
  if {$class in {clock_buffer clock_gate} && ![dict exists $level_of $inst]} {
    incr unreached
  }
}
emit "check clock_cells_not_reached_from_ports $unreached"

# CLOCK NETWORK POWER
# The switching power of a tree buffer or clock gate is that of the net it drives, and it is
# split into wire and pin parts by the net's own capacitances.
set wire_cap 0.0
set pin_cap 0.0
lassign {0.0 0.0 0.0 0.0 0.0 0.0} wire_switching pin_switching buffer_power gate_power root_wire root_pin
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    stop "clock net [$net getName] not found in the timing network"
  }
  set wire [sta::Net_wire_capacitance $sta_net $scene max]
  set pins [sta::Net_pin_capacitance $sta_net $scene max]
  set wire_cap [expr {$wire_cap + $wire}]
  set pin_cap [expr {$pin_cap + $pins}]
  if {[dict exists $root_nets $net]} {
    set root_wire [expr {$root_wire + $wire}]
    set root_pin [expr {$root_pin + $pins}]
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [dict get $class_of [lindex $drivers 0]] ni {clock_buffer clock_gate}} {
    emit "note clock net [$net getName] is driven by [llength $drivers] cells outside the tree"
    continue
  }
  set switching [lindex [dict get $power_of [lindex $drivers 0]] 1]
  if {$wire + $pins > 0} {
    set wire_switching [expr {$wire_switching + $switching * $wire / ($wire + $pins)}]
    set pin_switching [expr {$pin_switching + $switching * $pins / ($wire + $pins)}]
  }
}
foreach {class variable} {clock_buffer buffer_power clock_gate gate_power} {
  lassign [dict get $classes $class] count internal switching leakage
  set $variable [expr {$internal + $leakage}]
}

# The flops' clock pins cannot be read apart from the rest of their internal power. Their
# activity is doubled and the change of Sequential internal power is their share. The change
# is exact because the Liberty energy of a pin is linear in its activity and every flop output
# arc is weighted by CLK alone.
set clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL"} {
      stop "no clock pin on [$inst getName]"
    }
    lappend clock_pins $pin
  }
}
# Every activity is read before any is set, because each setting makes the next read
# propagate the activities of the whole design again.
set clock_pin_toggles 0.0
set clock_activities [lmap pin $clock_pins {get_property $pin activity}]
foreach pin $clock_pins activity $clock_activities {
  lassign $activity density duty
  set clock_pin_toggles [expr {$clock_pin_toggles + $density * $cycle}]
  sta::set_power_pin_activity $pin [expr {2.0 * $density}] $duty
}
set doubled [sta::design_power $scene]
set flop_clock [expr {[lindex $doubled 4] - [lindex [dict get $groups Sequential] 0]}]
set drift [expr {abs([lindex $doubled 11] - [lindex [dict get $groups Combinational] 3]) \
  + abs([lindex $doubled 15] - [lindex [dict get $groups Clock] 3])}]
if {1000.0 * $drift > 0.001} {
  emit "note doubling the flop clock activity moved other groups by [mw $drift] mW"
}
set sequential_internal [lindex [dict get $groups Sequential] 0]

emit [format "%-6s %-40s %10s" clock part mW]
emit [format "%-6s %-40s %10s" clock wire_switching [mw $wire_switching]]
emit [format "%-6s %-40s %10s" clock load_pin_switching [mw $pin_switching]]
emit [format "%-6s %-40s %10s" clock tree_buffers_internal_leakage [mw $buffer_power]]
emit [format "%-6s %-40s %10s" clock clock_gates_internal_leakage [mw $gate_power]]
emit [format "%-6s %-40s %10s" clock flop_clk_pin_internal [mw $flop_clock]]
emit [format "%-6s %-40s %10s" clock sequential_internal_other [mw [expr {$sequential_internal - $flop_clock}]]]
emit [format "%-6s %-40s %10s" clock network_total [mw [expr {$wire_switching + $pin_switching + $buffer_power + $gate_power + $flop_clock}]]]
emit [format "%-6s %-40s %10d" clock flop_clk_pins [llength $clock_pins]]
emit [format "%-6s %-40s %10.4f" clock flop_clk_mean_toggles_per_cycle [expr {$clock_pin_toggles / [llength $clock_pins]}]]
emit [format "%-6s %-40s %10.1f" clock net_wire_cap_ff [expr {1e15 * $wire_cap}]]
emit [format "%-6s %-40s %10.1f" clock net_pin_cap_ff [expr {1e15 * $pin_cap}]]
emit [format "%-6s %-40s %10.1f" clock port_net_cap_ff_uncounted [expr {1e15 * ($root_wire + $root_pin)}]]

close $output
if {$failures} {
  puts "BREAKDOWN ERROR: $failures reconciliation checks failed"
  exit 1
}
puts "BREAKDOWN $window cells_mw [mw $cells_total] clock_network_mw [mw [expr {$wire_switching + $pin_switching + $buffer_power + $gate_power + $flop_clock}]]"
