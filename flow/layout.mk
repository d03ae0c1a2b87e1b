# LAYOUT SETTINGS
# Included by the Makefile after flow/config.mk. Every layout stage counts this file as an input;
# synthesis does not.

# PLACEMENT AND ROUTING
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS  = M4-M7

# FLOORPLAN
# The frozen outline (doc/plan.rst, "Frozen outline"): a 3:2 die whose core the routed cell and
# macro area of run 006 fills to 53%. The trial outline was 262.44 x 174.96 um (runs/002).
DIE_AREA   = 0 0 259.20 172.80
CORE_AREA  = 2.16 2.16 257.04 170.64
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 1.08
# The placed database lies before the 8 to 24% of cell growth to routing, so the check allows 6 points.
UTILIZATION_TARGET    = 53
UTILIZATION_TOLERANCE = 6

# PLACEMENT
# The lowest two-point step that the placement stage accepts, 0.05 above the uniform density of 0.46
PLACE_DENSITY      = 0.52
SETUP_SLACK_MARGIN = 20
HOLD_SLACK_MARGIN  = 10

# REPAIR AFTER THE TREE AND ON GLOBAL ROUTES
# Extraction read up to 346 ps of slew against the 320 ps limit where the global-route estimate
# read none (run 006), so slew and capacitance are repaired 20% inside their limits.
SLEW_MARGIN = 20
CAP_MARGIN  = 20

# CLOCK TREE
# The SRAMs' clocks are brought to the registers' mean arrival at SS less this advance (ps), which
# moves slack from their input paths to their output paths (doc/plan.rst, "Clock structure").
MACRO_CLOCK_ADVANCE = fakeram_256x128=0 fakeram7_64x256=60

# HOLD REPAIR
# After the tree and on global routes, each class of endpoint is repaired to the ECO's 5 ps plus
# the 95th percentile of its hold loss from global routes to extraction in run 008 (runs/010): 2.5 ps
# on scan inputs and 7.9 ps on register inputs. The SRAM inputs lose 20.2 ps, so their clock pins
# carry 12 ps of hold uncertainty beyond the SDC's 8 ps meanwhile, on top of the 13 ps margin.
REPAIR_HOLD_MARGIN      = 13
REPAIR_SCAN_HOLD_MARGIN = 8
MACRO_HOLD_UNCERTAINTY  = 20
