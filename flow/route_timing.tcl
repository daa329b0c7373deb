# ============================================================================
# route_timing.tcl  Routed timing, one corner a session
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set corner      [string toupper [flow_env TIMING_CORNER SS]]
set mode        [flow_env TIMING_MODE func]
set stage_input [flow_env STAGE_INPUT $flow_dir/5_route.odb]

# ----------------------------------------------------------------------------
# One corner, one mode
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_db $stage_input

# ----------------------------------------------------------------------------
# Parasitics, then constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference register when the SDC is read, so
# the parasitics come first, and one corner is loaded as at sign-off. Read
# ahead of the parasitics, the register lay 11 to 12 ps early at FF. The
# SPEF is read again after the SDC, because a load set after the
# parasitics is timed wrongly until then.
set spef [flow_env TIMING_SPEF $flow_dir/5_route.spef]
read_spef $spef
set ::clock_tree_built 1
switch -- $mode {
  func    { set mode_sdc $sdc_file }
  shift   { set mode_sdc $shift_sdc_file }
  default { error "route timing: no mode $mode" }
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# SS gives setup and FF gives hold, in that order, as one summary block
# for each mode.
set report_dir $flow_dir/reports
set prefix     [expr {$mode eq "func" ? "5_route_timing" : "5_route_timing_$mode"}]
set summary    $report_dir/$prefix.txt
if {$corner eq "SS"} {
  set out [open $summary w]
  puts $out "routed and extracted, one corner a session"
  close $out
  report_checks -path_delay max -format slack_only -digits 1 >> $summary
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}_setup.txt
} else {
  report_checks -path_delay min -format slack_only -digits 1 >> $summary
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}_hold.txt
}
set reference [lindex [at_mean_arrival clk_core] end]
puts "route timing: $mode $corner port budgets count from [get_full_name $reference]"
