# ============================================================================
# finish.tcl  Filler, supply connections and final views
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_route.odb
}
source $flow_lib/setup.tcl

set report_dir $flow_dir/reports

# ----------------------------------------------------------------------------
# Filler and supplies
# ----------------------------------------------------------------------------

# The kit's filler cells carry only the rails, so they go in after the
# detailed route without touching a signal wire.
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# ASAP7 has no antenna rules in its technology LEF, so no antenna check or
# repair runs.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
report_design_area > $report_dir/6_final_area.txt
