# ============================================================================
# grade.mk  Period, settings and sources of the 1.6 GHz grade
# ============================================================================

# The grade is release 2.0's function: the RTL copy with the ECO's patch,
# which eco/eco.mk makes in build/eco/src.
CORE_PERIOD_PS := 625.0
FLOW_GRADE     := flow/fast.tcl
export CORE_PERIOD_PS FLOW_GRADE

SYNTH_FILELIST := build/eco/src/rtl/files.f
SYNTH_DEPS     := build/eco/src/.applied

# Every pin but the pass-through's is copied from the base's floorplan,
# which make fast builds first.
PIN_SOURCE     := build/flow/2_floorplan.def
export PIN_SOURCE

GRADE_FILES    := fast/grade.mk flow/fast.tcl tools/fast.mk $(PIN_SOURCE)

include tools/fast.mk
