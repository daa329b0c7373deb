# ============================================================================
# fast.mk  Layout, views and checks of the 1.6 GHz grade
# ============================================================================

FAST_DIR   := build/fast
FAST_VIEWS := $(FAST_DIR)/views

# The grade runs the base's stage rules in a make of its own. FLOW_DIR and
# LIB_DIR are exported by this make, so they are given again.
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast FLOW_DIR=$(FAST_DIR) LIB_DIR=$(FAST_DIR)/lib

.PHONY: fast fast-place fast-views fast-checks fast-clock-insertion fast-bus-report fast-port-offset

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------

# The grade copies its pins from the base's floorplan, which is made first.
fast: $(FLOW_DIR)/2_floorplan.odb
	$(FAST_MAKE) gds

fast-place: $(FLOW_DIR)/2_floorplan.odb
	$(FAST_MAKE) place

fast-views: fast
	$(FAST_MAKE) views VIEW_DIR=$(FAST_VIEWS) VIEW_SOURCE=$(FAST_DIR)/6_final

fast-clock-insertion: fast
	$(FAST_MAKE) clock-insertion REPORT_DIR=$(FAST_DIR)/clock

fast-bus-report: fast
	$(FAST_MAKE) bus-report

# The port offset check takes the grade's layout as it stands.
fast-port-offset:
	$(FAST_MAKE) port-offset REPORT_DIR=$(FAST_DIR)/clock

# The grade's workload runs at its own period on its routed layout as it
# stands, in a folder apart from the base's, since both netlists are named
# 6_final.
FAST_POWER_DIR ?= $(FAST_DIR)/power

.PHONY: fast-power-groups
fast-power-groups:
	$(FAST_MAKE) power-groups POWER_DIR=$(FAST_POWER_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The floorplan check reads the grade's settings after the base's, and its
# locked limits.
FAST_FLOORPLAN = --settings flow/settings.tcl --settings flow/fast.tcl \
                 --limits signoff/srspm_fast.limits.toml

FAST_CHECKS = $(call own_checks,$(FAST_DIR)/3_place.def $(FAST_FLOORPLAN),$(FAST_DIR)/6_final,$(FAST_DIR)/netcheck,,fast-port-offset)

fast-checks:
	@failed=0; \
	for check in $(FAST_CHECKS); do \
	  echo "==== fast: $$check"; \
	  sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "$$failed own checks of the 1.6 GHz grade failed"; \
	test $$failed -eq 0
