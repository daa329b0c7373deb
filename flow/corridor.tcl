# ============================================================================
# corridor.tcl  Routing around the pass-through corridor
# ============================================================================

# M6 obstruction over the corridor between the strips, for global routing
proc corridor_global_obstruction {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::pass_layer]
  set half  [expr {[$layer getWidth] / 2}]
  set heights {}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend heights $y
    }
  }
  set band_left  1e30
  set band_right -1e30
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set band_left  [expr {min($band_left, [[$inst getBBox] xMin])}]
    set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
  }
  return [odb::dbObstruction_create $block $layer \
    [expr {int($band_left - $::halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::min {*}$heights] - $half}] \
    [expr {int($band_right + $::halo_pin_side * $dbu)}] [expr {[tcl::mathfunc::max {*}$heights] + $half}]]
}

# Detailed routing with the pass-through held as special nets and every free
# stretch of a corridor track shut (scripts/corridor_free_tracks.py). The
# markers left at the shut tracks are mended with the corridor open and the
# bus free again. Each other net that the mending puts on the corridor then
# loses its wires, and the round is repeated, up to four times, because a
# mend moves only a few nets.
proc route_clear_of_corridor {bus_nets stage} {
  set block  [ord::get_db_block]
  set python [flow_env PYTHON python3]
  set ::corridor_block $block
  set ::corridor_layer [[ord::get_db_tech] findLayer $::pass_layer]
  set def_file  $::flow_dir/${stage}_corridor.def
  set list_file $::flow_dir/${stage}_corridor_nets.txt
  for {set round 1} {$round <= 4} {incr round} {
    write_def $def_file
    exec $python scripts/corridor_free_tracks.py $def_file \
      > $::flow_dir/${stage}_obstructions.tcl 2>@ stderr
    set ::corridor_obstructions {}
    source $::flow_dir/${stage}_obstructions.tcl
    dict for {name net} $bus_nets { $net setSpecial }
    detailed_route -output_drc $::flow_dir/reports/${stage}_shut_drc.rpt -verbose 1
    dict for {name net} $bus_nets { $net clearSpecial }
    foreach obstruction $::corridor_obstructions { odb::dbObstruction_destroy $obstruction }
    detailed_route -output_drc $::flow_dir/reports/${stage}_drc.rpt -verbose 1

    write_def $def_file
    exec $python scripts/corridor_use.py --list $list_file $def_file >@ stdout 2>@ stderr
    set file [open $list_file]
    set names [split [string trim [read $file]] "\n"]
    close $file
    puts "route_clear_of_corridor: round $round leaves [llength $names] other nets on the corridor"
    if {[llength $names] == 0 || $round == 4} break
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }

  # A net that the rounds keep putting on the corridor, most often by a
  # short M6 jog between an M5 and an M7 via beside a bus wire's end, is
  # routed alone at the end, with every other net held and the corridor's
  # free stretches shut right up to the bus wires. The markers that the
  # shut stretches leave against the bus are no faults of the layout, so a
  # last detailed route with nothing shut gives the stage's DRC report.
  if {[llength $names] > 0} {
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getName] in $names} continue
      $net setSpecial
      lappend held $net
    }
    write_def $def_file
    exec $python scripts/corridor_free_tracks.py --clearance 0 $def_file \
      > $::flow_dir/${stage}_obstructions.tcl 2>@ stderr
    set ::corridor_obstructions {}
    source $::flow_dir/${stage}_obstructions.tcl
    detailed_route -output_drc $::flow_dir/reports/${stage}_alone_drc.rpt -verbose 1
    foreach obstruction $::corridor_obstructions { odb::dbObstruction_destroy $obstruction }
    foreach net $held { $net clearSpecial }
    detailed_route -output_drc $::flow_dir/reports/${stage}_drc.rpt -verbose 1

    write_def $def_file
    exec $python scripts/corridor_use.py --list $list_file $def_file >@ stdout 2>@ stderr
    set file [open $list_file]
    set left [split [string trim [read $file]] "\n"]
    close $file
    puts "route_clear_of_corridor: [llength $names] nets routed alone leave [llength $left] other nets on the corridor"
  }
  file delete $def_file
}
