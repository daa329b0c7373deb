# ============================================================================
# bench.mk  Release 2.0 testbench runs on the patched copy
# ============================================================================

ECO_RUNS      := $(patsubst ring,unmapped,$(BENCH_RUNS))
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f))
ECO_BENCH     := $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) tb/srspm_tb.sv)
ECO_BIN       := $(ECO_DIR)/bench/Vsrspm_tb
ECO_BASE_BIN  := $(ECO_DIR)/bench_base/Vsrspm_tb

# first error of test=unmapped on the unpatched RTL
ECO_BASE_ERROR := CFG_STATUS after an unmapped read of 07: register 06 reads 0001, expected 0003

.PHONY: eco-src eco-bench eco-bench-base $(addprefix eco-bench-,$(ECO_RUNS))

# The patched copy is made by eco/eco.mk.
eco-src: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Folder, then RTL files. The options are those of the main testbench build.
define eco_verilate
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  -j $(BENCH_JOBS) --top-module srspm_tb -Mdir $(1)/obj -o ../Vsrspm_tb \
	  $(2) $(BENCH_CELLS) $(ECO_BENCH) > $(1)/build.log 2>&1 \
	  || (tail -n 30 $(1)/build.log; exit 1)
endef

$(ECO_BIN): $(ECO_SRC)/.applied
	$(call eco_verilate,$(ECO_DIR)/bench,$(ECO_RTL))

# patched testbench on the unpatched RTL
$(ECO_BASE_BIN): $(ECO_SRC)/.applied
	$(call eco_verilate,$(ECO_DIR)/bench_base,$(BENCH_RTL))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Passing rule as in the main testbench runs
$(addprefix eco-bench-,$(ECO_RUNS)): eco-bench-%: $(ECO_BIN)
	@start=$$(date +%s.%N); \
	$(ECO_BIN) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  +cases=$(ECO_SRC)/tests/cases > $(ECO_DIR)/bench/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(ECO_DIR)/bench/$*.log | tail -n 1); \
	printf '%-14s %6.2f s  %s\n' $* $$seconds "$$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

eco-bench: $(ECO_BIN)
	@failed=0; \
	for run in $(ECO_RUNS); do \
	  $(MAKE) --no-print-directory eco-bench-$$run || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || (echo "$$failed patched bench runs failed"; exit 1)

# The unpatched RTL must fail test=unmapped, and with the error that the new
# check gives, so that a failure for any other reason does not count.
eco-bench-base: $(ECO_BASE_BIN)
	@$(ECO_BASE_BIN) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 \
	  +test=unmapped +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  +cases=$(ECO_SRC)/tests/cases > $(ECO_DIR)/bench_base/unmapped.log 2>&1; \
	last=$$(grep -v '^- ' $(ECO_DIR)/bench_base/unmapped.log | tail -n 1); \
	first=$$(grep -m 1 '^ERROR' $(ECO_DIR)/bench_base/unmapped.log); \
	echo "$$first"; \
	echo "$$last"; \
	test "$$last" = "BENCH FAIL" && case "$$first" in *": $(ECO_BASE_ERROR)") true;; *) false;; esac
