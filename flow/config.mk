# Khulna-IME flow settings

export IME_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export IME_FLOW = $(IME_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = ime
export DESIGN_NICKNAME = ime
export VERILOG_FILES = $(IME_ROOT)/rtl/ime_tables_pkg.sv \
                       $(filter-out %/ime_tables_pkg.sv,$(sort $(wildcard $(IME_ROOT)/rtl/*.sv)))
export SDC_FILE = $(IME_ROOT)/constraints/ime.sdc

# Macros from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass cost the 904 ps clock its margin on the
# multipliers and the 36-bit accumulate, so adders go through ABC's delay mapping. LVT comes first, which
# makes every flip-flop and clock buffer LVT, and SLVT is left to ABC and repair where slack needs it.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export CORNER = WC

# Lane count
# LANES on the make command line sets the top's parameter for a trial synthesis, and without it the RTL's
# default of 1 stands.
ifneq ($(filter-out 1 2,$(LANES)),)
$(error LANES is '$(LANES)', but the block takes 1 or 2 lanes)
endif
export VERILOG_TOP_PARAMS = $(if $(LANES),LANES $(LANES))

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline comes from the first full synthesis (make outline) and is fixed at RTL freeze.
include $(IME_FLOW)/outline.mk
export POST_FLOORPLAN_TCL = $(IME_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(IME_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(IME_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(IME_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.15
export POST_GLOBAL_PLACE_TCL = $(IME_FLOW)/place.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(IME_FLOW)/clock.tcl
export POST_CTS_TCL = $(IME_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IME_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(IME_FLOW)/global_route_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(IME_FLOW)/setup.tcl
