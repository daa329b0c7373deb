# ============================================================================
# grade.mk  Period, settings and sources of the 1.6 GHz grade
# ============================================================================

# The grade is built from the same RTL as the base.
CORE_PERIOD_PS := 625.0
FLOW_GRADE     := flow/fast.tcl
export CORE_PERIOD_PS FLOW_GRADE

# Every pin but the pass-through's is copied from the base's floorplan,
# which make fast builds first.
PIN_SOURCE     := build/flow/2_floorplan.def
export PIN_SOURCE

GRADE_FILES    := fast/grade.mk flow/fast.tcl tools/fast.mk $(PIN_SOURCE)

include tools/fast.mk
