# ============================================================================
# place.tcl  Global placement, repair and legalization
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/2_floorplan.odb
}
source $flow_lib/setup.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -density $place_density

# ----------------------------------------------------------------------------
# Spare cells and scan chains
# ----------------------------------------------------------------------------

source $flow_lib/spares.tcl
source $flow_lib/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Legalization moves cells by up to 20 um, which cost the top up to 55 ps,
# so timing is repaired once more on legal places.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Capped SLVT swap
# ----------------------------------------------------------------------------

# Cells on paths that still miss may move to SLVT. Where the swap takes more
# than the specification's share of all cells, the SLVT cells with the most
# slack go back to LVT, which has the same footprint.
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
  if {!$slvt_in_repair} {
    set_dont_use $slvt_cells
  }
}

hold_slvt_cap place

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
report_checks -path_delay max -through [get_pins u_pt_east.data_q*/D] -format full \
  -fields {slew cap fanout} -digits 1                 > $report_dir/3_place_pass_through.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/3_place_electrical.txt
report_design_area                                    > $report_dir/3_place_area.txt

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
