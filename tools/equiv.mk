# ============================================================================
# equiv.mk  Equivalence of the last netlist against the RTL
# ============================================================================

EQUIV          ?= eqcheck
EQUIV_DIR      ?= build/equiv
EQUIV_TOP      ?= srspm
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 2400
EQUIV_CLOCKS   ?= clk_core clk_ring
EQUIV_SCAN_OUT ?= scan_out
EQUIV_SCAN_EN  ?= scan_en

# The netlist of the latest stage that has one, else the synthesized one
EQUIV_NETLIST  ?= $(or $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-9]_*.v))),$(FLOW_DIR)/synth/srspm.v)

EQUIV_LIBS      = $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),SS)) $(MACRO_LIBS)

.PHONY: equiv equiv-stages

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Where the flow's synthesis keeps no inner stages, the same command runs
# once more into a folder of its own with -stages added to synthesize.
# Stages do not change the netlist, and the two netlists are compared to
# show it. The stages only guide the search, so a mismatch costs time and
# never soundness.
EQUIV_SYNTH_DIR := $(EQUIV_DIR)/synth
EQUIV_STAGES    ?= $(if $(wildcard $(FLOW_DIR)/synth/stages/ladder.txt),$(FLOW_DIR)/synth/stages,$(EQUIV_SYNTH_DIR)/stages)
EQUIV_SYNTH_ARGS = $(subst $(FLOW_DIR)/synth,$(EQUIV_SYNTH_DIR),$(wordlist 3,$(words $(SYNTH_CMD)),$(SYNTH_CMD)))

equiv-stages: $(EQUIV_STAGES)/ladder.txt
$(EQUIV_SYNTH_DIR)/stages/ladder.txt: $(STAMP_DIR)/synth.sha $(ALL_LIBS)
	@rm -rf $(EQUIV_SYNTH_DIR) && mkdir -p $(EQUIV_SYNTH_DIR)
	$(SYNTH) -e 'set argv {$(EQUIV_SYNTH_ARGS)}' \
	  'rename synthesize synthesize_flow' \
	  'proc synthesize {args} {synthesize_flow {*}$$args -stages $(EQUIV_SYNTH_DIR)/stages}' \
	  'source $(word 2,$(SYNTH_CMD))' > $(EQUIV_DIR)/synth.log 2>&1 \
	  || (tail -n 20 $(EQUIV_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
# The scan outputs carry nothing in the RTL, so they leave the reference
# and a copy of the netlist, whose pinless tap and filler cells go too.
equiv: $(EQUIV_NETLIST) $(EQUIV_STAGES)/ladder.txt $(EQUIV_LIBS)
	@set -e; \
	run=$$(realpath -m $(EQUIV_DIR))/run; \
	rm -rf $$run; mkdir -p $$run/in; \
	echo "equiv: $(EQUIV_NETLIST) against rtl/files.f"; \
	if test $(EQUIV_NETLIST) -ot $(FLOW_DIR)/synth/srspm.v; then \
	  echo "equiv: $(EQUIV_NETLIST) is older than the synthesized netlist"; \
	fi; \
	if test $(EQUIV_STAGES) = $(FLOW_DIR)/synth/stages; then \
	  echo "equiv: stages of the flow's synthesis"; \
	elif cmp -s $(EQUIV_SYNTH_DIR)/srspm.v $(FLOW_DIR)/synth/srspm.v; then \
	  echo "equiv: stages of a second synthesis, whose netlist equals the flow's"; \
	else \
	  echo "equiv: stages of a second synthesis, whose netlist differs from the flow's"; \
	fi; \
	cp -r $(EQUIV_STAGES) $$run/in/stages; \
	$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port $(EQUIV_SCAN_OUT) --findings $$run/in/findings.txt \
	  -o $$run/in/ref.v $$(cat rtl/files.f) > $$run/ref.log 2>&1 \
	  || (tail -n 20 $$run/ref.log; exit 1); \
	perl -0pe 's/(module\s+$(EQUIV_TOP)\s*\([^;]*?)\s*,\s*$(EQUIV_SCAN_OUT)\b/$$1/s; \
	           s/(module\s+$(EQUIV_TOP)\s*\(\s*)$(EQUIV_SCAN_OUT)\s*,\s*/$$1/s; \
	           s/^(\s*)output(\s+\[[0-9:]+\]\s+$(EQUIV_SCAN_OUT)\s*;)/$$1wire$$2/m; \
	           s/^\s*\w+\s+[\w.\\\[\]]+\s*\(\s*\)\s*;\n//mg' \
	  $(EQUIV_NETLIST) > $$run/in/net.v; \
	if grep -Eq '^\s*output\b.*\b$(EQUIV_SCAN_OUT)\b' $$run/in/net.v; then \
	  echo "equiv: $(EQUIV_SCAN_OUT) is still an output of the netlist copy"; exit 1; \
	fi; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$run/in/findings.txt; then \
	  golden_x=dont_care; \
	  echo "equiv: the reference holds x, so golden_x is dont_care:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $$run/in/findings.txt | sed 's/^/  /'; \
	else \
	  golden_x=free; \
	fi; \
	libs=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
	clocks=$$(for clock in $(EQUIV_CLOCKS); do printf "'%s', " $$clock; done); \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$${clocks%, }]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQUIV_SCAN_EN): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$run/job.yaml; \
	start=$$(date +%s); \
	status=0; \
	(cd $$run && $(EQUIV) --config job.yaml > run.out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$run/run.out | sed 's/^.*\] //' | tail -n 1; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, log in $$run"; \
	test $$status -eq 0
