# ============================================================================
# views.mk  Hand-off views of the macro
# ============================================================================

VIEW_DIR     ?= build/views
VIEW_SOURCE  ?= $(FLOW_DIR)/6_final
VIEW_THREADS ?= 4
VIEW_PNR     ?= laypnr

VIEW_FILES := $(VIEW_DIR)/srspm.lef $(VIEW_DIR)/srspm_ss.lib $(VIEW_DIR)/srspm_ff.lib \
              $(VIEW_DIR)/srspm.v $(VIEW_DIR)/srspm.spef $(VIEW_DIR)/srspm.gds \
              $(VIEW_DIR)/srspm_func.sdc $(VIEW_DIR)/srspm_shift.sdc \
              $(VIEW_DIR)/srspm_pass_pins.txt

.PHONY: views
views: $(VIEW_FILES) $(VIEW_DIR)/reports/check_views.txt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(VIEW_DIR)/srspm_views.sdc: constraints/srspm_func.sdc scripts/sdc_without_drivers.py
	$(PYTHON) scripts/sdc_without_drivers.py $< $@

$(VIEW_DIR)/srspm_%.sdc: constraints/srspm_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, parasitics and timing models
# ----------------------------------------------------------------------------

# The slow session extracts the parasitics and writes the abstract. The fast
# session runs after it with its own Liberty alone and reads that SPEF.
$(VIEW_DIR)/srspm_ss.lib $(VIEW_DIR)/srspm.lef $(VIEW_DIR)/srspm.spef &: \
    $(VIEW_SOURCE).odb $(VIEW_DIR)/srspm_views.sdc flow/views.tcl flow/settings.tcl $(ALL_LIBS)
	@mkdir -p $(VIEW_DIR)/log
	rm -f $(VIEW_DIR)/srspm.spef
	STAGE_INPUT=$(VIEW_SOURCE).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=SS VIEW_ABSTRACT=1 \
	  $(VIEW_PNR) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEW_DIR)/log/views_ss.log 2>&1

$(VIEW_DIR)/srspm_ff.lib: $(VIEW_SOURCE).odb $(VIEW_DIR)/srspm.spef $(VIEW_DIR)/srspm_views.sdc \
    flow/views.tcl flow/settings.tcl $(ALL_LIBS)
	@mkdir -p $(VIEW_DIR)/log
	STAGE_INPUT=$(VIEW_SOURCE).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=FF \
	  $(VIEW_PNR) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEW_DIR)/log/views_ff.log 2>&1

# ----------------------------------------------------------------------------
# Netlist, layout and pin order
# ----------------------------------------------------------------------------

$(VIEW_DIR)/srspm.v: $(VIEW_SOURCE).odb
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE).v $@

$(VIEW_DIR)/srspm.gds: $(VIEW_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/srspm_pass_pins.txt: $(VIEW_SOURCE).odb scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(VIEW_SOURCE).def $@

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

$(VIEW_DIR)/reports/check_views.txt: $(VIEW_DIR)/srspm.lef $(VIEW_DIR)/srspm_ss.lib \
    $(VIEW_DIR)/srspm_ff.lib scripts/check_views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(VIEW_DIR) openroad -no_init -threads $(VIEW_THREADS) -exit scripts/check_views.tcl \
	  2>&1 | grep -v '^\[INFO' | tee $@
