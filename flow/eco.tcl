# ============================================================================
# eco.tcl  Electrical repair of the routed database
# ============================================================================

set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/5_2_route.odb
}
source $flow_lib/setup.tcl
source $flow_lib/corridor.tcl
set_propagated_clock [all_clocks]

set report_dir $flow_dir/reports
set block [ord::get_db_block]
set spef  [flow_env ECO_SPEF $flow_dir/5_2_route.spef]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The routed wires of nets that cross the macro band can be longer than
# their global routes, because the corridor was shut for them, and a few
# weak drivers then exceed the slew limit once extracted. They are
# repaired on the extracted parasitics, and the pass-through's routed
# nets and cells are left alone.
set bus_nets [pass_through_nets $block]
dict for {name net} $bus_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# The functional constraints hold scan_en at 0, and the timer then gives
# the scan enable tree no slew. Its limits hold in every mode, so the case
# is lifted for the repair.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_before.txt
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports scan_en]

# Hold misses that extraction shows are repaired too, with the corridor's
# bus held. Its nets with every pin in a strip never reach the corridor,
# so they are released for this repair: a pass-through input can miss
# hold against the reference register's clock.
set band_left  1e30
set band_right -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_left  [expr {min($band_left, [[$inst getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
}
set released {}
dict for {name net} $bus_nets {
  set in_strip 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xMax] > $band_left && [$box xMin] < $band_right} { set in_strip 0 }
  }
  if {!$in_strip} continue
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} { [$iterm getInst] setDoNotTouch 0 }
  }
  lappend released $net
}
puts "eco: [llength $released] pass-through nets in the strips released for hold repair"
report_worst_slack -min -digits 1 > $report_dir/5_3_eco_hold_before.txt
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells are legalized, and every other cell stays where it
# is routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets routed again"
set shut [corridor_global_obstruction]
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose
odb::dbObstruction_destroy $shut
route_clear_of_corridor $bus_nets 5_route

dict for {name net} $bus_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}

# ----------------------------------------------------------------------------
# East stage clock gate
# ----------------------------------------------------------------------------

# The east pass-through stage's flops, behind their gate and three levels
# of its local tree, are the latest port registers and set the port skew.
# The gate takes the LVT flavour of its cell, whose footprint and pins are
# the same, so the routing stands and the stage is clocked earlier.
set gate    [$block findInst "$pass_east_stage.u_cg.u_icg"]
set flavour [regsub {_R$} [[$gate getMaster] getName] {_L}]
replace_cell [$gate getName] $flavour
puts "eco: [$gate getName] is now $flavour"

write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/5_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
slack_summary $report_dir/5_route_summary.txt "repaired on extracted parasitics, extracted again"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_hold_paths.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/5_route_electrical.txt
