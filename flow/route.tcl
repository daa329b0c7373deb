# ============================================================================
# route.tcl  Global routing and repair on the global routes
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

# ----------------------------------------------------------------------------
# High-fanout nets
# ----------------------------------------------------------------------------

# The scan enable reaches each pass-through strip as one net of about 345
# loads (500 ps of slew at the far flops), which repair leaves alone
# because scan_en is constant in both modes. Such nets are cut here into
# groups of loads by height, each group behind a buffer at its centre.
set split_master [[ord::get_db] findMaster $split_buffer]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {!$driven || [llength $loads] <= $split_fanout} continue

  set groups [expr {int(ceil([llength $loads] / double($split_fanout)))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  set ranked [lsort -integer -index 2 $loads]
  for {set first 0} {$first < [llength $ranked]} {incr first $size} {
    set members [lrange $ranked $first [expr {$first + $size - 1}]]
    set buffer  [odb::dbInst_create $block $split_master "fanout_split_$split_count"]
    set group   [odb::dbNet_create $block "fanout_split_net_$split_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $group
      $inst setDoNotTouch $kept
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts "route: [$net getName] cut into $groups groups of up to $size loads"
}
detailed_placement
check_placement -verbose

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

# Repair runs only where the routes cost slack, and only the routes of the
# changed cells are then redone, which keeps the first route's clean
# congestion map (a second full route left one M6 edge one track over).
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: after global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt -verbose
  estimate_parasitics -global_routing
  slack_summary $report_dir/5_route_summary.txt "global route after repair"
}

# detail_route.tcl starts a new session from this database: it routes the
# pass-through first, then the rest around the corridor, and repairs that
# second global route before detailed routing.
write_db  $flow_dir/5_1_grt.odb
write_def $flow_dir/5_1_grt.def
