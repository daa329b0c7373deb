# ============================================================================
# eco.mk  Synthesis and layout commands of the metal-only ECO
# ============================================================================

# Kept apart from flow.mk, which every base stage's stamp reads.

ECO_SYNTH_CMD = $(SYNTH) tools/synth.tcl srspm $(ECO_SRC)/rtl/files.f constraints/srspm_func.sdc \
                  $(ECO_DIR)/synth $(THREADS) $(SYNTH_LIBS)

SPARE_ECO_CMD = STAGE_INPUT=$(FLOW_DIR)/6_final.odb FLOW_DIR=$(ECO_FLOW) PYTHON=$(PYTHON) \
                $(PNR) -threads $(THREADS) -exit eco/unmapped_access.tcl
