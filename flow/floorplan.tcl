# ============================================================================
# floorplan.tcl  Outline, macro band, keep-outs, scan, pins, taps and grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $macro_pattern $name -> wrapper]} {
    dict set macros $wrapper $inst
  } else {
    error "floorplan: macro [$inst getName] has no place in the band"
  }
}

# Standard cells as synthesized, plus the exact growth of each flop into its
# scan twin, plus the allowance for repair and the clock tree.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $area_allowance)}]
set core_area   [expr {($placed_area + $macro_area) / $target_util}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f, allowance %.0f%%, macros %.1f, core %.1f" \
  $cell_area $scan_area [expr {100 * $area_allowance}] $macro_area $core_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die of exactly two to one: die width = 2 x die height, and the core sits
# core_margin inside it on every side. The core never gets narrower than
# the macro band at the planned gaps.
set band_width 0.0
foreach item $band_plan {
  lassign $item kind what detail
  if {$kind eq "gap"} {
    set band_width [expr {$band_width + $detail}]
  } else {
    set inst [dict get $macros [lindex $what 0]]
    set band_width [expr {$band_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set core_height [expr {(-$core_margin + sqrt($core_margin * $core_margin + 2.0 * $core_area)) / 2.0}]
set least_height [expr {($band_width + 2 * $core_margin) / $aspect - 2 * $core_margin}]
if {$core_height < $least_height} {
  puts [format "floorplan: core raised from %.1f to %.1f um high to hold the macro band" $core_height $least_height]
  set core_height $least_height
}
if {$fixed_die_height ne ""} {
  set core_height [expr {$fixed_die_height - 2 * $core_margin}]
  puts [format "floorplan: core fixed at %.3f um high" $core_height]
}
set core_height [snap_up $core_height $row_height]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$aspect * $die_height}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------

# Column widths are fixed; the gaps share what is left of the core width in
# the proportions of the plan.
set fixed_width 0.0
set planned_gaps 0.0
foreach item $band_plan {
  lassign $item kind what detail
  if {$kind eq "gap"} {
    set planned_gaps [expr {$planned_gaps + $detail}]
  } else {
    set inst [dict get $macros [lindex $what 0]]
    set fixed_width [expr {$fixed_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set columns [llength [lsearch -all -index 0 $band_plan column]]
set previous gap
foreach item $band_plan {
  if {[lindex $item 0] eq "column" && $previous eq "column"} {
    set fixed_width [expr {$fixed_width + $macro_back_gap}]
  }
  set previous [lindex $item 0]
}
set gap_scale [expr {($core_width - $fixed_width - $columns * $macro_grid) / $planned_gaps}]
if {$gap_scale < 0.9} {
  error "floorplan: the macro band does not fit the core ($gap_scale of the planned gaps)"
}

# Each column stands flush with the north core edge, its pins on the track
# grid: R0 puts them on the west edge, MY on the east edge. The band top is
# the last grid line in the core, less than one M4 pitch below its edge.
set band_top [expr {floor($core_top / $macro_grid + 1e-9) * $macro_grid}]
set x $core_left
set placed {}
set gaps {}
set previous gap
foreach item $band_plan {
  lassign $item kind what detail
  if {$kind eq "column" && $previous eq "column"} {
    set x [expr {$x + $macro_back_gap}]
  }
  set previous $kind
  if {$kind eq "gap"} {
    dict set gaps $what [list $x [expr {$x + $detail * $gap_scale}]]
    set x [expr {$x + $detail * $gap_scale}]
    continue
  }
  set width [expr {[[[dict get $macros [lindex $what 0]] getMaster] getWidth] / double($dbu)}]
  if {$detail eq "R0"} {
    set left [snap_up $x $macro_grid]
  } else {
    set left [expr {[snap_up [expr {$x + $width}] $macro_grid] - $width}]
  }
  set top $band_top
  foreach wrapper $what {
    set inst [dict get $macros $wrapper]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set bottom [expr {$top - $height}]
    $inst setOrient $detail
    $inst setLocation [um $left] [um $bottom]
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $detail $left $bottom [expr {$left + $width}] $top]
    set top [expr {$bottom - $macro_stack_gap}]
  }
  set x [expr {$left + $width}]
}
if {[llength $placed] != [dict size $macros]} {
  error "floorplan: [dict size $macros] macros found, [llength $placed] placed"
}
if {$x > $core_right + 1e-6} {
  error "floorplan: the macro band ends at $x, past the core edge $core_right"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut under each macro and its halo, and a hard blockage widens the
# keep-out on the pin edge.
cut_rows -halo_width_x $halo_other_side -halo_width_y $halo_other_side
foreach entry $placed {
  lassign $entry inst orient left bottom right top
  if {$orient eq "R0"} {
    set x1 [expr {$left - $halo_pin_side}]
    set x2 $left
  } else {
    set x1 $right
    set x2 [expr {$right + $halo_pin_side}]
  }
  odb::dbBlockage_create $block [um $x1] [um [expr {$bottom - $halo_other_side}]] [um $x2] [um $top]
}

# ----------------------------------------------------------------------------
# Clock gate flavour
# ----------------------------------------------------------------------------

# A grade may give the clock gates another Vt flavour of the same footprint.
if {$clock_gate_flavour ne ""} {
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [$db findMaster $stem$clock_gate_flavour]
    incr gates
  }
  puts "floorplan: $gates clock gates in the $clock_gate_flavour flavour"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flow_lib [file dirname [info script]]
source $flow_lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Pins and taps
# ----------------------------------------------------------------------------

source $flow_lib/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# Each stage's flops stand in its strip, outside the macro keep-outs, each
# on the free row nearest its pin and packed from the die edge, so the bus
# leaves stage 1 and reaches stage 2 in pin order. They are FIRM, so that
# placement and repair leave them there.
set band_left  [expr {[tcl::mathfunc::min {*}[lmap entry $placed { lindex $entry 2 }]] - $halo_pin_side}]
set band_right [expr {[tcl::mathfunc::max {*}[lmap entry $placed { lindex $entry 4 }]] + $halo_pin_side}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {stage prefix x1 x2 from_west} [list \
    $pass_west_stage pt_in  [um $core_left] [um $band_left]  1 \
    $pass_east_stage pt_out [um $band_right] [um $core_right] 0] {

  # free stretches of each row inside the strip, as site intervals
  set free {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set left  [expr {max($row_x, $x1)}]
    set right [expr {min($row_end, $x2)}]
    if {$right - $left < $site_width} continue
    set left  [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {$row_x + (($right - $row_x) / $site_width) * $site_width}]
    dict lappend free $row_y [list $left $right [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || ![dict exists $free [$box yMin]]} continue
    set pieces {}
    foreach piece [dict get $free [$box yMin]] {
      lassign $piece left right orient
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend pieces $piece
        continue
      }
      if {[$box xMin] > $left} { lappend pieces [list $left [$box xMin] $orient] }
      if {[$box xMax] < $right} { lappend pieces [list [$box xMax] $right $orient] }
    }
    dict set free [$box yMin] $pieces
  }
  set row_ys [lsort -integer [dict keys $free]]

  # A grade may split the stage's clock gate into copies of at most
  # pass_gate_flops data flops each, in bit order, so that each copy drives
  # a shallower tree and is clocked later, which gives its enable more of
  # the port's budget. Each copy stands beside its flops.
  set gate_target [dict create]
  if {$pass_gate_flops > 0} {
    set gate [$block findInst "$stage.u_cg.u_icg"]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[regexp "^$stage\\.data_q\\\[(\\d+)\\\]" $name -> bit]} {
        lappend sinks [list $bit $iterm]
      }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set copies [expr {int(ceil([llength $sinks] / double($pass_gate_flops)))}]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set group [lrange $sinks [expr {$copy * $pass_gate_flops}] [expr {($copy + 1) * $pass_gate_flops - 1}]]
      set middle [lindex $group [expr {[llength $group] / 2}] 0]
      lassign [[$block findBTerm "${prefix}_data\[$middle\]"] getFirstPinLocation] ok pin_x pin_y
      if {$copy == 0} {
        dict set gate_target [$gate getName] $pin_y
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copy"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_clock [odb::dbNet_create $block "${stage}_gated_clock_$copy"]
      $clone_clock setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_clock
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $clone_clock
      }
      dict set gate_target [$clone getName] $pin_y
    }
    puts "floorplan: clock gate of $stage in $copies copies"
  }

  # flops in bit order, then the clock gates
  set cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^$stage\\.data_q\\\[(\\d+)\\\]" $name -> bit]} {
      set pin [$block findBTerm "${prefix}_data\[$bit\]"]
    } elseif {[regexp "^$stage\\.valid_q" $name]} {
      set pin [$block findBTerm "${prefix}_valid"]
    } elseif {[dict exists $gate_target [$inst getName]]} {
      lappend cells [list $inst [dict get $gate_target [$inst getName]]]
      continue
    } elseif {[string match "$stage.*" $name]} {
      lappend cells [list $inst [um [expr {$pass_gate_below > 0 ? $pass_bottom - $pass_gate_below : ($pass_bottom + $pass_top) / 2.0}]]]
      continue
    } else {
      continue
    }
    lassign [$pin getFirstPinLocation] ok pin_x pin_y
    lappend cells [list $inst $pin_y]
  }

  set count 0
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set ranked [lsort -integer -index 1 [lmap y $row_ys { list $y [expr {abs($y - $target)}] }]]
    set done 0
    foreach candidate $ranked {
      set y [lindex $candidate 0]
      set pieces [dict get $free $y]
      set order [expr {$from_west ? [lsort -integer -index 0 $pieces] : [lsort -integer -decreasing -index 1 $pieces]}]
      foreach piece $order {
        lassign $piece left right orient
        if {$right - $left < $width} continue
        if {$from_west} {
          set x $left
          set rest [list [expr {$left + $width}] $right $orient]
        } else {
          set x [expr {$right - $width}]
          set rest [list $left $x $orient]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set index [lsearch -exact $pieces $piece]
        dict set free $y [lreplace $pieces $index $index $rest]
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} { error "floorplan: no room for [$inst getName] in its strip" }
    incr count
  }
  puts [format "floorplan: %d cells of %s placed in x %.1f to %.1f um" $count $stage \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}

# A grade keeps the rest of the logic out of both strips by soft blockages,
# which global placement respects and repair buffers may still enter. Logic
# placed in a strip at the corridor's heights can leave it only around an
# SRAM column, because the corridor's M6 is shut for it.
if {$strip_soft_blockage} {
  foreach {x1 x2} [list [um $core_left] [um $band_left] [um $band_right] [um $core_right]] {
    set blockage [odb::dbBlockage_create $block $x1 [um $core_bottom] $x2 [um $core_top]]
    $blockage setSoft
  }
  puts "floorplan: soft blockages over both pass-through strips"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source $flow_lib/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $flow_dir/2_floorplan.odb
write_def     $flow_dir/2_floorplan.def
write_verilog $flow_dir/2_floorplan.v
