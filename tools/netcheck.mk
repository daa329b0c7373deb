# ============================================================================
# netcheck.mk  Four-state simulator for the netlist checks
# ============================================================================

# $(1) file list, $(2) cache folder. Poppy starts every flop and net at X,
# and exits 1 on $fatal.
POPPY ?= poppy

four_state_sim = $(POPPY) sim -f $(1) --top netlist_tb --seed $(CHECK_SEED) -nospecify \
                   --threads 1 --build-threads $(CHECK_JOBS) --cache $(2)
