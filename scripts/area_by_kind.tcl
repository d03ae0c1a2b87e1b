proc stop {message} {
  puts "area_by_kind: cannot run: $message"
  exit 2
}

# AREA_STAGES holds triples: stage name, reference database, database
if {![info exists ::env(AREA_STAGES)] || [llength $::env(AREA_STAGES)] == 0
    || [llength $::env(AREA_STAGES)] % 3 != 0} {
  stop "set AREA_STAGES to triples of stage, reference database and database"
}

# CELL KINDS
# Hold buffers carry the resizer's hold prefix. Clock buffers, inverters and skew buffers drive a
# clock net. Other buffers and inverters come from repair and port buffering.
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
    return ""
  }
  if {[string match TAPCELL* $name]} {
    return taps
  }
  if {[string match ICG* $name]} {
    return "clock gates"
  }
  if {[$master isSequential]} {
    return "flops and latches"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "clock buffers"
    }
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return "hold buffers"
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return "other buffers and inverters"
  }
  return logic
}

proc tally {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set result [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] area 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
      continue
    }
    set kind [kind_of $inst]
    if {$kind eq ""} {
      continue
    }
    dict set result area [expr {[dict get $result area] + $area}]
    dict set result "$kind area" [expr {([dict exists $result "$kind area"] ? [dict get $result "$kind area"] : 0.0) + $area}]
    dict incr result "$kind count"
  }
  odb::dbDatabase_destroy $db
  return $result
}

proc value {tally key} {
  return [expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}]
}

# REPORT
set kinds {logic "flops and latches" "clock gates" "clock buffers" "hold buffers" "other buffers and inverters" taps}
foreach {stage reference path} $::env(AREA_STAGES) {
  set before [tally $reference]
  set after [tally $path]
  puts "\n$stage: [file tail [file dirname $reference]]/[file tail $reference] against [file tail [file dirname $path]]/[file tail $path]"
  puts [format "%-28s %8s %10s %8s %10s %9s" kind cells um2 cells um2 "added um2"]
  foreach kind $kinds {
    set area_before [value $before "$kind area"]
    set area_after [value $after "$kind area"]
    puts [format "%-28s %8d %10.1f %8d %10.1f %+9.1f" $kind [value $before "$kind count"] $area_before \
      [value $after "$kind count"] $area_after [expr {$area_after - $area_before}]]
  }
  foreach tally [list $before $after] name {utilization_before utilization_after} {
    set $name [expr {100.0 * ([dict get $tally area] + [dict get $tally macros]) / [dict get $tally core]}]
  }
  puts [format "%-28s %8s %10.1f %8s %10.1f %+9.1f" "standard cells" "" [dict get $before area] "" \
    [dict get $after area] [expr {[dict get $after area] - [dict get $before area]}]]
  puts [format "AREA %s utilization %.1f%% against %.1f%%, %+.1f um2 of cells" $stage $utilization_after $utilization_before \
    [expr {[dict get $after area] - [dict get $before area]}]]
}
