# ============================================================================
# reports.mk  Layout tool commands for reports that no stage reads
# ============================================================================

# Kept apart from flow.mk, which every stage's stamp reads, so that a new
# report does not redo the stages.

# One corner's pass-through report; the corner is given by BUS_CORNER
BUS_REPORT_CMD = STAGE_INPUT=$(FLOW_DIR)/6_final.odb \
                 $(PNR) -threads $(THREADS) -exit flow/bus_report.tcl
