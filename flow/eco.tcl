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

# The port budgets take their reference register when the SDC is read, so
# it is read again on the extracted parasitics, as sign-off reads it, and
# the hold endpoints below are judged against that register. The SPEF is
# read once more because a load set after the parasitics is timed wrongly
# until then.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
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

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------

# Endpoints that miss the hold margin at FF on the extracted parasitics and
# have room for setup at SS. The margin allows for what sign-off reads
# below the flow: about 2.4 ps at the pass-through inputs and 10 ps at the
# SRAM inputs.
proc hold_targets {} {
  set targets {}
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $::eco_macro_hold_margin] {
    set pin [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set margin [expr {[[$inst getMaster] isBlock] ? $::eco_macro_hold_margin : $::eco_hold_margin}]
    if {[get_property $path slack] >= $margin} continue
    if {[get_property $pin slack_max] < $::eco_hold_setup_room} continue
    lappend targets $pin
  }
  return $targets
}

# ----------------------------------------------------------------------------
# Drivers of the slew and load misses
# ----------------------------------------------------------------------------

# A miss left by the first round lies on a wire that the router took
# around the corridor or an SRAM, longer than its global route. Its buffer
# or inverter takes the strongest size of its kind, which legalization then
# places beside the old one. A repair buffer there was put at the driver
# and made the slew worse.
proc upsize_drivers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} { puts "eco: no pin $pin"; continue }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
    }
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF[^_]*_(ASAP7_75t_\w+)$} $master -> suffix]} {
      set strong BUFx12f_$suffix
    } elseif {[regexp {^INV[^_]*_(ASAP7_75t_\w+)$} $master -> suffix]} {
      set strong INVx13_$suffix
    } else {
      puts "eco: $name ($master) drives a miss and is no buffer or inverter"
      continue
    }
    if {$strong eq $master} continue
    $inst setDoNotTouch 0
    replace_cell $name $strong
    puts "eco: $name from $master to $strong"
  }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs slew, load and hold on the extracted parasitics, routes
# the touched nets again around the corridor and extracts once more. A
# second round, which upsizes the drivers of what is left, runs only where
# a miss remains.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }

  # The functional constraints hold scan_en at 0, and the timer then gives
  # the scan enable tree no slew. Its limits hold in every mode, so the case
  # is lifted for the repair.
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_before_$round.txt
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  } else {
    upsize_drivers $report_dir/5_3_eco_before_$round.txt
  }
  set_case_analysis 0 [get_ports scan_en]

  # A grade may repair setup on the extracted parasitics as well, with the
  # moves it names. Threshold swaps keep the footprint and the wires.
  if {$round == 1 && $eco_setup_moves ne ""} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  }

  # One buffer ahead of each hold endpoint. A pass-through input's net is
  # released for it, since the inputs stay in the west strip.
  set targets [hold_targets]
  foreach pin $targets {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set inst  [$iterm getInst]
    set held  [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
  puts "eco: round $round, [llength $targets] hold endpoints buffered"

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
  puts "eco: round $round, [dict size $changed] nets routed again"
  set shut [corridor_global_obstruction]
  global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose
  odb::dbObstruction_destroy $shut
  route_clear_of_corridor $bus_nets 5_route

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $flow_dir/5_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/5_route.spef
  }
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  set left [llength [hold_targets]]
  puts "eco: round $round leaves $electrical slew and load misses and $left hold endpoints"
  if {$electrical == 0 && $left == 0} break
}

dict for {name net} $bus_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}

if {$slvt_in_repair} {
  hold_slvt_cap eco
}

write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

slack_summary $report_dir/5_route_summary.txt "repaired on extracted parasitics, extracted again"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/5_route_hold_paths.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/5_route_electrical.txt
