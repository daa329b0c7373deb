# ============================================================================
# corridor_bus_first.tcl  Trial: the pass-through routed first, corridor shut
# ============================================================================

# A trial of run r07, not a stage of the flow. From the repaired global
# route (5_1_grt.odb) it routes in two passes:
#   1. the pass-through alone (every net whose chain of flow-added buffers
#      ends on a pass-through port or stage), with the clock nets too when
#      TRIAL_CLOCKS is 1; global and detailed route
#   2. every other net, with the corridor's M6 shut for global routing by an
#      obstruction between the strips, and, for detailed routing, each free
#      stretch of a corridor track shut by an obstruction of its own
#      (scripts/corridor_free_tracks.py); with TRIAL_REPAIR 1 the second
#      global route is repaired first, with the bus held in size and place
# The obstructions are then removed and detailed routing runs once more to
# mend what they left. The result is written as trial_TAG.* in the flow
# folder with its extracted slack; the stages' results are not touched.

set flow_lib [file normalize [file join [file dirname [info script]] ..]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_1_grt.odb
}
source $flow_lib/setup.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set with_clocks [flow_env TRIAL_CLOCKS 0]
set with_repair [flow_env TRIAL_REPAIR 0]
set out [file join $flow_dir trial_[flow_env TRIAL_TAG bus_first]]
set python [flow_env PYTHON python3]

# ----------------------------------------------------------------------------
# The bus
# ----------------------------------------------------------------------------

proc flow_buffer {inst} {
  set name [$inst getName]
  return [expr {[string first . $name] < 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

set bus_nets [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]] || [string match pt_out_* [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match "${pass_west_stage}.*" [$inst getName]] && ![string match "${pass_east_stage}.*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D QN Q}} { lappend queue $net }
  }
}
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $bus_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  dict set bus_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![flow_buffer $inst]} continue
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL"} continue
      set next [$other getNet]
      if {$next ne "NULL" && ![dict exists $bus_nets [$next getName]]} { lappend queue $next }
    }
  }
}
if {$with_clocks} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { dict set bus_nets [$net getName] $net }
  }
}
puts "trial: [dict size $bus_nets] nets in the first pass"
if {[dict size $bus_nets] == 0} { error "trial: no pass-through nets found" }

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Pass 1: the bus alone
# ----------------------------------------------------------------------------

# A special net is left alone by both routers, so the others are made
# special for this pass.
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
detailed_route -output_drc $out.pass1_drc.rpt -verbose 1
write_def $out.pass1.def
exec $python scripts/corridor_free_tracks.py $out.pass1.def > $out.obstructions.tcl 2>@ stderr

# ----------------------------------------------------------------------------
# Pass 2: the rest, with the corridor shut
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
set m6   [[ord::get_db_tech] findLayer $pass_layer]
set half [expr {[$m6 getWidth] / 2}]
set band_left  1e30
set band_right -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_left  [expr {min($band_left, [[$inst getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
}
set shut [odb::dbObstruction_create $block $m6 \
  [expr {int($band_left - $halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::min {*}$heights] - $half}] \
  [expr {int($band_right + $halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::max {*}$heights] + $half}]]
global_route -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "trial: second global route, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

if {$with_repair} {
  # the routed bus keeps its cells' size and place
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
  global_route -end_incremental -verbose
  foreach inst $held { $inst setPlacementStatus PLACED }
  dict for {name net} $bus_nets {
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
  }
  estimate_parasitics -global_routing
  puts [format "trial: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
odb::dbObstruction_destroy $shut

dict for {name net} $bus_nets {
  $net clearSpecial
  $net clearGuides
  foreach box [dict get $saved $name] {
    lassign $box layer via x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
write_guides $out.guide

set ::trial_block $block
set ::trial_layer $m6
set ::trial_obstructions {}
source $out.obstructions.tcl
detailed_route -output_drc $out.pass2_drc.rpt -verbose 1
foreach obstruction $::trial_obstructions { odb::dbObstruction_destroy $obstruction }
detailed_route -output_drc $out.drc.rpt -verbose 1
write_def $out.def
write_db  $out.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $out.spef
read_spef  $out.spef
set summary [open $out.timing.txt w]
puts $summary "trial [file tail $out]: clocks in the first pass $with_clocks, repair $with_repair"
close $summary
foreach {corner delay} {ss max ff min} {
  report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $out.timing.txt
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out.timing.txt
puts "trial: wrote $out.def and $out.timing.txt"
