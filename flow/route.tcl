# ============================================================================
# route.tcl  Global and detailed routing
# ============================================================================

set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/4_cts.odb
}
source $flow_lib/setup.tcl
set_propagated_clock [all_clocks]

set report_dir $flow_dir/reports
set block [ord::get_db_block]

proc slack_summary {file_name title} {
  set out [open $file_name a]
  puts $out $title
  close $out
  foreach {corner delay} {ss max ff min} {
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $file_name
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
file delete -force $report_dir/5_route_summary.txt
slack_summary $report_dir/5_route_summary.txt "global route, estimated from the routes"

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# Repair runs only where the routes cost slack, and the routes of the
# changed cells are then redone.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: after global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $report_dir/5_1_congestion_repaired.rpt -verbose
  estimate_parasitics -global_routing
  slack_summary $report_dir/5_route_summary.txt "global route after repair"
}

write_db  $flow_dir/5_1_grt.odb
write_def $flow_dir/5_1_grt.def

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Timing reads the extracted parasitics back from SPEF, because extraction
# alone leaves the timer on the global-route estimates.
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/5_route.spef
read_spef  $flow_dir/5_route.spef
slack_summary $report_dir/5_route_summary.txt "detailed route, extracted"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/5_route_electrical.txt
