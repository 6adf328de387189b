# Vector unit after the ninth-lane drop: nine lanes and fourteen SRAMs

export DESIGN_NAME = vecunit9
export DESIGN_NICKNAME = vecunit9
export SDC_FILE = flow/vecunit9/func.sdc
export FLOW_SDC = $(abspath flow/vecunit9/func.sdc)

# The eight-lane block's utilization and halo, so that the core grows with the logic.
export CORE_UTILIZATION = 62
override export MACRO_PLACE_HALO = 2 2

include flow/common/vecunit.mk
