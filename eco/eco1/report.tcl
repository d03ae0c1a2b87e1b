source flow/setup.tcl

# One mode a session: the functional SDC cuts hold between the clocks, and the shift SDC times
# the scan hops across them.
set mode $::env(ECO1_MODE)
set sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
load_design $build/final.odb
set ::clock_tree_built 1
read_constraints $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set block [ord::get_db_block]

proc worst_path {corner check to} {
  set worst [find_timing_paths -to $to -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return {}
  }
  set path [lindex $worst 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [[$path path] pin]]]
}

# HOLD AND SETUP ON THE NEW AND TOUCHED ENDPOINTS
# The ECO stage lists them. Each must keep 5 ps of hold at FF, the flow's own ECO margin.
set hold_target 5.0
set channel [open $build/reports/eco1_endpoints.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set report [open $build/reports/eco1_${mode}_endpoints.rpt w]
puts $report [format "%-52s %10s %10s" "endpoint ($mode mode)" "setup SS" "hold FF"]
set failed {}
set untimed {}
foreach name $names {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    utl::error FLW 120 "ECO 1: endpoint $name is not in the database"
  }
  set setup [worst_path slow max $object]
  set hold [worst_path fast min $object]
  set setup_text untimed
  if {[llength $setup]} {
    set setup_text [format %.1f [lindex $setup 0]]
  }
  if {![llength $hold]} {
    # The functional SDC cuts hold from hclk into the configuration word's destination.
    if {$mode eq "func" && ![string match {u_cfg_cdc.dst_data\[*\]_reg/D} $name]} {
      lappend untimed $name
    }
    puts $report [format "%-52s %10s %10s" $name $setup_text untimed]
    continue
  }
  puts $report [format "%-52s %10s %10.1f" $name $setup_text [lindex $hold 0]]
  if {[lindex $hold 0] < $hold_target} {
    lappend failed "$name [format %.1f [lindex $hold 0]]"
  }
}

set all_setup [worst_path slow max [all_registers -data_pins]]
set all_hold [worst_path fast min [all_registers -data_pins]]
puts $report "\nworst setup at SS, every register: [format %.1f [lindex $all_setup 0]] ps at [lindex $all_setup 1]"
puts $report "worst hold at FF, every register: [format %.1f [lindex $all_hold 0]] ps at [lindex $all_hold 1]"
puts $report "endpoints under $hold_target ps of hold: [llength $failed]"
foreach line $failed {
  puts $report "  $line"
}
close $report
puts [exec cat $build/reports/eco1_${mode}_endpoints.rpt]

# Untimed endpoints are expected in shift mode, for the functional paths that its case analysis
# turns off, and in functional mode only at the crossing above.
if {$mode eq "func" && [llength $untimed]} {
  utl::error FLW 121 "ECO 1: endpoints untimed in functional mode: [join $untimed {, }]"
}

if {$mode eq "func"} {
  # CLOCK ARRIVALS
  # The old sinks on the leaf nets that took new flops, before and after the change.
  set channel [open $build/reports/eco1_arrivals_before.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set report [open $build/reports/eco1_clock_arrivals.rpt w]
  puts $report [format "%-64s %9s %9s %7s %9s %9s %7s" "sink" "SS before" "SS after" "change" "FF before" "FF after" "change"]
  set largest 0.0
  foreach line $lines {
    lassign $line pin net slow_before fast_before
    set object [get_pins $pin]
    set slow_after [get_property $object arrival_max_rise]
    set fast_after [get_property $object arrival_min_rise]
    set largest [expr {max($largest, abs($slow_after - $slow_before), abs($fast_after - $fast_before))}]
    puts $report [format "%-64s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $pin $slow_before $slow_after \
      [expr {$slow_after - $slow_before}] $fast_before $fast_after [expr {$fast_after - $fast_before}]]
  }
  puts $report "\n[llength $lines] old sinks on [llength [lsort -unique [lmap line $lines {lindex $line 1}]]] leaf nets, largest change [format %.1f $largest] ps"
  close $report
  puts "ECO 1: largest arrival change of an old sink [format %.1f $largest] ps"

  # SCAN CHAINS
  # Traced back from each scan_out through buffers, the lockup latch and the flops' scan inputs,
  # in the format of the scan stage's report.
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  set lines {}
  set lengths {}
  set flop_total 0
  set hclk_head ""
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set latch_after ""
    set steps 0
    while {1} {
      if {[incr steps] > 100000} {
        utl::error FLW 122 "ECO 1: chain $chain does not end"
      }
      set bterms [$net getBTerms]
      if {[llength $bterms] && [[lindex $bterms 0] getName] eq "scan_in\[$chain\]"} {
        break
      }
      set inst [driver_of $net]
      if {$inst eq ""} {
        utl::error FLW 123 "ECO 1: chain $chain: [$net getName] has no driver"
      }
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $master]} {
        set latch_after [llength $flops]
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        utl::error FLW 124 "ECO 1: chain $chain passes [$inst getName] ($master)"
      }
    }
    set flops [lreverse $flops]
    set wire 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops [expr {$index - 1}]] getOrigin] x0 y0
      lassign [[lindex $flops $index] getOrigin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set length [llength $flops]
    if {$latch_after ne ""} {
      set hclk_count [expr {$length - $latch_after}]
      set hclk_head "lockup latch scan_lockup_latch after [[lindex $flops [expr {$hclk_count - 1}]] getName] ($hclk_count hclk flops at the head of chain $chain)"
    }
    lappend lengths $length
    incr flop_total $length
    lappend lines [format "%-5d %6d %-12s %-12s %10.1f %-5s %s -> %s" $chain $length "scan_in\[$chain\]" \
      "scan_out\[$chain\]" [ord::dbu_to_microns $wire] [expr {$inversions % 2 ? "odd" : "even"}] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  set report [open $build/reports/scan_chains.rpt w]
  puts $report "chains 8, flops $flop_total, length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  puts $report $hclk_head
  puts $report "inversions equal the length, so an odd chain returns its scan input inverted\n"
  puts $report [format "%-5s %6s %-12s %-12s %10s %-5s %s" chain length in out "wire (um)" parity "first -> last flop"]
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts [exec cat $build/reports/scan_chains.rpt]
}

if {[llength $failed]} {
  utl::error FLW 125 "ECO 1: [llength $failed] new or touched endpoints under $hold_target ps of hold in $mode mode"
}
