# ============================================================================
# bus_report.tcl  Pass-through stage-to-stage timing, one corner
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set bus_corner [string toupper [flow_env BUS_CORNER SS]]
set bus_input  [flow_env STAGE_INPUT $flow_dir/6_final.odb]
set bus_spef   [flow_env BUS_SPEF $flow_dir/5_route.spef]
set bus_out    [flow_env BUS_REPORT $flow_dir/reports/bus_[string tolower $bus_corner].txt]

# Only this corner's Liberty is loaded, as at sign-off
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $bus_corner] {
  read_liberty $lib
}
read_db $bus_input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $bus_spef

set stage1 [get_cells "${pass_west_stage}.data_q* ${pass_west_stage}.valid_q*"]
set stage2 [get_cells "${pass_east_stage}.data_q* ${pass_east_stage}.valid_q*"]
if {[llength $stage1] != 513 || [llength $stage2] != 513} {
  error "bus_report: [llength $stage1] west and [llength $stage2] east stage flops, not 513 each"
}
set to_d [get_pins -of_objects $stage2 -filter "name == D"]

# Every bit's setup and hold path, condensed by scripts/worst_paths.py --bus
set out [open $bus_out w]
puts $out "bus_report: corner $bus_corner, [llength $stage1] bits, $bus_input, $bus_spef"
close $out
report_checks -path_delay max -from $stage1 -to $to_d -group_path_count 513 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full -fields {slew cap fanout} -digits 4 >> $bus_out
report_checks -path_delay min -from $stage1 -to $to_d -group_path_count 513 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full -fields {slew cap fanout} -digits 4 >> $bus_out
puts "bus_report: wrote $bus_out"
