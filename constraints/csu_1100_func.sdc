# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, so every clock gate and scan flop sees scan_en low.
set_case_analysis 0 [get_ports scan_en]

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

# Cell stream
set_input_delay {*}$core -max 650 [get_ports {cell_valid cell_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cell_valid cell_data[*]}]
set_output_delay {*}$core -max 650 [get_ports cell_ready]
set_output_delay {*}$core -min 0 [get_ports cell_ready]

# Subcluster records
set_output_delay {*}$core -max 450 [get_ports {sub_valid sub_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {sub_valid sub_data[*]}]
set_input_delay {*}$core -max 450 [get_ports sub_ready]
set_input_delay {*}$core -min 0 [get_ports sub_ready]

# Scan ports, idle in this mode
# Chain 0 starts with the hclk flops, so scan_in[0] is timed on hclk and the other chains' inputs on clk.
set_input_delay {*}$core -max 454.5 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 454.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan input of the chain that starts with the hclk flops
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]

# CLOCK DOMAIN CROSSINGS
# The configuration and status handshakes cross between clk and hclk through two-flop
# synchronizers, with the data held in a register until the request has been seen. Both
# request and data are bounded to one core clock period of wire and logic, so the data
# settles before the synchronized request can reach the capture flops. Hold has no meaning
# between the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESET PIN
# rst_n is asynchronous at the pin and reaches only the first stage of the reset synchronizer.
# The timer needs a clock on the port to time it at all, so it gets a zero delay on clk, and
# the path is then bounded to half a core clock period and its hold is cut.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 454.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
