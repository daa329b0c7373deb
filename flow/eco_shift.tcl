# ============================================================================
# eco_shift.tcl  Scan shift hold repair of the routed database
# ============================================================================

# The shift mode is timed in a session of its own, as at the clock tree
# stage, after the functional repair rounds of eco.tcl.
set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_route.odb
}
set ::env(SDC_FILE) $shift_sdc_file
source $flow_lib/setup.tcl
source $flow_lib/corridor.tcl
source $flow_lib/eco_route.tcl
set_propagated_clock [all_clocks]

set report_dir $flow_dir/reports
set block [ord::get_db_block]
set spef  $flow_dir/5_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# The port budgets take their reference register when the SDC is read, so
# it is read again on the extracted parasitics, as in eco.tcl.
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set bus_nets [pass_through_nets $block]
dict for {name net} $bus_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

set summary [open $report_dir/5_3_eco_shift.txt w]
puts $summary [format "shift hold before    %.1f ps at FF" [sta::worst_slack -min -corner ff]]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Buffers go ahead of the scan inputs only, which the functional paths do
# not pass through.
set changed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set targets [hold_targets 1]
  puts "eco shift: round $round, [llength $targets] scan inputs under the hold margin"
  if {[llength $targets] == 0} break

  set before [eco_cells $block]
  global_route -start_incremental
  insert_hold_buffers $targets
  eco_route $block $before $bus_nets $round
  set changed 1
}
set left [llength [hold_targets 1]]

dict for {name net} $bus_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}

puts $summary [format "shift hold after     %.1f ps at FF" [sta::worst_slack -min -corner ff]]
puts $summary [format "scan inputs left     %d" $left]
close $summary

# The database is written again only when a round changed it.
if {$changed} {
  write_db  $flow_dir/5_route.odb
  write_def $flow_dir/5_route.def
}

report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_shift_hold_paths.txt
