# ============================================================================
# pins.tcl  Pin sides and the pass-through pin order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

# pt_in_ on the west edge and pt_out_ on the east edge, both from south to
# north as valid, data[0] .. data[511], each on its own M6 track with
# pass_pitch_tracks - 1 free tracks between. The corridor is centred on the
# macro band, where the grid keeps M6 free.
set pass_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $pass_layer]]
set pass_track_origin [expr {[lindex [$pass_grid getGridPatternY 0] 0] / double($dbu)}]
set pass_track_pitch  [expr {[lindex [$pass_grid getGridPatternY 0] 2] / double($dbu)}]

set band_bottom 1e30
set band_top    -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
  set band_top    [expr {max($band_top, [$box yMax] / double($dbu))}]
}

set pass_bits   513
set pass_step   [expr {$pass_pitch_tracks * $pass_track_pitch}]
set pass_span   [expr {($pass_bits - 1) * $pass_step}]
set first_track [expr {round((($band_bottom + $band_top - $pass_span) / 2.0 - $pass_track_origin) / $pass_track_pitch)}]
set pass_bottom [expr {$pass_track_origin + $first_track * $pass_track_pitch}]
set pass_top    [expr {$pass_bottom + $pass_span}]
puts [format "pins: pass-through corridor %.3f to %.3f um on %s" $pass_bottom $pass_top $pass_layer]

set pin_length 0.2
foreach {prefix edge_x} [list pt_in $die_left pt_out $die_right] {
  set order [list ${prefix}_valid]
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend order "${prefix}_data\[$bit\]"
  }
  set y $pass_bottom
  foreach name $order {
    place_pin -pin_name $name -layer $pass_layer -location [list $edge_x $y] \
      -pin_size [list $pin_length 0.032] -force_to_die_boundary
    set y [expr {$y + $pass_step}]
  }
}

# ----------------------------------------------------------------------------
# Other interfaces
# ----------------------------------------------------------------------------

# Every other pin is copied, shape and place, from the pins of an earlier
# release (the base) or from the base's floorplan (a grade), so that the
# layout can replace the earlier one in the SoC. The pin placer below laid
# out the first release from its netlist.
if {$pin_source ne ""} {
  set handle [open $pin_source]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pin_pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {all name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    if {[string match pt_* $name] || [$block findBTerm $name] eq "NULL"} continue
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
    set size   [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus $status
    }
    incr copied
  }
  set expected [expr {[llength [$block getBTerms]] - 2 * $pass_bits}]
  if {$copied != $expected} {
    error "pins: $copied pins copied from $pin_source, $expected expected"
  }
  puts "pins: $copied pins copied from $pin_source"
} else {

  # SRS stream on the north edge over the gap between the antenna buffer
  # pairs, where ingest and the correlator stand.
  set gap_left  [expr {[[[dict get $macros u_ant_mem1] getBBox] xMax] / double($dbu)}]
  set gap_right [expr {[[[dict get $macros u_ant_mem2] getBBox] xMin] / double($dbu)}]
  set_io_pin_constraint -pin_names [ports_like s_axis_*] -region top:[expr {$gap_left + 1.0}]-[expr {$gap_right - 1.0}]

  # Reports and ring on the south edge, east of the last lane channel, next
  # to the report and ring logic. Scan, clocks and resets on the south edge
  # west of them.
  set east_left [expr {[[[dict get $macros u_ant_mem2] getBBox] xMin] / double($dbu)}]
  set south_ports [concat [ports_like m_axis_*] [ports_like ring_*]]
  set_io_pin_constraint -pin_names $south_ports -region bottom:$east_left-[expr {$die_right - 10.0}]
  set control_ports [concat [ports_like scan_*] [ports_like clk_*] [ports_like rst_*]]
  set_io_pin_constraint -pin_names $control_ports -region bottom:10.0-$east_left

  place_pins -hor_layers $edge_hor_layer -ver_layers $edge_ver_layer -corner_avoidance 5.0
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The hand-off names the pass-through pins with their edge and height.
set rows {}
foreach bterm [$block getBTerms] {
  if {![string match pt_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] < [$die xMax] / 2 ? "west" : "east"}]
  lappend rows [list $edge [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$bterm getName]]
}
set order_file [open $flow_dir/pass_pin_order.txt w]
foreach row [lsort -index 0 -decreasing [lsort -real -index 1 $rows]] {
  lassign $row edge y name
  puts $order_file [format "%-18s %-5s %9.3f" $name $edge $y]
}
close $order_file
