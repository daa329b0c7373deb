# ---------------------------------------------------------------------------
# srspm_fast.toml   Sign-off of the 1.6 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/srspm_fast.limits.toml", "signoff/srspm.common.toml"]
design  = "fast/design.json"

# The grade is release 2.0's function, the RTL copy with the ECO's patch,
# synthesized and laid out at 625 ps in a layout of its own.
[vars]
layout = "build/fast/6_final"

[files]
synth = "build/fast/synth/srspm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# The functional constraints take the grade's period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/srspm_func.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/srspm_shift.sdc"]

# ---------------------------------------------------------------------------
# Drop-in
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade replaces the 1.41 GHz macro in the same place of the SoC, so its pins, their order and its outline are those of the signed-off base"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The grade's abstract and timing models, built again by make fast-views
# from its final layout
[[rebuilt]]
committed = "views/fast/srspm.lef"
built     = "build/fast/views/srspm.lef"

[[rebuilt]]
committed = "views/fast/srspm_*.lib"
built     = "build/fast/views/srspm_*.lib"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The grade's port offset check, shown to fail on a copy whose parasitics
# make one pass-through output register late, and its routed slack check
# in each mode, which reads the grade's own rows of signoff/pending, on a
# copy with a negative hold slack (scripts/layout_faults.py). Its other own
# checks are the base's, whose faults cover them.
[[fault]]
name    = "port_register_clock_late"
needs   = ["build/fast/6_final.odb", "build/fast/5_route.spef"]
build   = "python3 scripts/layout_faults.py clock_via build/fast/5_route.spef -o build/fast/5_route.spef"
command = "make --no-print-directory fast-port-offset"
says    = "FAIL  pt_out"

[[fault]]
name    = "rtl_sram_gate_early"
patch   = "tests/faults/sram_gate_early.patch"
fails   = "bench"

[[fault]]
name    = "routed_hold_negative"
needs   = ["build/fast/6_final.def", "build/fast/reports/5_route_timing.txt", "build/fast/reports/5_route_timing_shift.txt", "build/fast/reports/5_route_drc.rpt"]
build   = "python3 scripts/layout_faults.py slack build/fast/reports/5_route_timing.txt -o build/fast/reports/5_route_timing.txt"
command = "python3 scripts/check_route.py --name srspm_fast --def build/fast/6_final.def --drc build/fast/reports/5_route_drc.rpt --summary build/fast/reports/5_route_timing.txt --shift-summary build/fast/reports/5_route_timing_shift.txt"
says    = "FAIL  func hold slack"

[[fault]]
name    = "routed_shift_hold_negative"
needs   = ["build/fast/6_final.def", "build/fast/reports/5_route_timing.txt", "build/fast/reports/5_route_timing_shift.txt", "build/fast/reports/5_route_drc.rpt"]
build   = "python3 scripts/layout_faults.py slack build/fast/reports/5_route_timing_shift.txt -o build/fast/reports/5_route_timing_shift.txt"
command = "python3 scripts/check_route.py --name srspm_fast --def build/fast/6_final.def --drc build/fast/reports/5_route_drc.rpt --summary build/fast/reports/5_route_timing.txt --shift-summary build/fast/reports/5_route_timing_shift.txt"
says    = "FAIL  shift hold slack"
