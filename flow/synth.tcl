yosys -import

set build $::env(BUILD_DIR)
set top $::env(TOP)
set reports $build/reports

# LIBRARIES
# The cells and SRAMs are black boxes, so the wrappers' instances resolve.
read_liberty -lib -overwrite {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIB_FILES)

# ELABORATION
# Parameters keep their RTL defaults, so the netlist is the design that the bench and the equivalence check see.
read_slang --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Register arrays are mapped one word at a time, ahead of synth. Its memory pass joins words
# that are written together (opt_mem_widen), and the flops then took the names of other words
# of the RTL array, which the rtl check paired wrongly (194 registers of the split unit in run
# 006). The Tcl proc command shadows the Yosys pass of that name.
yosys proc
memory_collect
memory_map

# The groups under the top stay separate until the cells are counted.
setattr -mod -set keep_hierarchy 1 $top %M

# GENERIC SYNTHESIS
# Adders stay as gates for ABC rather than the kit's FAx1 and HAxp5, which are slow, and
# ABC runs once, on the Liberty cells, rather than also as a generic pass here.
synth -top $top -flatten -noabc -extra-map $::env(ADDER_EXTRA_MAP)
opt -purge

# Flops are named after the register bit they hold, so equivalence pairs them by name.
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set constraints $build/objects/abc.constr
file mkdir [file dirname $constraints]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraints
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# CELL COUNT BY GROUP
set stat_libs {}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs -top $top

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $reports/synth_check.txt check -mapped -assert
tee -q -a $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# VT SHARE
set channel [open $build/1_synth.v]
set netlist [read $channel]
close $channel
set report [open $reports/synth_stat.txt a]
set total [regexp -all -line {^\s+\S+_ASAP7_75t_(?:L|R|SL)\s} $netlist]
foreach flavour {L R SL} {
  set count [regexp -all -line "^\\s+\\S+_ASAP7_75t_${flavour}\\s" $netlist]
  puts $report [format "%-4s %7d cells %5.1f %%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
close $report
