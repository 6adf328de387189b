# Vector unit, full size: eight lanes and twelve SRAMs

export DESIGN_NAME = vecunit
export DESIGN_NICKNAME = vecunit
export SDC_FILE = flow/vecunit/func.sdc
export FLOW_SDC = $(abspath flow/vecunit/func.sdc)

include flow/common/vecunit.mk
