# ============================================================================
# flow.mk  Synthesis and layout tool commands
# ============================================================================

SYNTH ?= gatesyn
PNR   ?= laypnr

# Standard cells of the slow corner in LVT and RVT, macros last. SLVT is
# left to the capped swap in placement. A speed grade names its own
# flavours and extra libraries (tools/fast.mk).
SYNTH_VT         ?= LVT RVT
SYNTH_EXTRA_LIBS ?=
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call kit_libs,$(vt),SS)) $(SYNTH_EXTRA_LIBS) $(MACRO_LIBS)

SYNTH_CMD = $(SYNTH) tools/synth.tcl srspm $(SYNTH_FILELIST) constraints/srspm_func.sdc \
              $(FLOW_DIR)/synth $(THREADS) $(SYNTH_LIBS)

FLOORPLAN_CMD = NETLIST=$(FLOW_DIR)/synth/srspm.v \
                $(PNR) -threads $(THREADS) -exit flow/floorplan.tcl

PLACE_CMD = STAGE_INPUT=$(FLOW_DIR)/2_floorplan.odb \
            $(PNR) -threads $(THREADS) -exit flow/place.tcl

CTS_CMD = STAGE_INPUT=$(FLOW_DIR)/3_place.odb \
          $(PNR) -threads $(THREADS) -exit flow/cts.tcl

CTS_SHIFT_CMD = STAGE_INPUT=$(FLOW_DIR)/4_1_cts.odb \
                $(PNR) -threads $(THREADS) -exit flow/cts_shift.tcl

ROUTE_CMD = STAGE_INPUT=$(FLOW_DIR)/4_cts.odb \
            $(PNR) -threads $(THREADS) -exit flow/route.tcl

DETAIL_ROUTE_CMD = STAGE_INPUT=$(FLOW_DIR)/5_1_grt.odb PYTHON=$(PYTHON) \
                   $(PNR) -threads $(THREADS) -exit flow/detail_route.tcl

ECO_CMD = STAGE_INPUT=$(FLOW_DIR)/5_2_route.odb \
          $(PNR) -threads $(THREADS) -exit flow/eco.tcl

ECO_SHIFT_CMD = STAGE_INPUT=$(FLOW_DIR)/5_route.odb \
                $(PNR) -threads $(THREADS) -exit flow/eco_shift.tcl

FINAL_CMD = STAGE_INPUT=$(FLOW_DIR)/5_route.odb \
            $(PNR) -threads $(THREADS) -exit flow/finish.tcl
