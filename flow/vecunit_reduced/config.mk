# Reduced vector unit for CI: one lane and two SRAMs

export DESIGN_NAME = vecunit_reduced
export DESIGN_NICKNAME = vecunit_reduced
export SDC_FILE = flow/vecunit_reduced/func.sdc
export FLOW_SDC = $(abspath flow/vecunit_reduced/func.sdc)

# The 42 um register-file SRAM and its halo need a core of 50 um or more, which the
# reduced block's logic alone would not give at the full block's utilization.
export CORE_UTILIZATION = 40
include flow/common/vecunit.mk
