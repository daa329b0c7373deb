# ============================================================================
# sim.mk  Testbench runs in Poppy, four-state
# ============================================================================

# Runs, seed, period and file lists come from tb/bench.mk
SIM       ?= poppy
SIM_DIR   ?= build/sim
SIM_FILES := $(SIM_DIR)/files.f

# A small testbench, built and run at once: the command is followed by the
# top module and the sources, and the bench prints to standard output.
SMALL_SIM_CMD = $(SIM) sim --threads 1 --build-threads 2 --top

.PHONY: sim $(addprefix sim-,$(BENCH_RUNS))

$(SIM_FILES): rtl/files.f
	@mkdir -p $(SIM_DIR)
	@(cat rtl/files.f; for file in $(BENCH_CELLS) $(BENCH_MODELS) tb/srspm_tb.sv; do \
	  echo $$file; done) > $@

# Poppy exits 1 on $error or a failed assertion. A run passes only on exit 0
# with BENCH PASS as its last line.
$(addprefix sim-,$(BENCH_RUNS)): sim-%: $(SIM_FILES)
	@start=$$(date +%s.%N); \
	$(SIM) sim -f $(SIM_FILES) --top srspm_tb --seed $(BENCH_SEED) \
	  --threads 1 --build-threads $(BENCH_JOBS) --cache $(SIM_DIR)/cache \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(tail -n 1 $(SIM_DIR)/$*.log); \
	printf '%-14s %6.2f s  exit %d  %s\n' $* $$seconds $$status "$$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

sim: $(SIM_FILES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || (echo "$$failed simulator runs failed"; exit 1)
