set view $::env(VIEW)
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(TOP)
set_thread_count $::env(NUM_THREADS)
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]

# LIBERTY MODEL OF ONE CORNER
# With both corners loaded, the fast model takes the slow clock-to-output, so each corner's
# model is written in a session of its own that reads only that corner's Liberty.
if {$view in {slow fast}} {
  foreach lib [concat [dict get $libraries $view] $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_db $build/final.odb
  read_spef $build/final_$view.spef

  # The model would count the input ports' driving cell into every arc, so the functional SDC
  # is read without set_driving_cell.
  set ::clock_tree_built 1
  set source [open $::env(FUNC_SDC)]
  set text [read $source]
  close $source
  set sdc [file join $views model_$view.sdc]
  set model_sdc [open $sdc w]
  puts $model_sdc [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $model_sdc
  read_sdc $sdc
  file delete $sdc

  write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
  puts "VIEWS: $views/${top}_$view.lib written"
  exit
}

# STAND-ALONE SDC OF ONE MODE
# The project's SDC takes its port delays from at_mean_arrival, which the sign-off command
# defines. The delivered copy names the register pin that it chose instead, so that it reads
# in any timer. Both corners are loaded, so the pin is the one nearest the mean at both.
if {$view ni {func shift}} {
  error "VIEW must be slow, fast, func or shift, not $view"
}
define_corners slow fast
dict for {corner files} $libraries {
  foreach lib [concat $files $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

set sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $view]
set ::clock_tree_built 1
read_sdc $sdc
set source [open $sdc]
set text [read $source]
close $source

regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $text "" text
regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n[^\n]*\n\}} $text {set_propagated_clock [all_clocks]} text
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
  set slow [format %.1f [mean_clock_arrival $clock slow]]
  set fast [format %.1f [mean_clock_arrival $clock fast]]
  set comment "# Port delays on $clock count from its arrival at $pin, the register nearest the\n"
  append comment "# mean arrival of $clock at its registers ($slow ps after the $clock pin at SS, $fast ps at FF)."
  set text [string map [list $line $comment] $text]
  set text [string map [list "{*}\$$variable " "-clock $clock -reference_pin \[get_pins {$pin}\] "] $text]
  puts "VIEWS: $view, $clock: reference pin $pin, mean arrival $slow ps at SS, $fast ps at FF"
}
# The shift SDC must hold the scan flops' SE pins and leave the port free, so that the gates are
# timed as open in any timer.
if {$view eq "shift"} {
  set port_case {set_case_analysis 1 [get_ports scan_en]}
  set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
  if {[string first $port_case $text] >= 0 || [string first $pin_case $text] < 0} {
    error "the shift SDC must hold the scan flops' SE pins with '$pin_case' and not the port"
  }
}

foreach leftover {at_mean_arrival /opt/signoff clock_tree_built "{*}"} {
  if {[string first $leftover $text] >= 0} {
    error "the delivered $view SDC still holds $leftover"
  }
}

set output [open $views/[file tail $sdc] w]
puts -nonewline $output $text
close $output
puts "VIEWS: $views/[file tail $sdc] written"
