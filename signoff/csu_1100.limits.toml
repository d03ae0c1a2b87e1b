kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

# CLOCKS
# The speed grade runs the core clock at 1.1 GHz. The fabric clock, scan shift and every port
# budget stay as in the block's own limits.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS
[[timing.port]]
name = ["cell_*"]              # cell stream and its ready
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["sub_*"]               # subcluster record and its ready
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]                   # scan ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # tester side of scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cells_per_cycle"
min = 1.8

# OUTLINE
# The block's frozen outline: a 3:2 die of 259.20 x 172.80 um (core 254.88 x 168.48 um), so
# that the grade drops into the same sector slot.
[[goal]]
figure = "die_area_um2"
min = 44789.0
max = 44790.5
