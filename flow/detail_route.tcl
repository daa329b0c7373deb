# ============================================================================
# detail_route.tcl  Pass-through corridor and detailed routing
# ============================================================================

set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_1_grt.odb
}
source $flow_lib/setup.tcl
source $flow_lib/corridor.tcl
set_propagated_clock [all_clocks]

set report_dir $flow_dir/reports
set block  [ord::get_db_block]

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# The pass-through's nets
# ----------------------------------------------------------------------------

# The pass-through keeps the corridor's M6 to itself, and the routers cannot
# hold tracks for some nets only. So the bus is routed alone first, and the
# rest around it with the corridor shut (flow/corridor.tcl).

set bus_nets [pass_through_nets $block]
puts "detail_route: [dict size $bus_nets] pass-through nets"

# ----------------------------------------------------------------------------
# Pass 1: the pass-through alone
# ----------------------------------------------------------------------------

# Both routers leave special nets alone, so the others are made special for
# this pass.
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net isSpecial] || [dict exists $bus_nets [$net getName]]} continue
  $net setSpecial
  lappend others $net
}
global_route -verbose
set saved [dict create]
dict for {name net} $bus_nets {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set saved $name $boxes
}
detailed_route -output_drc $report_dir/5_2_bus_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Pass 2: the rest, around the corridor
# ----------------------------------------------------------------------------

foreach net $others { $net clearSpecial }
dict for {name net} $bus_nets { $net setSpecial }
set shut [corridor_global_obstruction]
global_route -congestion_report_file $report_dir/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary $report_dir/5_route_summary.txt "global route around the corridor"

# Repair of the second global route, with the pass-through's cells held in
# size and place, since their wires are routed
set held {}
dict for {name net} $bus_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_2_congestion_repaired.rpt -verbose
foreach inst $held { $inst setPlacementStatus PLACED }
dict for {name net} $bus_nets {
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}
estimate_parasitics -global_routing
slack_summary $report_dir/5_route_summary.txt "global route around the corridor after repair"
odb::dbObstruction_destroy $shut

# The pass-through gets back its guides of pass 1
dict for {name net} $bus_nets {
  $net clearSpecial
  $net clearGuides
  foreach box [dict get $saved $name] {
    lassign $box layer via x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
write_db     $flow_dir/5_2_grt.odb
write_guides $flow_dir/5_2_grt.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_clear_of_corridor $bus_nets 5_2_route

write_db  $flow_dir/5_2_route.odb
write_def $flow_dir/5_2_route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Timing reads the extracted parasitics back from SPEF, because extraction
# alone leaves the timer on the global-route estimates. flow/eco.tcl repairs
# what these parasitics show.
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/5_2_route.spef
read_spef  $flow_dir/5_2_route.spef
slack_summary $report_dir/5_route_summary.txt "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/5_2_route_electrical.txt
