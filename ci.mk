# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

include tools/equiv.mk

CI_DIR      ?= build/ci
CI_THREADS  ?= 4
CI_CONFIG   ?= signoff/srspm.toml
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_LAYOUT   ?= $(FLOW_DIR)/3_place
CI_FINAL    ?= $(FLOW_DIR)/6_final
CI_LEFS      = $(wildcard $(PLATFORM_DIR)/lef/*.lef)
CI_STEPS    := model function flow stages route early floorplan equiv fast fast-route

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------------

# Steps run in order, and the first to fail ends the run.
ci:
	@mkdir -p $(CI_DIR); \
	: > $(CI_DIR)/steps.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== ci-$$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) ci-$$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-10s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/steps.txt; \
	  test $$failed -eq 0 || break; \
	done; \
	echo "==== summary"; \
	cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

ci-model:
	$(MAKE) --no-print-directory model

ci-function:
	signoff run $(CI_CONFIG) -j $(CI_THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/function

ci-flow:
	$(MAKE) --no-print-directory gds

ci-stages:
	$(PYTHON) scripts/check_stage_reports.py --def $(CI_FINAL).def --lef $(CI_LEFS) \
	  --log $(wildcard $(FLOW_DIR)/log/[2-9]_*.log)

ci-route:
	$(PYTHON) scripts/check_route.py --def $(CI_FINAL).def --drc $(FLOW_DIR)/reports/5_route_drc.rpt \
	  --summary $(FLOW_DIR)/reports/5_route_timing.txt

ci-early:
	signoff run $(CI_CONFIG) -j $(CI_THREADS) --early $(CI_LAYOUT).def --out $(CI_DIR)/early

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --stage place $(CI_LAYOUT).def

ci-equiv:
	$(MAKE) --no-print-directory EQUIV_THREADS=$(CI_THREADS) equiv

# The 1.6 GHz grade through detailed routing, then the router, stage and
# floorplan checks on its layout. The checks are a step of their own, so
# that the stage logs exist when make reads their names.
ci-fast:
	$(MAKE) --no-print-directory fast

ci-fast-route:
	$(PYTHON) scripts/check_stage_reports.py --def $(FAST_DIR)/6_final.def --lef $(CI_LEFS) \
	  --log $(wildcard $(FAST_DIR)/log/[2-9]_*.log)
	$(PYTHON) scripts/check_route.py --name srspm_fast --def $(FAST_DIR)/6_final.def \
	  --drc $(FAST_DIR)/reports/5_route_drc.rpt --summary $(FAST_DIR)/reports/5_route_timing.txt
	$(PYTHON) scripts/check_floorplan.py --stage place $(FAST_DIR)/3_place.def $(FAST_FLOORPLAN)

