# Vector unit after the ninth-lane drop: nine lanes and fourteen SRAMs

export DESIGN_NAME = vecunit9
export DESIGN_NICKNAME = vecunit9
export SDC_FILE = flow/vecunit9/func.sdc
export FLOW_SDC = $(abspath flow/vecunit9/func.sdc)

# The eight-lane block's utilization and halo, so that the core grows with the logic.
export CORE_UTILIZATION = 62
override export MACRO_PLACE_HALO = 2 2

# Keep every SRAM at the core's edge. With the default boundary weight the macro placer left the
# ninth register file in the middle of the core, 5.3 um from another, and the grid cannot repair the
# 1.3 um channel between their halos (PDN-0179).
export RTLMP_BOUNDARY_WT = 200

include flow/common/vecunit.mk
