# ============================================================================
# reports.mk  Layout tool commands for reports that no stage reads
# ============================================================================

# Kept apart from flow.mk, which every stage's stamp reads, so that a new
# report does not redo the stages.

# One corner's pass-through report; the corner is given by BUS_CORNER
BUS_REPORT_CMD = STAGE_INPUT=$(FLOW_DIR)/6_final.odb \
                 $(PNR) -threads $(THREADS) -exit flow/bus_report.tcl

# Routed slack of one corner, given by TIMING_CORNER
ROUTE_TIMING_CMD = STAGE_INPUT=$(FLOW_DIR)/5_route.odb \
                   $(PNR) -threads $(THREADS) -exit flow/route_timing.tcl

# Clock arrival at every sink of one corner, given by CLOCK_CORNER
CLOCK_INSERTION_CMD = STAGE_INPUT=$(FLOW_DIR)/6_final.odb \
                      $(PNR) -threads $(THREADS) -exit flow/clock_insertion.tcl
