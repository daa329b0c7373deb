# ============================================================================
# cts_shift.tcl  Hold repair of the scan shift paths
# ============================================================================

# The shift mode is timed in a session of its own, because its case
# analysis and exceptions would otherwise mix with the functional ones.
set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/4_1_cts.odb
}
set ::env(SDC_FILE) $shift_sdc_file
source $flow_lib/setup.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer

set report_dir $flow_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own and takes that
# corner's reference register, which lay up to 25 ps ahead of the one
# chosen here over both corners. The scan inputs are therefore repaired
# against that much more hold.
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat "scan_in\[" $bit "\]" }]]
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$scan_in_hold_margin}] $core_scan_in
set_input_delay {*}[at_mean_arrival clk_ring] -min [expr {-$scan_in_hold_margin}] [get_ports {scan_in[15]}]

estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary [open $report_dir/4_cts_shift_summary.txt w]
puts $summary [format "shift hold cells added  %d" [expr {[llength [$block getInsts]] - $cells_before}]]
close $summary
foreach {corner delay} {ss max ff min} {
  report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $report_dir/4_cts_shift_summary.txt
}
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/4_cts_shift_hold_paths.txt
