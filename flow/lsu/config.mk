# Load-store unit: five SRAMs, two asynchronous clocks, one mode

export DESIGN_NAME = lsu
export DESIGN_NICKNAME = lsu
export SDC_FILE = flow/lsu/func.sdc
export FLOW_SDC = $(abspath flow/lsu/func.sdc)

# The flow runs from the repository root, so every path here is relative to it.
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard rtl/lsu/*.sv))
export SYNTH_HDL_FRONTEND = slang

# synthesis
# Synthesis maps to RVT alone: the stock run gives ASAP7_USE_VT=RVT on the synthesis stage's
# command line and all three flavors from floorplan on, so repair may use LVT and SLVT.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The synthesized area grows by about 5% through the tree and repair, as on the vector unit, so 62
# gives a routed utilization near 65% by signoff's figure.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY = 0.62

# Clock wires are estimated on M5, whose resistance is well below the platform's clock estimate.
# The platform assigns SET_RC_TCL after this file is read, hence the override.
override export SET_RC_TCL = flow/common/set_rc.tcl

# clock tree and repair
# The SRAM clock pins are hung on the register tree after the tree is built, and timing is repaired
# on the built tree with the SDC read again (flow/common/post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/common/pre_grt.tcl

export SKIP_REPORT_METRICS = 1
