set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# TECHNOLOGY, CELLS AND MACROS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# CORNERS
# The kit's SIMPLE libraries carry a timing group on an output port (STA-1212), which is harmless.
suppress_message STA 1212

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# DESIGN
# Dont-use lists and wire estimates need a linked design, so they follow the netlist or database.
proc load_design {file} {
  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $::env(TOP)
  } else {
    read_db $file
  }

  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform estimates clock wires with M1-like resistance, but the tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS
# Any warning while the SDC is read (a name that matches nothing, above all) and any
# unconstrained endpoint or unclocked register stops the stage.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $sdc_log]
  if {[llength $problems]} {
    utl::error FLW 1 "$sdc does not read clean:\n[join $problems \n]"
  }

  tee -variable setup_log {check_setup -verbose}
  if {[string trim $setup_log] ne ""} {
    utl::error FLW 2 "check_setup on $sdc:\n$setup_log"
  }
}

# HOLD REPAIR
# Each endpoint class is repaired to its own margin (flow/layout.mk). The scan inputs lose the
# least from global routes to extraction, so the other endpoints are repaired first with the scan
# inputs cut, and then every endpoint to the scan inputs' margin. The SRAM clock pins carry extra
# hold uncertainty meanwhile, which replaces the SDC's own on those pins and includes it.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  return $pins
}

proc repair_hold {} {
  set pins [macro_clock_pins]
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $pins
  set_false_path -hold -to $scan_inputs
  tee -variable others [list repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)]
  unset_path_exceptions -hold -to $scan_inputs
  tee -variable scan [list repair_timing -hold -hold_margin $::env(REPAIR_SCAN_HOLD_MARGIN)]
  unset_clock_uncertainty -hold $pins
  return "$others\n$scan"
}
