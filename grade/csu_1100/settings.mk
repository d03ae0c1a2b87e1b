# SPEED GRADE CSU_1100
# Read after flow/config.mk and flow/layout.mk when GRADE is csu_1100. Everything not set here is
# the release's, so the grade runs the release's scripts on the release's outline and grid.
BUILD_DIR   = build/csu_1100
DESIGN_JSON = grade/csu_1100/design.json
RTL_FILES  := $(shell jq -r '.files[]' $(DESIGN_JSON))
FUNC_SDC    = constraints/csu_1100_func.sdc

# Pinned apart from the release's counts, so that the two builds share the machine and each repeats.
NUM_THREADS   = 4
ROUTE_THREADS = 6

# BENCH
# The own power and isolation scripts run the grade's bench copy at the grade's clock.
BENCH_PERIOD_NS = 0.909

# OWN CHECKS
# Release 1.2's power and hold-buffer recovery targets belong to that release. The grade reports
# both figures in its run records.
CHECK_SHELL = reset_xcheck scan_shift power_report operand_isolation
CHECK_TCL   = gating_share slvt_share utilization

# CLOCK TREE
# The release's tree stage runs first, then grade/csu_1100/skew.tcl moves the clock pins below to
# the arrival given in ps against the mean register arrival at SS (doc/plan.rst, "Speed grade").
CTS_SCRIPT   = grade/csu_1100/cts.tcl
GRADE_INPUTS = grade/csu_1100/settings.mk grade/csu_1100/skew.tcl
USEFUL_SKEW  = u_store.u_ingest.g_port[0].u_gate.u_icg/CLK=-80 \
  u_store.u_ingest.g_port[1].u_gate.u_icg/CLK=-80 \
  u_store.cell_ready_reg/CLK=-20 \
  u_proc.sub_valid_reg/CLK=20 \
  u_proc.u_out.skid_valid_reg/CLK=20 \
  u_proc.record_credit_reg/CLK=20 \
  u_proc.u_pass2.g_lane[0].u_lane.out_valid_reg/CLK=0 \
  u_proc.u_pass2.g_lane[1].u_lane.out_valid_reg/CLK=0
