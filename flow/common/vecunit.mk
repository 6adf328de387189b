# Stock ORFS settings shared by the vector unit's configurations

# The flow runs from the repository root, so every path here is relative to it.
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard rtl/vecunit/*.sv))
export SYNTH_HDL_FRONTEND = slang

# synthesis
# Synthesis maps to RVT alone: the stock run gives ASAP7_USE_VT=RVT on the synthesis stage's
# command line and all three flavors from floorplan on, so repair may use LVT and SLVT.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = flow/common/pre_floorplan.tcl
export CORE_UTILIZATION ?= 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 4 4
export PLACE_DENSITY ?= 0.62

# power grid
export PRE_PDN_TCL = flow/common/pre_pdn.tcl
export POST_PDN_TCL = flow/common/post_pdn.tcl

# Clock wires are estimated on M5, whose resistance is well below the platform's clock estimate.
# The platform assigns SET_RC_TCL after this file is read, hence the override.
override export SET_RC_TCL = flow/common/set_rc.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/common/pre_grt.tcl

# The clock mux select is an input ahead of the tree, where report_checks -from never ends.
export SKIP_REPORT_METRICS = 1
