# ---------------------------------------------------------------------------
# srspm.limits.toml   SRS positioning measurement unit, specified limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 80,000 placed cells. The lane count sets the
# real size after trial synthesis.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full activity, added to each instance
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x32 = 1.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# 1.41 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# SRS stream in
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Reports out
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Pass-through bus, distant neighbours on both sides
[[timing.port]]
name      = "pt_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "pt_out_*"
modes     = ["func"]
output_ns = [0.0, 0.39]
load_ff   = 10

# Register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan ports in shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Every other port and mode: drivers and loads only
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Longest interval between consecutive reports in the sustained workload
[[goal]]
figure = "bench_measurement_cycles"
max    = 47000

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Sustained workload at TT, SRAM power at full activity included. About
# three quarters of release 3.0's 95.8 mW
[[goal]]
figure = "power_mw"
max    = 72

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Fixed at RTL freeze: die 271.08 x 135.54 um, 2:1, from 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 36743
