# ============================================================================
# eco.mk  Patched copy, its synthesis and the metal-only ECO
# ============================================================================

ECO_DIR    ?= build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_FLOW   := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_VIEWS  := $(ECO_DIR)/views

.PHONY: eco eco-copy eco-synth eco-views eco-signoff

eco: $(ECO_DIR)/synth/srspm.v $(ECO_FLOW)/6_final.gds

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as they are, because they build the base. The copy
# takes both patches, and its file list names the copy.
$(ECO_STAMPS)/copy.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ --list rtl/files.f rtl/files.f $(BENCH_MODELS) tb/srspm_tb.sv \
	  $(sort $(wildcard tests/cases/*)) eco/rtl.patch eco/tb.patch

# The copy is made afresh each time, so that no patch is applied twice.
eco-copy: $(ECO_SRC)/.applied
$(ECO_SRC)/.applied: $(ECO_STAMPS)/copy.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/.applied FORCE
	@$(PYTHON) scripts/stamp.py $@ --list $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/files.f \
	  constraints/srspm_func.sdc tools/synth.tcl tools/flow.mk tools/eco.mk

eco-synth: $(ECO_DIR)/synth/srspm.v
$(ECO_DIR)/synth/srspm.v: $(ECO_STAMPS)/synth.sha $(ALL_LIBS)
	@mkdir -p $(ECO_DIR)/log
	$(ECO_SYNTH_CMD) > $(ECO_DIR)/log/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# ECO on the base's final database
# ----------------------------------------------------------------------------

ECO_TCL := eco/unmapped_access.tcl flow/settings.tcl flow/setup.tcl flow/corridor.tcl \
           scripts/corridor_free_tracks.py scripts/corridor_use.py

$(ECO_STAMPS)/eco.sha: $(FLOW_DIR)/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/6_final.odb $(ECO_TCL) tools/eco.mk

$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_FLOW)/reports $(ECO_DIR)/log
	$(SPARE_ECO_CMD) > $(ECO_DIR)/log/6_eco.log 2>&1

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $(ECO_FLOW)/6_final.def $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) > $(ECO_DIR)/log/6_gds.log 2>&1

# ----------------------------------------------------------------------------
# Views and sign-off
# ----------------------------------------------------------------------------

eco-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO_VIEWS) VIEW_SOURCE=$(ECO_FLOW)/6_final
