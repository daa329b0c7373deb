# ============================================================================
# netcheck.mk  Netlist checks that sign-off does not make
# ============================================================================

# Any stage's netlist can be checked: make scan-shift CHECK_NETLIST=FILE
CHECK_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_DIR     ?= build/netcheck
CHECK_SEED    ?= 1
CHECK_JOBS    ?= 4

# scan-shift and pass-latency run in the four-state simulator of
# tools/netcheck.mk, or with CHECK_ENGINE=verilator in Verilator. xprop
# needs four states.
CHECK_ENGINE  ?= four-state

-include tools/netcheck.mk

CHECK_RUN   := $(CHECK_DIR)/$(basename $(notdir $(CHECK_NETLIST)))
CHECK_CELLS := $(CHECK_DIR)/asap7_cells.v
CHECK_LIBS   = $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),SS))
CHECK_FILES  = $(CHECK_CELLS) $(BENCH_MODELS) $(CHECK_NETLIST) tb/scan/netlist_tb.sv

.PHONY: netcheck cell-models scan-shift xprop pass-latency netcheck-faults

netcheck: cell-models scan-shift xprop pass-latency

# ----------------------------------------------------------------------------
# Cell models and chains
# ----------------------------------------------------------------------------

# The platform's Verilog covers RVT cells only, so every Vt is modelled from
# its Liberty functions. Taps and fillers have no Liberty view.
CHECK_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CHECK_CELLS): scripts/liberty_cells.py $(CHECK_LIBS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_cells.py $(CHECK_LIBS) --lef $(CHECK_LEFS) -o $@

# The table is written even for a broken chain, so the simulation still
# runs and shows where the stream is lost.
$(CHECK_RUN)/chains.txt: $(CHECK_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --table $@ \
	  --order $(CHECK_RUN)/chain_order.txt --ones $(CHECK_RUN)/chain_ones.txt \
	  > $(CHECK_RUN)/chains.log || true
	@cat $(CHECK_RUN)/chains.log

# The combinational models are held to the platform's RVT Verilog.
KIT_MODELS = $(foreach group,AO INVBUF OA SIMPLE, \
               $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

cell-models: $(CHECK_CELLS) $(CHECK_NETLIST)
	@$(PYTHON) scripts/check_cell_models.py $(CHECK_CELLS) $(CHECK_NETLIST) \
	  --kit $(KIT_MODELS) --work $(CHECK_DIR)/models --simulator "$(SMALL_SIM_CMD)"

$(CHECK_RUN)/files.f: $(CHECK_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_FILES) > $@

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

$(CHECK_RUN)/verilator/netlist_tb: $(CHECK_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(CHECK_JOBS) --top-module netlist_tb \
	  -Mdir $(@D)/obj -o ../netlist_tb $(CHECK_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) test, $(2) log. A run passes on exit 0 with its NETCHECK PASS line.
ifeq ($(CHECK_ENGINE),verilator)
check_sim = $(CHECK_RUN)/verilator/netlist_tb +verilator+seed+$(CHECK_SEED) \
              +verilator+rand+reset+2 +test=$(1) +chains=$(CHECK_RUN)/chains.txt > $(2) 2>&1
check_sim_deps = $(CHECK_RUN)/verilator/netlist_tb
else
check_sim = $(call four_state_sim,$(CHECK_RUN)/files.f,$(CHECK_RUN)/cache) \
              +test=$(1) +chains=$(CHECK_RUN)/chains.txt +ones=$(CHECK_RUN)/chain_ones.txt > $(2) 2>&1
check_sim_deps = $(CHECK_RUN)/files.f
endif

define check_verdict
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^NETCHECK $(1) PASS' $(2); then \
	  echo "$(3) PASS  $(CHECK_NETLIST)"; \
	else \
	  grep -E '^ERROR' $(2) | head -n 20; \
	  echo "$(3) FAIL  $(CHECK_NETLIST)  (log $(2))"; exit 1; \
	fi
endef

# Flops that must lie on a chain, such as a spare flop that an ECO took
# into use, are listed one a line in CHECK_ON_CHAIN.
CHECK_ON_CHAIN ?=

scan-shift: $(CHECK_RUN)/chains.txt $(check_sim_deps)
	@$(call check_sim,shift,$(CHECK_RUN)/scan_shift.log); \
	status=$$?; \
	sed -n '/^chain  length/,/^chain 15\|^   15 /p' $(CHECK_RUN)/scan_shift.log; \
	grep -q 'SCAN CHAINS PASS' $(CHECK_RUN)/chains.log || \
	  { grep '^ERROR' $(CHECK_RUN)/chains.log; status=1; }; \
	if [ -n "$(CHECK_ON_CHAIN)" ]; then \
	  test -s "$(CHECK_ON_CHAIN)" || { echo "ERROR no flop list $(CHECK_ON_CHAIN)"; status=1; }; \
	  for flop in $$(cat "$(CHECK_ON_CHAIN)" 2>/dev/null); do \
	    place=$$(awk -v name="$$flop" '$$3 == name { print "chain " $$1 ", position " $$2 }' $(CHECK_RUN)/chain_order.txt); \
	    if [ -n "$$place" ]; then echo "scan-shift: $$flop on $$place"; \
	    else echo "ERROR $$flop is on no chain"; status=1; fi; \
	  done; \
	fi; \
	(exit $$status); \
	$(call check_verdict,shift,$(CHECK_RUN)/scan_shift.log,scan-shift)

xprop: $(CHECK_RUN)/chains.txt $(CHECK_RUN)/files.f
	@test "$(CHECK_ENGINE)" != verilator || (echo "xprop FAIL  needs a four-state simulator"; exit 1)
	@$(call check_sim,xprop,$(CHECK_RUN)/xprop.log); \
	$(call check_verdict,xprop,$(CHECK_RUN)/xprop.log,xprop)

pass-latency: $(check_sim_deps)
	@$(call check_sim,pass,$(CHECK_RUN)/pass_latency.log); \
	$(call check_verdict,pass,$(CHECK_RUN)/pass_latency.log,pass-latency)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each check must reject a netlist with a fault of its kind: a chain that
# skips a flop, a flop that stays unknown, a pass-through one cycle late.
FAULT_DIR    := $(CHECK_DIR)/faults
FAULT_SOURCE ?= $(CHECK_NETLIST)

$(FAULT_DIR)/%.v: $(FAULT_SOURCE) scripts/netlist_faults.py scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_faults.py $* $(FAULT_SOURCE) -o $@

netcheck-faults: $(FAULT_DIR)/chain.v $(FAULT_DIR)/xloop.v $(FAULT_DIR)/delay.v $(CHECK_RUN)/chains.txt
	@failed=0; \
	for pair in scan-shift:chain xprop:xloop pass-latency:delay; do \
	  target=$${pair%%:*}; fault=$${pair##*:}; \
	  $(MAKE) --no-print-directory $$target CHECK_NETLIST=$(FAULT_DIR)/$$fault.v \
	    FAULT_SOURCE=$(FAULT_SOURCE) \
	    > $(FAULT_DIR)/$$target.log 2>&1; \
	  if grep -q "^$$target FAIL" $(FAULT_DIR)/$$target.log; then \
	    echo "$$target rejects the $$fault fault: $$(grep -m1 '^ERROR' $(FAULT_DIR)/$$target.log)"; \
	  else \
	    echo "$$target did not reject the $$fault fault (log $(FAULT_DIR)/$$target.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
