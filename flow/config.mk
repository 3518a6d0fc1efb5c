# Pectolite-SDE flow settings

export DESIGN_NAME = pectolite_sde
export DESIGN_NICKNAME = pectolite_sde
export PLATFORM = asap7
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints come from the project's own synthesis
export VERILOG_FILES =
export SDC_FILE ?= $(FLOW_DIR)../sdc/func_high.sdc

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Repair at the slow and the fast corner, each with the macros' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export MACRO_NAMES = fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Outline fixed at RTL freeze: the frozen netlist's cells at their scan
# size and the macros fill 60% of the core outside the keep-out, at 1.2:1,
# with 2.16 um for the pins on each side
export DIE_AREA = 0 0 266.436 222.750
export CORE_AREA = 2.160 2.160 264.276 220.590
export KEEPOUT_SIZE ?= 40
export MACRO_CHANNEL = 8
export MACRO_FACING_CHANNEL = 12
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)place_repair.tcl
export SCAN_CHAINS = 16

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The stock metrics reports never end where an input selects the clock ahead
# of a port budget's reference pin
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing
include $(FLOW_DIR)clock.mk
include $(FLOW_DIR)route.mk
