# DESIGN
DESIGN    = csu
TOP       = csu_top
BUILD_DIR = build/$(DESIGN)

# Placement and repair repeat exactly only at a fixed thread count.
NUM_THREADS ?= 4

FUNC_SDC  = constraints/csu_func.sdc
SHIFT_SDC = constraints/csu_shift.sdc

# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef

TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS     = fakeram_256x128 fakeram7_64x256
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# LIBERTY
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIB_FILES = $(strip $(call corner_libs,SS))
FAST_LIB_FILES = $(strip $(call corner_libs,FF))

# The SRAMs have a typical view only, which both corners read.
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Flops, ties and synthesis buffers are LVT. SDF* and ICG* are swapped in or instantiated,
# never chosen by a mapper. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin.
FLOP_VT        = L
FLOP_LIB_FILE  = $(LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)VT_SS_nldm_220123.lib
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# SYNTHESIS
# The stock flow's area option maps for delay, and at this size it costs about half again
# in area and puts over a third of the cells in SLVT, against a limit of 32%. The default
# script is used, with all three flavours open to it.
ABC_SCRIPT      = $(FLOW_HOME)/scripts/abc_speed.script
ADDER_EXTRA_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(FLOP_VT)
ABC_LOAD_FF     = 3.898
TIEHI_CELL      = TIEHIx1_ASAP7_75t_$(FLOP_VT) H
TIELO_CELL      = TIELOx1_ASAP7_75t_$(FLOP_VT) L
BUFFER_CELL     = BUFx2_ASAP7_75t_$(FLOP_VT) A Y

# The layout's settings are in flow/layout.mk, so that changing one reruns the layout stages
# and not synthesis.
