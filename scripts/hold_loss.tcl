source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {HOLD_ODB HOLD_PARASITICS HOLD_CSV} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set input $::env(HOLD_ODB)
set parasitics $::env(HOLD_PARASITICS)
set spefs {}
if {$parasitics eq "spef"} {
  foreach corner {fast slow} {
    set name HOLD_SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "ERROR: parasitics from SPEF need a readable $name"
      exit 1
    }
    lappend spefs $corner $::env($name)
  }
} elseif {$parasitics ni {global placement}} {
  puts "ERROR: HOLD_PARASITICS is $parasitics, not global, placement or spef"
  exit 1
}
if {![file readable $input]} {
  puts "ERROR: cannot read $input"
  exit 1
}

set start [clock seconds]
load_design $input
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# PARASITICS
# The routes of 5_grt.odb do not survive in the database, so they are routed again with the
# layers and adjustments of the global route stage. Incremental routes of the repair may differ.
switch $parasitics {
  global {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5-M7 0.15
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  spef {
    foreach {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
  }
}
puts "HOLD LOSS: parasitics ready after [expr {[clock seconds] - $start}] s"

# CLOCK BRANCHES
# Each clock net is followed back through the tree to the first clock gate, or to the port
# for an ungated branch.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none ""]
}

proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set gate "ungated"
  } elseif {$kind eq "none"} {
    set gate "undriven"
  } elseif {[string match ICG* [[$driver getMaster] getName]]} {
    set gate [$driver getName]
  } else {
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set gate "stopped at [$driver getName]"
    } else {
      set gate [gate_of [$input getNet]]
    }
  }
  set gate_cache($name) $gate
  return $gate
}

# The database keeps the netlist's escaped brackets, which the timer's names drop.
proc instance_of {pin_name} {
  set name [string range $pin_name 0 [string last / $pin_name]-1]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 90 "no instance for $pin_name"
  }
  return $inst
}

# Leaf clock net and gate of the register that owns a pin, or of a port.
proc branch_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return [list port port]
  }
  set inst [instance_of $pin_name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return [list unclocked unclocked]
      }
      return [list [$net getName] [gate_of $net]]
    }
  }
  return [list unclocked unclocked]
}

proc endpoint_class {pin_name} {
  if {[string first / $pin_name] < 0} {
    return "output port"
  }
  set inst [instance_of $pin_name]
  set master [[$inst getMaster] getName]
  set pin [string range $pin_name [string last / $pin_name]+1 end]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[regexp {^(DFF|SDF|DLL)} $master]} {
    return [expr {$pin eq "SI" ? "scan SI" : "register D"}]
  }
  return "other"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# HOLD AT THE FAST CORNER
# Path ends are invalid after the next search, so everything is read out of each one at once.
# The cell delay of every buffer on the data path is kept for the scan hops.
set hold [dict create]
set buffer_delay [dict create]
foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set path [$path_end path]
  set endpoint [get_full_name [$path pin]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  dict set hold $endpoint [list [sta::time_sta_ui [$path_end slack]] $startpoint \
    [sta::time_sta_ui [$path_end clk_skew]]]

  set delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      if {[get_property $pin direction] eq "input"} {
        set previous [$point arrival]
      } elseif {$previous ne ""} {
        set delay [expr {$delay + [$point arrival] - $previous}]
        incr count
        set previous ""
      }
    }
  }
  dict set buffer_delay $endpoint [list $count [sta::time_sta_ui $delay]]
}
puts "HOLD LOSS: [dict size $hold] hold endpoints after [expr {[clock seconds] - $start}] s"

# SETUP AT THE SLOW CORNER
set setup [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  dict set setup [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]
}
puts "HOLD LOSS: [dict size $setup] setup endpoints after [expr {[clock seconds] - $start}] s"

# ENDPOINT TABLE
set csv [open $::env(HOLD_CSV) w]
puts $csv "endpoint,class,hold_slack,setup_slack,skew,launch,launch_leaf,launch_gate,capture_leaf,capture_gate"
dict for {endpoint figures} $hold {
  lassign $figures slack startpoint skew
  set class [endpoint_class $endpoint]
  set setup_slack [expr {[dict exists $setup $endpoint] ? [format %.3f [dict get $setup $endpoint]] : ""}]
  lassign [branch_of $startpoint] launch_leaf launch_gate
  if {$class eq "output port"} {
    lassign {port port} capture_leaf capture_gate
  } else {
    lassign [branch_of $endpoint] capture_leaf capture_gate
  }
  puts $csv [join [list $endpoint $class [format %.3f $slack] $setup_slack [format %.3f $skew] $startpoint \
    $launch_leaf $launch_gate $capture_leaf $capture_gate] ,]
}
close $csv
puts "HOLD LOSS: endpoints written to $::env(HOLD_CSV)"

# SCAN HOPS
# Each scan input is followed back through buffers to the flop or lockup latch that launches
# it. The chain's port buffers count as the port. Clock arrivals are the mean of early and late
# at the fast corner, as the flow's clock report gives them.
if {![info exists ::env(HOLD_HOPS_CSV)]} {
  exit
}

proc clock_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    return [list $clock [sta::time_sta_ui [dict get $corners fast]]]
  }
  return {none ""}
}

set hops [open $::env(HOLD_HOPS_CSV) w]
puts $hops "capture,launch,launch_kind,buffers,buffers_on_path,buffer_delay,hold_slack,launch_clock,capture_clock,skew,launch_leaf,launch_gate,capture_leaf,capture_gate"
set count 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$si getNet]
  set buffers 0
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
      set launch_kind $kind
      set launch [expr {$kind eq "port" ? $driver : ""}]
      break
    }
    set master [$driver getMaster]
    if {[string match scan_in_buffer_* [$driver getName]]} {
      set launch_kind port
      lassign [driver_of [[$driver findITerm A] getNet]] kind launch
      while {$kind eq "inst" && [is_buffer [$launch getMaster]]} {
        lassign [driver_of [[$launch findITerm A] getNet]] kind launch
      }
      break
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      set launch_kind flop
      set launch [$driver getName]
      break
    }
    if {[string match DLL* [$master getName]]} {
      set launch_kind latch
      set launch [$driver getName]
      break
    }
    if {![is_buffer $master]} {
      set launch_kind "logic [$master getName]"
      set launch [$driver getName]
      break
    }
    incr buffers
    set net [[$driver findITerm A] getNet]
  }

  set capture [string map {\\[ [ \\] ]} "[$inst getName]/SI"]
  lassign [clock_arrival $inst] capture_clock capture_time
  lassign [branch_of $capture] capture_leaf capture_gate
  if {$launch_kind in {flop latch}} {
    set launch_inst [$block findInst $launch]
    set launch [string map {\\[ [ \\] ]} $launch]
    lassign [clock_arrival $launch_inst] launch_clock launch_time
    lassign [branch_of "$launch/CLK"] launch_leaf launch_gate
    set skew [format %.3f [expr {$capture_time - $launch_time}]]
  } else {
    lassign {"" "" port port ""} launch_clock launch_time launch_leaf launch_gate skew
  }
  set slack ""
  lassign {"" ""} on_path delay
  if {[dict exists $hold $capture]} {
    set slack [format %.3f [lindex [dict get $hold $capture] 0]]
    lassign [dict get $buffer_delay $capture] on_path delay
    set delay [format %.3f $delay]
  }
  puts $hops [join [list $capture $launch $launch_kind $buffers $on_path $delay $slack $launch_clock \
    $capture_clock $skew $launch_leaf $launch_gate $capture_leaf $capture_gate] ,]
  incr count
}
close $hops
puts "HOLD LOSS: $count scan hops written to $::env(HOLD_HOPS_CSV) after [expr {[clock seconds] - $start}] s"
