# ============================================================================
# bench.mk  Top-level testbench runs in Verilator
# ============================================================================

BENCH_DIR    ?= build/bench
BENCH_SEED   ?= 1
BENCH_JOBS   ?= 3
BENCH_PERIOD := 0.7092
BENCH_RUNS   := workload unmapped core_reset ring_reset backpressure malformed \
                nodetect edges passthrough truth scale cfgchange

# The ICG cell model is read in place from the platform
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
BENCH_RTL     = $(shell cat rtl/files.f)
BENCH_BIN    := $(BENCH_DIR)/Vsrspm_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Unknown values start and read as random, so a design that depends on an
# uninitialised flop or an idle SRAM read differs from the model.
bench-build: $(BENCH_BIN)

$(BENCH_BIN): rtl/files.f $(BENCH_RTL) $(BENCH_MODELS) tb/srspm_tb.sv
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  -j $(BENCH_JOBS) --top-module srspm_tb -Mdir $(BENCH_DIR)/obj -o ../Vsrspm_tb \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_MODELS) tb/srspm_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes on exit 0 with BENCH PASS as the last line of its own output.
# Lines that Verilator prints after $finish start with "- " and are skipped.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	printf '%-14s %6.2f s  %s\n' $* $$seconds "$$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	test $$failed -eq 0 || (echo "$$failed bench runs failed"; exit 1)
