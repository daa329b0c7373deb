# ============================================================================
# power.mk  Workload activity and power of the routed netlist
# ============================================================================

# NETLIST, SPEF and DEF come from the Makefile; the run is kept under the
# netlist's own name
POWER_DIR     ?= build/power
POWER_RUN     := $(POWER_DIR)/$(basename $(notdir $(NETLIST)))
POWER_SIM     ?= poppy
POWER_PNR     ?= laypnr
POWER_THREADS ?= 4
POWER_JOBS    ?= 3
POWER_SEED    ?= 1

POWER_CELLS := $(POWER_DIR)/asap7_cells.v
POWER_LIBS   = $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),SS))
POWER_LEFS   = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A speed grade's bench runs at its own clk_core period, which grade.mk
# gives in ps for its constraints.
POWER_PERIOD := $(BENCH_PERIOD)
ifneq ($(GRADE),)
POWER_PERIOD := $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')
endif
POWER_ARGS   := +test=workload +period_ns=$(POWER_PERIOD)
POWER_LIMITS := signoff/srspm$(if $(GRADE),_$(GRADE)).limits.toml

.PHONY: power-workload power-groups

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Every Vt from its Liberty functions, as for the netlist checks
$(POWER_CELLS): scripts/liberty_cells.py $(POWER_LIBS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_cells.py $(POWER_LIBS) --lef $(POWER_LEFS) -o $@

# ----------------------------------------------------------------------------
# Workload window
# ----------------------------------------------------------------------------

# The RTL run of the same bench gives the cycle of the first accepted
# element, because the activity file can only be started at a known time.
# Counting starts at the falling edge before that element's rising edge.
$(POWER_RUN)/rtl/files.f: rtl/files.f
	@mkdir -p $(@D)
	@(cat rtl/files.f; printf '%s\n' $(BENCH_CELLS) $(BENCH_MODELS) tb/srspm_tb.sv) > $@

$(POWER_RUN)/window.txt: $(POWER_RUN)/rtl/files.f $(BENCH_RTL) $(BENCH_MODELS) tb/srspm_tb.sv
	$(POWER_SIM) sim -f $< --top srspm_tb --seed $(POWER_SEED) \
	  --threads 1 --build-threads $(POWER_JOBS) --cache $(POWER_RUN)/rtl/cache \
	  $(POWER_ARGS) > $(POWER_RUN)/rtl/workload.log 2>&1
	@test "$$(tail -n 1 $(POWER_RUN)/rtl/workload.log)" = "BENCH PASS" \
	  || { echo "power: RTL workload run failed (log $(POWER_RUN)/rtl/workload.log)"; exit 1; }
	@awk -v period=$(POWER_PERIOD) '/^report 1 at cycle/ { \
	    cycle = $$5 - $$7; \
	    printf "first_accept_cycle %d\nstart_ps %d\nperiod_ps %.1f\n", cycle, int(cycle * period * 1000), period * 1000 }' \
	  $(POWER_RUN)/rtl/workload.log > $@
	@test -s $@ || { echo "power: no first report in the RTL workload run"; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------

# Four states from X, zero delay, scan_en held low by the bench. A pass
# needs exit 0, BENCH PASS last, and the same report cycles as the RTL
# run, which the window rests on. An unknown net counts no toggles, so the
# share of unknown net time is kept with the result.
$(POWER_RUN)/files.f: $(NETLIST) $(POWER_CELLS)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_CELLS) $(BENCH_MODELS) $(NETLIST) tb/srspm_tb.sv > $@

$(POWER_RUN)/workload.saif $(POWER_RUN)/workload.txt &: $(POWER_RUN)/files.f \
    $(POWER_RUN)/window.txt $(BENCH_MODELS) tb/srspm_tb.sv
	@rm -f $(POWER_RUN)/workload.txt
	@start=$$(date +%s); \
	from=$$(awk '$$1 == "start_ps" { print $$2 }' $(POWER_RUN)/window.txt); \
	$(POWER_SIM) sim -f $(POWER_RUN)/files.f --top srspm_tb --seed $(POWER_SEED) -nospecify \
	  --threads 1 --build-threads $(POWER_JOBS) --cache $(POWER_RUN)/cache \
	  --activity $(POWER_RUN)/workload.saif --activity-scope srspm_tb.dut --activity-from $$from \
	  $(POWER_ARGS) > $(POWER_RUN)/workload.log 2>&1; \
	status=$$?; \
	last=$$(tail -n 1 $(POWER_RUN)/workload.log); \
	figure=$$(grep -h '^FIGURE measurement_cycles' $(POWER_RUN)/workload.log); \
	unknown=$$(awk '/^\(DURATION/ { gsub(/[()]/, ""); duration = $$2 } \
	    /^\(INSTANCE dut$$/ { inside = 1; next } inside && /^\(INSTANCE/ { exit } \
	    inside && match($$0, /\(TX [0-9]+\)/) { unknown += substr($$0, RSTART + 4, RLENGTH - 5); nets++ } \
	    END { if (nets) printf "%.1f", 100 * unknown / (nets * duration) }' $(POWER_RUN)/workload.saif); \
	same=yes; \
	cmp -s <(grep '^report ' $(POWER_RUN)/rtl/workload.log) <(grep '^report ' $(POWER_RUN)/workload.log) || same=no; \
	{ printf '%-20s %s\n' netlist $(NETLIST) \
	         "exit" "$$status" \
	         verdict "$$last" \
	         figure "$$figure" \
	         "window from" "cycle $$(awk '$$1 == "first_accept_cycle" { print $$2 }' $(POWER_RUN)/window.txt), $$from ps, to the end of the run" \
	         "reports as RTL" "$$same" \
	         "unknown net time" "$$unknown% of the window, top-level nets" \
	         seconds "$$(( $$(date +%s) - start ))"; \
	  grep '^report ' $(POWER_RUN)/workload.log; } > $(POWER_RUN)/workload.txt; \
	cat $(POWER_RUN)/workload.txt; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && test -n "$$figure" && test $$same = yes \
	  || { echo "power: netlist workload run failed (log $(POWER_RUN)/workload.log)"; \
	       rm -f $(POWER_RUN)/workload.saif; exit 1; }

power-workload: $(POWER_RUN)/workload.txt

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

power-groups: $(POWER_RUN)/workload.saif $(POWER_RUN)/window.txt $(DEF) $(SPEF) $(POWER_LIMITS) \
    flow/power_groups.tcl flow/settings.tcl
	@mkdir -p $(POWER_DIR)/log
	POWER_DEF=$(DEF) POWER_SPEF=$(SPEF) POWER_SAIF=$(POWER_RUN)/workload.saif \
	  POWER_WORKLOAD=$(POWER_RUN)/workload.txt POWER_WINDOW=$(POWER_RUN)/window.txt \
	  POWER_LIMITS=$(POWER_LIMITS) POWER_REPORT=$(POWER_DIR)/power_groups.txt \
	  $(POWER_PNR) -threads $(POWER_THREADS) -exit flow/power_groups.tcl > $(POWER_DIR)/log/power_groups.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/log/power_groups.log; exit 1; }
	@cat $(POWER_DIR)/power_groups.txt
