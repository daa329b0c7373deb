# ============================================================================
# fast.mk  Synthesis settings of the 1.6 GHz grade
# ============================================================================

# LVT and SLVT cells, with RVT's sequential library only for the clock
# gate cell that the RTL instantiates, and every other RVT cell barred.
# The SLVT share is held to its cap in the layout stages.
SYNTH_VT         := LVT SLVT
SYNTH_EXTRA_LIBS  = $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(call kit_libs,RVT,SS))
SYNTH_DONT_USE   := *_ASAP7_75t_R
export SYNTH_DONT_USE
