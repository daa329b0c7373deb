# ---------------------------------------------------------------------------
# srspm.toml   Sign-off of the base layout with its spare cells
# ---------------------------------------------------------------------------

include = ["signoff/srspm.limits.toml", "signoff/srspm.common.toml"]
design  = "design.json"

# The layout files follow the flow's last stage. Another stage's DEF can be
# judged with -D layout=FILE.
[vars]
layout = "build/flow/6_final"

[files]
synth = "build/flow/synth/srspm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srspm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srspm_shift.sdc"]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views of the release, built again by make views from the final layout
[[rebuilt]]
committed = "views/srspm.lef"
built     = "build/views/srspm.lef"

[[rebuilt]]
committed = "views/srspm_*.lib"
built     = "build/views/srspm_*.lib"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The own checks of make signoff, the views read-back, the stage, supply
# and routed slack checks of continuous integration, a finding of the design
# review (DR-09) and the pass-through latency, each shown to fail on a copy
# of the project with one known fault. The faulty layout, view, report and
# netlist copies are written by scripts/layout_faults.py and
# scripts/netlist_faults.py over the built file of the copy. The equivalence
# job has no entry: on a faulty netlist its proof took 332 s against 24 s
# (run r18).

[[fault]]
name    = "rtl_set_b_no_wait"
patch   = "tests/faults/set_b_no_wait.patch"
fails   = "bench"

[[fault]]
name    = "rtl_pass_valid_early"
patch   = "tests/faults/pass_valid_early.patch"
fails   = "bench"

[[fault]]
name    = "floorplan_pin_side"
needs   = ["build/flow/3_place.def"]
build   = "python3 scripts/layout_faults.py pin_side build/flow/3_place.def -o build/flow/3_place.def"
command = "python3 scripts/check_floorplan.py --stage place build/flow/3_place.def"
says    = "FAIL  pin sides"

[[fault]]
name    = "slvt_over_cap"
needs   = ["build/flow/6_final.def"]
build   = "python3 scripts/layout_faults.py slvt build/flow/6_final.def -o build/flow/6_final.def"
command = "python3 scripts/slvt_share.py build/flow/6_final.def"
says    = "FAIL  slvt share"

[[fault]]
name    = "region_crowded"
needs   = ["build/flow/6_final.def"]
build   = "python3 scripts/layout_faults.py crowd build/flow/6_final.def -o build/flow/6_final.def"
command = "python3 scripts/region_density.py build/flow/6_final.def"
says    = "FAIL  west strip"

[[fault]]
name    = "corridor_other_net"
needs   = ["build/flow/6_final.def"]
build   = "python3 scripts/layout_faults.py corridor build/flow/6_final.def -o build/flow/6_final.def"
command = "python3 scripts/corridor_use.py --max-other 0 build/flow/6_final.def"
says    = "corridor_use: FAIL"

[[fault]]
name    = "supply_pins_off"
needs   = ["build/flow/6_final.def"]
build   = "python3 scripts/layout_faults.py supply build/flow/6_final.def -o build/flow/6_final.def"
command = "make --no-print-directory ci-stages"
says    = "FAIL  supply pins joined"

[[fault]]
name    = "constraint_matches_nothing"
needs   = ["build/flow/6_final.def", "build/flow/log/5_3_eco.log"]
build   = "python3 scripts/layout_faults.py constraint build/flow/log/5_3_eco.log -o build/flow/log/5_3_eco.log"
command = "make --no-print-directory ci-stages"
says    = "FAIL  constraints matched"

[[fault]]
name    = "routed_hold_negative"
needs   = ["build/flow/6_final.def", "build/flow/reports/5_route_timing.txt", "build/flow/reports/5_route_timing_shift.txt", "build/flow/reports/5_route_drc.rpt"]
build   = "python3 scripts/layout_faults.py slack build/flow/reports/5_route_timing.txt -o build/flow/reports/5_route_timing.txt"
command = "make --no-print-directory ci-route"
says    = "FAIL  func hold slack"

[[fault]]
name    = "routed_shift_hold_negative"
needs   = ["build/flow/6_final.def", "build/flow/reports/5_route_timing.txt", "build/flow/reports/5_route_timing_shift.txt", "build/flow/reports/5_route_drc.rpt"]
build   = "python3 scripts/layout_faults.py slack build/flow/reports/5_route_timing_shift.txt -o build/flow/reports/5_route_timing_shift.txt"
command = "make --no-print-directory ci-route"
says    = "FAIL  shift hold slack"

[[fault]]
name    = "scan_chain_skips_flop"
needs   = ["build/flow/6_final.v"]
build   = "python3 scripts/netlist_faults.py chain build/flow/6_final.v -o build/flow/6_final.v"
command = "make --no-print-directory scan-shift CHECK_NETLIST=build/flow/6_final.v"
says    = "scan-shift FAIL"

[[fault]]
name    = "xprop_flop_loop"
needs   = ["build/flow/6_final.v"]
build   = "python3 scripts/netlist_faults.py xloop build/flow/6_final.v -o build/flow/6_final.v"
command = "make --no-print-directory xprop CHECK_NETLIST=build/flow/6_final.v"
says    = "xprop FAIL"

[[fault]]
name    = "pass_latency_three_cycles"
needs   = ["build/flow/6_final.v"]
build   = "python3 scripts/netlist_faults.py delay build/flow/6_final.v -o build/flow/6_final.v"
command = "make --no-print-directory pass-latency CHECK_NETLIST=build/flow/6_final.v"
says    = "pass-latency FAIL"

[[fault]]
name    = "view_pin_moved"
needs   = ["build/flow/6_final.def", "build/views/srspm_ss.lib", "build/views/srspm_ff.lib"]
build   = "python3 scripts/layout_faults.py lef_pin build/views/srspm.lef -o build/views/srspm.lef"
command = "make --no-print-directory views-check"
says    = "FAIL: pt_in_data[0]"

[[fault]]
name    = "spare_group_broken"
needs   = ["build/flow/6_final.def"]
build   = "python3 scripts/layout_faults.py spare build/flow/6_final.def -o build/flow/6_final.def"
command = "python3 scripts/spare_cells.py --max-distance 30 build/flow/6_final.def"
says    = "FAIL  group"

[[fault]]
name    = "port_register_clock_late"
needs   = ["build/flow/6_final.odb", "build/flow/5_route.spef"]
build   = "python3 scripts/layout_faults.py clock_via build/flow/5_route.spef -o build/flow/5_route.spef"
command = "make --no-print-directory port-offset"
says    = "FAIL  pt_out"

[[fault]]
name    = "rtl_sram_gate_early"
patch   = "tests/faults/sram_gate_early.patch"
fails   = "bench"
