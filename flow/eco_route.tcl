# ============================================================================
# eco_route.tcl  Hold buffers and routing of an ECO round
# ============================================================================

# Master and place of every cell, taken before a round's changes
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------

# Endpoints that miss the hold margin at FF on the extracted parasitics and
# have room for setup at SS. The margin allows for what sign-off reads
# below the flow: about 2.4 ps at the pass-through inputs and 10 ps at the
# SRAM inputs. In the scan shift mode only the flops' scan inputs are
# taken, since the functional mode is not timed in that session.
proc hold_targets {{scan_inputs_only 0}} {
  set targets {}
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $::eco_macro_hold_margin] {
    set pin [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$scan_inputs_only && [[$iterm getMTerm] getName] ne "SI"} continue
    set inst [$iterm getInst]
    set margin [expr {[[$inst getMaster] isBlock] ? $::eco_macro_hold_margin : $::eco_hold_margin}]
    if {[get_property $path slack] >= $margin} continue
    if {[get_property $pin slack_max] < $::eco_hold_setup_room} continue
    lappend targets $pin
  }
  return $targets
}

# The number of buffers ahead of a hold endpoint: enough at the delay that
# one buffer adds at FF (eco_hold_buffer_delay) to cover the miss, up to
# eco_hold_chain, so that one round mends a deep miss. One buffer a round
# left u_pt_east.valid_q's scan input 7.5 ps short in run r33, with four
# buffers ahead of it. The delay cells would add more in one cell, but
# their xp67 drives are barred with the other smallest cells.
proc hold_buffers {pin} {
  set margin $::eco_hold_margin
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} { set margin $::eco_macro_hold_margin }
  set need [expr {$margin - [get_property $pin slack_min]}]
  set count [expr {int(ceil($need / double($::eco_hold_buffer_delay)))}]
  return [expr {max(1, min($count, $::eco_hold_chain))}]
}

# One buffer chain ahead of each hold endpoint. A pass-through input's net
# is released for it, since the inputs stay in the west strip.
proc insert_hold_buffers {targets} {
  foreach pin $targets {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set inst  [$iterm getInst]
    set held  [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    for {set n [hold_buffers $pin]} {$n > 0} {incr n -1} {
      insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold
    }
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
}

# ----------------------------------------------------------------------------
# Legalize, route and extract
# ----------------------------------------------------------------------------

# Follows global_route -start_incremental and the round's changes.
proc eco_route {block before bus_nets round} {
  set report_dir $::flow_dir/reports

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

  # Every other net keeps its wires: it is held as a special net while the
  # changed nets are routed. Left free, the router's repair of the markers
  # at the shut corridor tracks took up untouched nets that cross the
  # corridor's heights and routed them again round it: in run r33, twelve
  # nets whose cells the round had not changed grew by 50 to 307 um each,
  # one from 128 to 435 um, and setup fell from +1.1 to -157.7 ps.
  set held_nets {}
  if {$::eco_hold_unchanged_nets} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      if {[dict exists $changed [$net getName]] || [dict exists $bus_nets [$net getName]]} continue
      if {[$net getWire] eq "NULL"} continue
      $net setSpecial
      lappend held_nets $net
    }
    puts "eco: round $round, [llength $held_nets] unchanged nets held"
  }
  route_clear_of_corridor $bus_nets 5_route
  foreach net $held_nets { $net clearSpecial }
  if {[llength $held_nets]} {
    # Markers left between a changed net and a held one are mended with
    # every net free, which moves only wires beside them.
    detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
  }

  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::flow_dir/5_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::flow_dir/5_route.spef
  }
}
