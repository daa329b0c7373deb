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
CI_STEPS    := model function flow-floorplan flow-place floorplan early flow stages route equiv \
               fast fast-route
CI_STATUS   := $(CI_DIR)/status
CI_LOGS     := $(CI_DIR)/log
CI_RUNS     := $(addprefix $(CI_STATUS)/,$(CI_STEPS))

# The layouts must equal the released ones, so every step runs at the
# release's thread count whatever THREADS is. CI_THREADS sets only the
# early sign-off run and the equivalence proof.
RELEASE_THREADS := 8

# Start of the run, given by make ci
CI_START ?= $(shell date +%s)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

# A step starts as soon as the steps it reads have passed, so the two
# flows, the function checks and the early run share the machine. The flows
# peak at 10 to 19 GB each and a sign-off run at a few GB, so the run needs
# about 45 GB of memory.

# The grade copies its pins from the base's floorplan, so the base's
# synthesis and floorplan are built alone first. The two flows then find
# those stages up to date, because scripts/stamp.py rewrites a stamp only
# when its inputs change, and the grade keeps its libraries in build/fast.
$(CI_STATUS)/flow-place $(CI_STATUS)/fast: $(CI_STATUS)/flow-floorplan

# The placed DEF is read while the flow goes on, which never writes it again.
$(CI_STATUS)/flow $(CI_STATUS)/floorplan $(CI_STATUS)/early: $(CI_STATUS)/flow-place

$(CI_STATUS)/stages $(CI_STATUS)/route $(CI_STATUS)/equiv: $(CI_STATUS)/flow
$(CI_STATUS)/fast-route: $(CI_STATUS)/fast

# Each step is a make of its own, with its output in its log, and writes its
# result, start and time to its status file. The recipe itself always
# passes, so that the other branches run on, and the summary reads the
# status files. Step makes get -S and -j1, because the -k and -j given here
# would otherwise reach the flows. The -j here has no count, since a count
# would give the step makes a job server that -j1 then warns about.
$(CI_RUNS): $(CI_STATUS)/%:
	@for need in $(notdir $^); do \
	  if ! grep -qs '^pass ' $(CI_STATUS)/$$need; then \
	    echo "skip $$(( $$(date +%s) - $(CI_START) )) 0" > $@; \
	    echo "==== ci-$* skipped, ci-$$need did not pass"; \
	    exit 0; \
	  fi; \
	done; \
	echo "==== ci-$* started"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory -S -j1 THREADS=$(RELEASE_THREADS) ci-$* > $(CI_LOGS)/$*.log 2>&1; then \
	  result=pass; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result $$(( start - $(CI_START) )) $$(( $$(date +%s) - start ))" > $@; \
	echo "==== ci-$* $$result"

# A failed step stops only the steps that read it. A step that failed, was
# skipped or left no status fails the run.
ci:
	@rm -rf $(CI_STATUS) $(CI_LOGS); \
	mkdir -p $(CI_STATUS) $(CI_LOGS); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j CI_START=$$start $(CI_RUNS); \
	status=$$?; \
	passed=0; failed=0; skipped=0; \
	{ \
	  printf '%-14s %-7s %7s %7s\n' step result start time; \
	  for step in $(CI_STEPS); do \
	    result=missing; offset=-; seconds=-; \
	    test -f $(CI_STATUS)/$$step && read result offset seconds < $(CI_STATUS)/$$step; \
	    printf '%-14s %-7s %5s s %5s s\n' $$step $$result $$offset $$seconds; \
	    case $$result in \
	      pass) passed=$$((passed + 1)) ;; \
	      skip) skipped=$$((skipped + 1)) ;; \
	      *)    failed=$$((failed + 1)) ;; \
	    esac; \
	  done; \
	} > $(CI_DIR)/steps.txt; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^FAIL ' $(CI_STATUS)/$$step; then \
	    echo "==== ci-$$step, end of $(CI_LOGS)/$$step.log"; \
	    tail -n 30 $(CI_LOGS)/$$step.log; \
	  fi; \
	done; \
	echo "==== summary"; \
	cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed, $$skipped skipped in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$skipped -eq 0 && test $$status -eq 0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

ci-model:
	$(MAKE) --no-print-directory model

ci-function:
	signoff run $(CI_CONFIG) -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/function

# Base flow in three parts
ci-flow-floorplan: $(FLOW_DIR)/2_floorplan.odb

ci-flow-place: $(FLOW_DIR)/3_place.odb

ci-flow:
	$(MAKE) --no-print-directory gds

ci-stages:
	$(PYTHON) scripts/check_stage_reports.py --def $(CI_FINAL).def --lef $(CI_LEFS) \
	  --log $(wildcard $(FLOW_DIR)/log/[2-9]_*.log)

ci-route:
	$(PYTHON) scripts/check_route.py --def $(CI_FINAL).def --drc $(FLOW_DIR)/reports/5_route_drc.rpt \
	  --summary $(FLOW_DIR)/reports/5_route_timing.txt --shift-summary $(FLOW_DIR)/reports/5_route_timing_shift.txt

ci-early:
	signoff run $(CI_CONFIG) -j $(CI_THREADS) --early $(CI_LAYOUT).def --out $(CI_DIR)/early

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --stage place $(CI_LAYOUT).def

# The netlist is chosen when make reads equiv.mk, so the proof is a make of
# its own after the flow.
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
	  --drc $(FAST_DIR)/reports/5_route_drc.rpt --summary $(FAST_DIR)/reports/5_route_timing.txt \
	  --shift-summary $(FAST_DIR)/reports/5_route_timing_shift.txt
	$(PYTHON) scripts/check_floorplan.py --stage place $(FAST_DIR)/3_place.def $(FAST_FLOORPLAN)
