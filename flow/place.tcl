# ============================================================================
# place.tcl  Global placement, repair and legalization
# ============================================================================

set ::env(STAGE_INPUT) [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "build/flow/2_floorplan.odb"}]
source [file join [file dirname [info script]] setup.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1                     > $report_dir/3_place_wns.txt
report_tns -digits 1                                 >> $report_dir/3_place_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/3_place_electrical.txt
report_design_area                                    > $report_dir/3_place_area.txt

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
