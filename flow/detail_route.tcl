# ============================================================================
# detail_route.tcl  Pass-through corridor and detailed routing
# ============================================================================

# The pass-through keeps the corridor's M6 to itself (design-review finding
# DR-06), and the routers cannot hold tracks for some nets only. So routing
# runs in two passes from the repaired global route (5_1_grt.odb):
#   1. the pass-through alone, global and detailed: every net whose chain of
#      flow-added buffers ends on a pass-through port or stage
#   2. every other net, with the corridor's M6 shut between the strips for
#      global routing; that route is repaired with the bus held in size and
#      place, and for detailed routing each free stretch of a corridor track
#      is shut by an obstruction of its own (scripts/corridor_free_tracks.py)
# The obstructions are then removed and detailed routing runs once more, to
# mend what they left. Routing the corridor like this gave 0.1% of other-net
# wire in it where one pass gave 15.4% (run r07).

set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_1_grt.odb
}
source $flow_lib/setup.tcl
set_propagated_clock [all_clocks]

set report_dir $flow_dir/reports
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set python [flow_env PYTHON python3]

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# The pass-through's nets
# ----------------------------------------------------------------------------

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
write_def $flow_dir/5_2_bus.def
exec $python scripts/corridor_free_tracks.py $flow_dir/5_2_bus.def \
  > $flow_dir/5_2_obstructions.tcl 2>@ stderr

# ----------------------------------------------------------------------------
# Pass 2: the rest, around the corridor
# ----------------------------------------------------------------------------

foreach net $others { $net clearSpecial }
dict for {name net} $bus_nets { $net setSpecial }
set heights {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend heights $y
  }
}
set pass_layer_db [[ord::get_db_tech] findLayer $pass_layer]
set half [expr {[$pass_layer_db getWidth] / 2}]
set band_left  1e30
set band_right -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_left  [expr {min($band_left, [[$inst getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
}
set shut [odb::dbObstruction_create $block $pass_layer_db \
  [expr {int($band_left - $halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::min {*}$heights] - $half}] \
  [expr {int($band_right + $halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::max {*}$heights] + $half}]]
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

set ::corridor_block $block
set ::corridor_layer $pass_layer_db
set ::corridor_obstructions {}
source $flow_dir/5_2_obstructions.tcl
detailed_route -output_drc $report_dir/5_2_shut_drc.rpt -verbose 1
foreach obstruction $::corridor_obstructions { odb::dbObstruction_destroy $obstruction }
puts "detail_route: [llength $::corridor_obstructions] corridor obstructions removed"
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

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
