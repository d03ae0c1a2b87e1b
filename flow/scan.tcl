source [file join [file dirname [info script]] setup.tcl]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Position along a Hilbert curve over a square grid of side 2^order, which starts in the
# lower-left corner and ends in the lower-right one.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Driving instance of a net, or the name of the input port that drives it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {none ""}
}

# Clock port of a register, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind inst
    if {$kind eq "port"} {
      return $inst
    } elseif {$kind ne "inst"} {
      return ""
    }
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chain_count 8
set start [clock seconds]

load_design $build/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
set clk_flops {}
set hclk_flops {}
set problems {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend problems "[$inst getName] is a $master_name without scan"
    continue
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend problems "[$inst getName] has SE off scan_en"
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk {
      lappend clk_flops $inst
    }
    hclk {
      lappend hclk_flops $inst
    }
    default {
      lappend problems "[$inst getName] has a clock that traces to neither clk nor hclk"
    }
  }
}
if {[llength $hclk_flops] == 0} {
  lappend problems "no flop is clocked by hclk"
}
if {[llength $problems]} {
  utl::error FLW 30 "scan flops not ready for stitching:\n  [join [lrange $problems 0 49] "\n  "]"
}
set flop_total [expr {[llength $clk_flops] + [llength $hclk_flops]}]
puts "SCAN: [llength $clk_flops] clk flops, [llength $hclk_flops] hclk flops"

# ORDER BY CLOCK GATE AND PLACEMENT
# A hop between registers of different clock gates crosses two branches of the tree. In run 007
# such hops took 6,749 of the 6,877 hold fixes on scan inputs, and hops under one leaf buffer
# took none. The chains follow one Hilbert curve over the core, which starts in the south-west
# next to the fabric registers. The curve is cut into tiles of about 16 um, and within a tile a
# chain takes the registers of one clock gate before those of the next. That gives about 1,340
# gate changes for 51 mm of chain wire. Whole gates without tiles would give about 250 changes
# but 66 mm of wire, and the plain curve gave 8,200 changes and 29 mm.
set core [$block getCoreArea]
set order 10
set side [expr {max([$core dx], [$core dy])}]
set grid [expr {double($side) / (1 << $order)}]
set tile 4096 ;# 64 x 64 curve steps, a tile of about 16 um
proc curve_index {x y} {
  global core order grid
  set x [expr {min((1 << $order) - 1, max(0, int(($x - [$core xMin]) / $grid)))}]
  set y [expr {min((1 << $order) - 1, max(0, int(($y - [$core yMin]) / $grid)))}]
  return [hilbert_index $order $x $y]
}

proc clock_gate_of {inst} {
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind driver
  if {$kind eq "inst" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  return ""
}

proc curve_order {insts} {
  global tile
  set members [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {[curve_index $x $y] / $tile}] [clock_gate_of $inst]]
    dict lappend members $key [list [curve_index $x $y] $x $y $inst]
  }
  set groups {}
  dict for {key entries} $members {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $entries]
    lappend groups [list [lindex $key 0] [curve_index [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [lsort -integer -index 0 $entries]]
  }
  set sorted {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    foreach entry [lindex $group 2] {
      lappend sorted [lindex $entry 3]
    }
  }
  puts "SCAN: [llength $groups] groups of one clock gate within one tile"
  return $sorted
}
set clk_flops [curve_order $clk_flops]
set hclk_flops [curve_order $hclk_flops]

# CHAINS
# Chain 0 starts with the fabric flops and a lockup latch, then takes clk flops like the others.
set base [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
if {[llength $hclk_flops] >= $base} {
  utl::error FLW 31 "[llength $hclk_flops] hclk flops do not fit at the head of one chain of $base"
}
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  if {$chain == 0} {
    set take [expr {$length - [llength $hclk_flops]}]
    set members [concat $hclk_flops [lrange $clk_flops 0 [expr {$take - 1}]]]
  } else {
    set take $length
    set members [lrange $clk_flops $next [expr {$next + $take - 1}]]
  }
  incr next $take
  lappend chains $members
}

# A synchronizer stage that feeds another stage (stage1 of csu_sync, stage1 and stage2 of
# csu_reset_sync) must not drive a port, so none of them ends a chain. The last flop that is
# not one of them moves to the end instead.
set unsafe_end {(u_reset_sync\.stage[12]_reg|_sync\.stage1_reg)}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set position [expr {[llength $members] - 1}]
  while {$position >= 0 && [regexp $unsafe_end [[lindex $members $position] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 32 "chain $chain holds only synchronizer stages"
  }
  set last [lindex $members $position]
  set members [concat [lreplace $members $position $position] [list $last]]
  lset chains $chain $members
}

# STITCHING
# Every SDFH stage returns its scan input inverted on QN. The lockup latch and the port
# buffer do not invert.
proc place_beside {inst neighbour} {
  set origin [$neighbour getOrigin]
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster [lindex $::env(BUFFER_CELL) 0]]
set launch [lindex $hclk_flops end]
set lockup_latch ""
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 33 "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # The RTL leaves scan_in unread, so the port buffering of the placement stage skips it. Each
  # chain gets its port buffer here, placed at the pin and legalized below.
  set port_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  set previous_inst ""
  set wire 0
  foreach inst $members {
    if {$previous_inst ne "" && $previous_inst eq $launch} {
      # Lockup latch between the last hclk flop and the first clk flop. It is open while
      # hclk is low, so the fabric flop's value is held through the clk edge that takes it.
      regsub {^.*_ASAP7_75t_} [[$launch getMaster] getName] {} flavour
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
      set lockup_latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
      [$lockup_latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$lockup_latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$lockup_latch findITerm Q] connect $previous
      place_beside $lockup_latch $launch
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    if {$previous_inst ne ""} {
      set a [$previous_inst getOrigin]
      set b [$inst getOrigin]
      set wire [expr {$wire + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }

  # The RTL ties scan_out low. The tie cell, found behind any port buffer, gives way to a
  # buffer from the chain's last flop.
  set net [$scan_out getNet]
  lassign [driver_of $net] kind driver
  while {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    lassign [driver_of $net] kind driver
  }
  if {$kind ne "inst" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 34 "scan_out\[$chain\] is not tied low behind buffers"
  }
  odb::dbInst_destroy $driver
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  place_beside $buffer $previous_inst

  set length [llength $members]
  lappend report_lines [format "%-5d %6d %-12s %-12s %10.1f %-5s %s -> %s" $chain $length \
    "scan_in\[$chain\]" "scan_out\[$chain\]" [microns $wire] [expr {$length % 2 ? "odd" : "even"}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHAIN REPORT
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
set report [open $reports/scan_chains.rpt w]
puts $report "chains $chain_count, flops $flop_total, length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup latch [$lockup_latch getName] after [[lindex $hclk_flops end] getName] ([llength $hclk_flops] hclk flops at the head of chain 0)"
puts $report "inversions equal the length, so an odd chain returns its scan input inverted\n"
puts $report [format "%-5s %6s %-12s %-12s %10s %-5s %s" chain length in out "wire (um)" parity "first -> last flop"]
foreach line $report_lines {
  puts $report $line
}
close $report

write_db $build/3_scan.odb
puts "SCAN: $chain_count chains of $base to [expr {$base + ($extra > 0)}] flops stitched in [expr {[clock seconds] - $start}] s"
