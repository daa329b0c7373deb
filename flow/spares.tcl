# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

# Sourced by place.tcl after global placement and before the scan chains
# are stitched, so that the spare flops join the chains of their clock.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {int(round($value * $::dbu))}] }

# ----------------------------------------------------------------------------
# Free places for a group
# ----------------------------------------------------------------------------

# A group centre must stand on a row and clear of every macro and its
# blockage, with room for the group on both sides.
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The pass-through strips hold the two bus stages alone, whose flops are
# port registers on a budgeted clock, so no group stands in them.
set band_left  1e30
set band_right -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_left  [expr {min($band_left, [[$inst getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
}
set core_box [$block getCoreArea]
set halo [expr {int(round($halo_pin_side * [$block getDbUnitsPerMicron]))}]
lappend keep_out [list [$core_box xMin] [$core_box yMin] [expr {$band_left - $halo}] [$core_box yMax]]
lappend keep_out [list [expr {$band_right + $halo}] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_place {x y margin} {
  set on_row 0
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$y >= $y1 && $y < $y2 && $x - $margin >= $x1 && $x + $margin <= $x2} {
      set on_row 1
      break
    }
  }
  if {!$on_row} { return 0 }
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x + $margin > $x1 && $x - $margin < $x2 && $y + $margin > $y1 && $y - $margin < $y2} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# A regular grid over the core. A grid point that falls on a macro moves
# east or west, by up to half a pitch, to the nearest free place, which is
# most often a channel of the macro band.
set core   [$block getCoreArea]
set margin [um $spare_margin]
set columns [expr {max(1, int(round(([$core xMax] - [$core xMin]) / double([um $spare_pitch_x]))))}]
set lines   [expr {max(1, int(round(([$core yMax] - [$core yMin]) / double([um $spare_pitch_y]))))}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
set step     [um 0.216]
set row_step [um $row_height]

set sites {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {[$core yMin] + int(($line + 0.5) * $pitch_y)}]
  set y [expr {$y - ($y - [$core yMin]) % $row_step}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $pitch_x)}]
    set x [expr {$x - $x % $step}]
    set found ""
    for {set shift 0} {$shift <= $pitch_x / 2} {incr shift $step} {
      foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
        if {[free_place $candidate $y $margin]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} continue
    lappend sites [list [format "g%02d_%02d" $line $column] clk_core $found $y]
  }
}

# Groups beside the units that changes touch most: the ring node and its
# registers, the measurement sequencer and the report path. Each goes to
# the centre of its unit's cells, and several groups of one unit stand in
# a ring around it.
proc unit_centre {prefixes} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "spares: no cells of $prefixes" }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# A place that is not free is skipped for the next one.
set offsets {{0 0} {1 0} {-1 0} {0 1} {1 1} {-1 1} {2 0} {-2 0} {0 -1} {1 -1} {-1 -1} {2 1} {-2 1}}
foreach {tag clock prefixes count} $spare_units {
  lassign [unit_centre $prefixes] cx cy
  set placed 0
  foreach offset $offsets {
    if {$placed == $count} break
    lassign $offset dx dy
    set x [expr {$cx + $dx * [um $spare_unit_spacing]}]
    set y [expr {$cy + $dy * [um $spare_unit_spacing]}]
    set y [expr {$y - ($y - [$core yMin]) % $row_step}]
    if {![free_place $x $y $margin]} continue
    lappend sites [list $tag$placed $clock $x $y]
    incr placed
  }
  if {$placed < $count} {
    error "spares: room for $placed of $count groups beside $prefixes"
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set scan_net [[$block findBTerm scan_en] getNet]
set created 0

foreach site $sites {
  lassign $site tag clock x y
  set clock_net [[$block findBTerm $clock] getNet]

  # Every input but a flop's clock, scan enable and scan input reads the
  # group's tie-low cell.
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_${tag}_tielo]
  set low [odb::dbNet_create $block spare_${tag}_lo]
  [$tie findITerm L] connect $low
  set cells [list $tie]

  foreach entry $spare_group {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch -- [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_net }
          SI      {}
          default { $iterm connect $low }
        }
      }
      if {[$master isSequential]} {
        set qn [odb::dbNet_create $block spare_${tag}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $qn
        [$inst findITerm SI] connect $qn
      }
      lappend cells $inst
    }
  }

  $low setDoNotTouch 1

  # Two rows, west to east from the centre's west side
  set widths 0
  foreach inst $cells { incr widths [[$inst getMaster] getWidth] }
  set start [expr {$x - $widths / 4}]
  set position [list $start $start]
  set line 0
  foreach inst $cells {
    set row_y [expr {$y + $line * $row_step}]
    $inst setLocation [lindex $position $line] $row_y
    $inst setPlacementStatus PLACED
    lset position $line [expr {[lindex $position $line] + [[$inst getMaster] getWidth]}]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    set line [expr {1 - $line}]
    incr created
  }
}

puts [format "spares: %d groups, %d cells" [llength $sites] $created]
set out [open $flow_dir/reports/3_place_spare_groups.txt w]
foreach site $sites {
  lassign $site tag clock x y
  puts $out [format "%-8s %-9s %9.3f %9.3f" $tag $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
