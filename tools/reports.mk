# ============================================================================
# reports.mk  Layout tool commands for reports that no stage reads
# ============================================================================

# Kept apart from flow.mk, which every stage's stamp reads, so that a new
# report does not redo the stages.

# One corner's pass-through report; the corner is given by BUS_CORNER
BUS_REPORT_CMD = STAGE_INPUT=$(FLOW_DIR)/6_final.odb \
                 $(PNR) -threads $(THREADS) -exit flow/bus_report.tcl

# The corridor trial of run r07 on the repaired global route; TRIAL_TAG,
# TRIAL_CLOCKS and TRIAL_REPAIR choose the variant
CORRIDOR_TRIAL_CMD = STAGE_INPUT=$(FLOW_DIR)/5_1_grt.odb PYTHON=$(PYTHON) \
                     $(PNR) -threads $(THREADS) -exit flow/trials/corridor_bus_first.tcl
