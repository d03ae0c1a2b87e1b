# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The tester holds scan_en high for the whole shift, so every flop shifts and every clock gate is open.
# The case is set on the scan flops' SE pins and not on the port, because OpenSTA passes no rising
# edge through the kit's clock gate once its SE pin is constant. The gates are timed as open, and
# scan_en is checked at their SE pins like any gate enable.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the margin of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {cell_valid cell_data[*] sub_ready scan_en scan_in[*]}]
set core_outputs [get_ports {cell_ready sub_valid sub_data[*] scan_out[*]}]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CLOCK DOMAIN CROSSINGS
# Both clocks come from the tester's one shift clock here, so paths between them are timed
# as ordinary paths. This checks setup and hold at the lockup latch where the fabric flops
# join a chain.
# The core tree is about 150 ps longer than the fabric tree, so fabric-to-core paths into a
# functional D pin miss hold by as much. While scan_en is high every scan flop takes SI and
# no D pin is captured, and in functional mode these crossings have no hold check at all. Only
# their hold is cut, only into the D pins of the core-side registers of the configuration
# handshake, and the scan path through the lockup latch keeps its check.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_cfg_cdc.u_req_sync.stage1_reg/D u_status_cdc.u_ack_sync.stage1_reg/D u_cfg_cdc.dst_data*_reg/D}]

# RESET PIN
# rst_n is asynchronous at the pin and reaches only the first stage of the reset synchronizer.
# The timer needs a clock on the port to time it at all, so it gets a zero delay on clk, and
# the path is then bounded to the functional 500 ps and its hold is cut.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
