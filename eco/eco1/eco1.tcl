source flow/setup.tcl
source flow/report.tcl
source flow/report_routed.tcl

set start [clock seconds]
set release $::env(RELEASE_DIR)
load_design $release/final.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# NAMES
# The database keeps a bus bit escaped (u_cfg_cdc.dst_data\[45\]_reg), as the netlist does.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "ECO 1: no cell $name in the release database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 102 "ECO 1: $name/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc add_cell {name master connections} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 103 "ECO 1: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 104 "ECO 1: cannot create $name"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# STATE OF THE RELEASE
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set eco_cells {}

# The global router follows every edit from here on, so that the repairs below and the route
# of the touched nets start from the release's routes.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# NEW REGISTERS AND THEIR NEIGHBOURS
# Each new flop is clocked from the leaf net of a flop of the same clock gate, and is stitched
# into the scan chain just ahead of that flop. The hclk flops therefore stay in the hclk segment
# at the head of chain 0, ahead of its lockup latch.
set flop_master SDFHx1_ASAP7_75t_L
set neighbours [dict create \
  u_regs.sat_veto_reg u_regs.enable_reg \
  {u_cfg_cdc.transfer_data[46]_reg} {u_cfg_cdc.transfer_data[45]_reg} \
  {u_cfg_cdc.dst_data[46]_reg} {u_cfg_cdc.dst_data[45]_reg} \
  u_proc.u_split.cap_veto_reg u_proc.u_split.cap_saturated_reg]
for {set slot 0} {$slot < 16} {incr slot} {
  dict set neighbours "u_proc.u_hist.g_side\[$slot\].stored_veto_reg" "u_proc.u_hist.g_side\[$slot\].stored_valley\[0\]_reg"
}

# Parasitics of the release, as its final stage extracted them
foreach corner {slow fast} {
  read_spef -corner $corner $release/final_$corner.spef
}

# Clock arrival of the old sinks on the leaf nets that take new flops, before the change
proc sink_arrivals {nets} {
  set result [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          dict set result $name [list [$net getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
      }
    }
  }
  return $result
}

set clock_nets {}
dict for {name neighbour} $neighbours {
  set clock [pin_net $neighbour CLK]
  if {[lsearch -exact $clock_nets $clock] < 0} {
    lappend clock_nets $clock
  }
}
set arrivals_before [sink_arrivals $clock_nets]

set flop_output [dict create]
dict for {name neighbour} $neighbours {
  set output [new_net "eco1_[regsub -all {[^A-Za-z0-9]+} [string map {_reg ""} $name] _]_n"]
  set clock [pin_net $neighbour CLK]
  set flop [add_cell $name $flop_master [dict create CLK $clock SE [pin_net $neighbour SE] QN $output]]
  dict set flop_output $name $output

  # Scan: the neighbour's scan input now comes through the new flop.
  set scan_in [[cell $neighbour] findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $output
  [$flop findITerm SI] connect $chain_net
}

# LOGIC
# Input ports reach the logic through buffers. A new sink takes the buffered copy nearest to it.
proc port_copy {port x y} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set best ""
  set best_distance 1e12
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$inst getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# CTRL[1]: loaded with CTRL, cleared by hresetn (reset value 0)
lassign [[cell u_regs.enable_reg] getLocation] x y
set sat_veto_next [new_net eco1_sat_veto_next]
add_cell eco1_u_sat_veto_load AND2x2_ASAP7_75t_L [dict create A [port_copy hresetn $x $y] B [port_copy {hwdata[1]} $x $y] Y $sat_veto_next]
[[cell u_regs.sat_veto_reg] findITerm D] connect $sat_veto_next

# Read-back on hrdata[1]: sat_veto while a read of index 1 (CTRL) is pending, ORed into the
# bit's existing read multiplexer ahead of the port buffer.
set read_select [new_net eco1_ctrl_read_veto]
set index_upper [new_net eco1_ctrl_index_upper]
add_cell eco1_u_ctrl_read_veto NOR3x1_ASAP7_75t_L [dict create A [pin_net {u_regs.index[0]_reg} QN] \
  B [pin_net u_regs.read_pending_reg QN] C [dict get $flop_output u_regs.sat_veto_reg] Y $read_select]
add_cell eco1_u_ctrl_index_upper AND3x1_ASAP7_75t_L [dict create A [pin_net {u_regs.index[1]_reg} QN] \
  B [pin_net {u_regs.index[2]_reg} QN] C [pin_net {u_regs.index[3]_reg} QN] Y $index_upper]
set port_buffer [[lindex [[[$block findBTerm {hrdata[1]}] getNet] getITerms] 0] getInst]
set read_mux [[$port_buffer findITerm A] getNet]
set read_bit [new_net eco1_hrdata_1]
add_cell eco1_u_hrdata_1 AO21x1_ASAP7_75t_L [dict create A1 $read_select A2 $index_upper B $read_mux Y $read_bit]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $read_bit

# Configuration handshake: the flops keep QN, so each stage inverts back to the true value.
set fabric_veto [new_net eco1_fabric_sat_veto]
add_cell eco1_u_fabric_sat_veto INVx2_ASAP7_75t_L [dict create A [dict get $flop_output u_regs.sat_veto_reg] Y $fabric_veto]
[[cell {u_cfg_cdc.transfer_data[46]_reg}] findITerm D] connect $fabric_veto

set transfer_veto [new_net eco1_transfer_sat_veto]
add_cell eco1_u_transfer_sat_veto INVx2_ASAP7_75t_L [dict create A [dict get $flop_output {u_cfg_cdc.transfer_data[46]_reg}] Y $transfer_veto]
[[cell {u_cfg_cdc.dst_data[46]_reg}] findITerm D] connect $transfer_veto

# Side table: every slot samples the core's sat_veto with its other settings.
set core_veto [new_net eco1_core_sat_veto]
add_cell eco1_u_core_sat_veto INVx3_ASAP7_75t_L [dict create A [dict get $flop_output {u_cfg_cdc.dst_data[46]_reg}] Y $core_veto]
for {set slot 0} {$slot < 16} {incr slot} {
  [[cell "u_proc.u_hist.g_side\[$slot\].stored_veto_reg"] findITerm D] connect $core_veto
}

# Read multiplexer on read_slot_q, four levels of AO22. The stored bits come inverted (QN), so
# every level carries the inverted value, and one inverter at the end gives read_veto.
set selects {}
for {set bit 0} {$bit < 4} {incr bit} {
  set inverted [pin_net "u_proc.u_hist.read_slot_q\[$bit\]_reg" QN]
  set true [new_net "eco1_read_slot_$bit"]
  add_cell "eco1_u_read_slot_$bit" INVx2_ASAP7_75t_L [dict create A $inverted Y $true]
  lappend selects [list $true $inverted]
}
set level {}
for {set slot 0} {$slot < 16} {incr slot} {
  lappend level [dict get $flop_output "u_proc.u_hist.g_side\[$slot\].stored_veto_reg"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [lindex $selects $bit] select select_n
  set next {}
  for {set pair 0} {$pair < [llength $level] / 2} {incr pair} {
    set out [new_net "eco1_read_veto_${bit}_$pair"]
    add_cell "eco1_u_read_veto_${bit}_$pair" AO22x1_ASAP7_75t_L [dict create \
      A1 [lindex $level [expr {2 * $pair + 1}]] A2 $select B1 [lindex $level [expr {2 * $pair}]] B2 $select_n Y $out]
    lappend next $out
  }
  set level $next
}
set read_veto [new_net eco1_read_veto]
add_cell eco1_u_read_veto INVx2_ASAP7_75t_L [dict create A [lindex $level 0] Y $read_veto]
[[cell u_proc.u_split.cap_veto_reg] findITerm D] connect $read_veto

# Longitudinal test: the existing condition AND NOT (cap_veto AND cap_saturated). Both flops
# give QN, so one OA21 does it.
set longitudinal [cell u_proc.u_split.v0_longitudinal_reg]
set condition [[$longitudinal findITerm D] getNet]
set vetoed [new_net eco1_v0_longitudinal]
add_cell eco1_u_v0_longitudinal OA21x2_ASAP7_75t_L [dict create A1 [dict get $flop_output u_proc.u_split.cap_veto_reg] \
  A2 [pin_net u_proc.u_split.cap_saturated_reg QN] B $condition Y $vetoed]
[$longitudinal findITerm D] disconnect
[$longitudinal findITerm D] connect $vetoed
puts "ECO 1: [llength $eco_cells] cells added, [dict size $neighbours] of them flops"

# PLACEMENT
# The release is filled, so a new cell goes where a run of fill cells next to its target covers
# it, and only those fill cells are removed. A run of exactly the cell's width is preferred, so
# that no gap is left to fill again. Every other cell stays where it is.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient [expr {($row_y - $row_base) / $row_height}] [$row getOrient]
}

# Cells of each row, by their left edge
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getHeight] != $row_height || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $row_base) / $row_height}]
  dict lappend row_cells $row [list [$box xMin] [$box xMax] [$inst getName] [is_fill $master]]
}
dict for {row entries} $row_cells {
  dict set row_cells $row [lsort -integer -index 0 $entries]
}

# Macros and their halos stay clear.
set keepouts {}
set halo_x [expr {int($::env(MACRO_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {int($::env(MACRO_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc in_keepout {x_min y_min x_max y_max} {
  foreach box $::keepouts {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
      return 1
    }
  }
  return 0
}

set removed_fill {}
proc carve {inst x y} {
  global row_cells row_orient row_base row_height removed_fill
  set width [[$inst getMaster] getWidth]
  set target_row [expr {int(round(double($y - $row_base) / $row_height))}]
  set best {}
  set best_cost 1e18
  foreach reach {6 20 60} {
    for {set row [expr {$target_row - $reach}]} {$row <= $target_row + $reach} {incr row} {
      if {![dict exists $row_cells $row]} {
        continue
      }
      set row_y [expr {$row_base + $row * $row_height}]
      set entries [dict get $row_cells $row]
      set count [llength $entries]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $entries $first] x_min x_max name fill
        if {!$fill} {
          continue
        }
        set cost [expr {abs($x_min - $x) + abs($row_y - $y)}]
        if {$cost >= $best_cost} {
          continue
        }
        set covered_end $x_max
        set last $first
        while {$covered_end - $x_min < $width && $last + 1 < $count} {
          lassign [lindex $entries [expr {$last + 1}]] next_min next_max next_name next_fill
          if {!$next_fill || $next_min != $covered_end} {
            break
          }
          set covered_end $next_max
          incr last
        }
        if {$covered_end - $x_min < $width
            || [in_keepout $x_min $row_y [expr {$x_min + $width}] [expr {$row_y + $row_height}]]} {
          continue
        }
        # A gap left over costs a refill cell, weighed as 2 um of distance.
        if {$covered_end - $x_min > $width} {
          set cost [expr {$cost + 2000}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $first $last $x_min $row_y]
        }
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    utl::error FLW 105 "ECO 1: no room for [$inst getName] near ([microns $x], [microns $y])"
  }

  lassign $best row first last x_min row_y
  set block [ord::get_db_block]
  set entries [dict get $row_cells $row]
  foreach entry [lrange $entries $first $last] {
    set fill_inst [$block findInst [lindex $entry 2]]
    lappend removed_fill "[$fill_inst getName] [[$fill_inst getMaster] getName]"
    odb::dbInst_destroy $fill_inst
  }
  set entries [lreplace $entries $first $last \
    [list $x_min [expr {$x_min + [[$inst getMaster] getWidth]}] [$inst getName] 0]]
  dict set row_cells $row $entries
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $x_min $row_y
  $inst setPlacementStatus PLACED
}

# A new flop goes next to its neighbour, and a gate at the mean of the cells it connects,
# in the order in which they were created, which follows the data.
proc target_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 106 "ECO 1: [$inst getName] has no placed cell to go by"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed_at [dict create]
foreach inst $eco_cells {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[dict exists $neighbours $plain]} {
    set box [[cell [dict get $neighbours $plain]] getBBox]
    set target [list [$box xMin] [$box yMin]]
  } else {
    set target [target_of $inst]
  }
  carve $inst {*}$target
  dict set placed_at $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "ECO 1: [llength $eco_cells] cells placed, [llength $removed_fill] fill cells removed"

# REPAIR OF THE NEW PATHS
# The new and changed nets are routed globally first, and every net is then timed on its global
# route, as in the flow's own repair after global routing. The flow's hold margins allow for the
# loss from there to extraction. A session that kept the release's extraction for the old nets
# lost the new nets' wire once the SPEF was read again, and timed them without it.
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental

# Only new nets and cells, and old nets whose pins changed, are open to the repairs. Clock nets
# stay as the tree left them.
set touched_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched_nets $name 1
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || ([dict exists $pins_before [$net getName]] && ![dict exists $touched_nets [$net getName]])} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# The driver of the side table's 16 sinks spans the die from the handshake in the south-west,
# so the new nets get the flow's slew and capacitance repair.
tee -variable design_log [list repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]

# Hold endpoints of the change: every new flop's data and scan inputs, the scan inputs that now
# follow a new flop, the longitudinal flag and the read-back port. Hold to every other endpoint
# is cut while the repair runs. All are repaired to the flow's margin for register inputs, which
# allows for their loss from estimate to extraction. A second exception on the scan inputs
# alone, as the flow's own repair sets, kept the session busy for over ten minutes here.
set eco_data_pins {}
set eco_scan_pins {}
dict for {name neighbour} $neighbours {
  lappend eco_data_pins "$name/D"
  lappend eco_scan_pins "$name/SI" "$neighbour/SI"
}
lappend eco_data_pins u_proc.u_split.v0_longitudinal_reg/D
set endpoint_names [concat $eco_data_pins $eco_scan_pins {hrdata[1]}]
set channel [open $reports/eco1_endpoints.txt w]
puts $channel [join $endpoint_names \n]
close $channel

set others [all_registers -data_pins]
foreach name [concat $eco_data_pins $eco_scan_pins] {
  set others [lsearch -all -inline -not -exact $others [get_pins $name]]
}
set others [concat $others [lsearch -all -inline -not -exact [all_outputs] [get_ports {hrdata[1]}]]]
set_false_path -hold -to $others
tee -variable hold_log [list repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)]
unset_path_exceptions -hold -to $others

foreach object $held {
  $object setDoNotTouch 0
}

# Cells that the repairs added or resized get their room the same way.
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || [is_fill [$inst getMaster]]} {
    continue
  }
  if {![dict exists $placed_at $name]} {
    lappend eco_cells $inst
  } elseif {[lindex [dict get $placed_at $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $row_base) / $row_height}]
  if {[dict exists $row_cells $row]} {
    dict set row_cells $row [lsearch -all -inline -not -index 2 -exact [dict get $row_cells $row] $name]
  }
  carve $inst [$box xMin] [$box yMin]
  dict set placed_at $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  incr repaired
}
puts "ECO 1: $repaired cells added or resized by the repairs, [llength $eco_cells] new cells in all"
set channel [open $reports/eco1_cells.txt w]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "%-48s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel

# Cells of the release that moved or changed would break the frozen placement.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName] || [lrange $before 1 2] ne [$inst getLocation]} {
      utl::error FLW 107 "ECO 1: release cell $name changed from $before"
    }
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 108 "ECO 1: release cell $name was removed"
  }
}
check_placement -verbose

# FILL
# Gaps that the new cells left in the removed fill runs are filled again, under their own prefix.
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
set refill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr refill
  }
}
set channel [open $reports/eco1_removed_fill.txt w]
puts $channel [join $removed_fill \n]
close $channel
puts "ECO 1: [llength $removed_fill] fill cells removed, $refill placed again"

# ROUTING
# A net whose pins changed, or that reaches a new cell, loses its wire and is routed again.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set channel [open $reports/eco1_rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "ECO 1: [llength $rerouted] nets to route"
global_route -end_incremental
write_db $build/5_eco1_grt.odb
puts "ECO 1: global route done after [expr {[clock seconds] - $start}] s"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
proc worst_slack {corner check {to ""}} {
  set arguments [list -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set worst [find_timing_paths {*}$arguments]
  if {![llength $worst]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}
set endpoints [concat [get_pins [concat $eco_data_pins $eco_scan_pins]] [get_ports {hrdata[1]}]]
set channel [open $reports/eco1_grt_timing.rpt w]
puts $channel [format "%-28s %10s %10s" "" "setup SS" "hold FF"]
puts $channel [format "%-28s %10.1f %10.1f" "all endpoints" [worst_slack slow max] [worst_slack fast min]]
puts $channel [format "%-28s %10.1f %10.1f" "new and touched endpoints" [worst_slack slow max $endpoints] [worst_slack fast min $endpoints]]
close $channel
puts "ECO 1: on global routes\n[exec cat $reports/eco1_grt_timing.rpt]"
report_checks -scenes fast -path_delay min -to $endpoints -group_path_count 5 -fields {slew capacitance} > $reports/eco1_grt_hold.rpt
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "grt"} {
  exit
}

# DETAILED ROUTE
# The router may find a pin without an access point on a net next to the change (DRT-1231); the
# rerouted nets' neighbours then lose their wires too, and the route runs once more.
set_thread_count $::env(ROUTE_THREADS)
tee -variable drt_log [list detailed_route -output_drc $reports/5_eco1_drc.rpt -verbose 1]
set_thread_count $::env(NUM_THREADS)
set counts [regexp -all -inline {Number of violations = [0-9]+} $drt_log]
if {![llength $counts]} {
  utl::error FLW 109 "ECO 1: the detailed router reported no violation count"
}
puts "ECO 1: router violations by pass: [join [regexp -all -inline {[0-9]+} [join $counts]] {, }]"
regexp {([0-9]+)$} [lindex $counts end] -> violations
if {$violations != 0} {
  write_db $build/5_eco1_violations.odb
  utl::error FLW 110 "ECO 1: $violations router violations, see $reports/5_eco1_drc.rpt"
}

# ARRIVALS BEFORE, FOR THE REPORT STAGE
set channel [open $reports/eco1_arrivals_before.txt w]
dict for {pin values} $arrivals_before {
  puts $channel "$pin [join $values { }]"
}
close $channel

write_db $build/5_eco1.odb
puts "ECO 1: done in [expr {[clock seconds] - $start}] s"
