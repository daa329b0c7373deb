# ============================================================================
# cts.tcl  Clock trees, SRAM clocks and timing repair
# ============================================================================

set flow_lib [file dirname [info script]]
set timing_corners {SS FF}
source $flow_lib/settings.tcl
if {![info exists ::env(STAGE_INPUT)]} {
  set ::env(STAGE_INPUT) $flow_dir/3_place.odb
}
source $flow_lib/setup.tcl
source $flow_lib/clock_reports.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

set_wire_rc -clock -layer $cts_wire_layer
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM is clocked through its wrapper's macro clock gate, whose
# clock pin leaves the net before the tree is built, because the tree
# builder would otherwise balance the SRAMs on a macro tree of their own
# that arrives far from the flops and costs thousands of hold buffers at
# the SRAM inputs. Each macro gate is hung on the register tree after, near
# its wrapper's read register gate.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp {^(.*)\.u_macro$} $name -> wrapper
  set gate [$block findInst "$wrapper.u_cg.u_icg"]
  set macro_gate [$block findInst "$wrapper.u_mem_cg.u_icg"]
  if {$gate eq "NULL" || $macro_gate eq "NULL"} {
    error "cts: no read register gate or macro clock gate for $name"
  }
  set macro_clock [[$inst findITerm clk] getNet]
  if {$macro_clock eq "NULL" || [[$macro_gate findITerm GCLK] getNet] ne $macro_clock} {
    error "cts: $name is not clocked by [$macro_gate getName]"
  }
  set clock_pin [$macro_gate findITerm CLK]
  dict set sram_clocks $name [list $clock_pin $gate $macro_gate [$inst findITerm clk]]
  $clock_pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM macro clock gates off the clock net"

# ----------------------------------------------------------------------------
# Pass-through clock gates
# ----------------------------------------------------------------------------

# Each pass-through stage's clock gate stands alone in its strip, and the
# tree builder can hang it on a distant leaf, whose long wire gave the west
# gate's clock pin a 97 ps slew and 53 ps of enable setup (run r26) and
# clocked the east stage's output registers 85 ps late (run r31). A grade
# may give each gate a buffer of its own beside it before the tree is
# built, which the tree builder then balances like the gate.
if {$pass_gate_clock_buffer ne ""} {
  foreach stage [list $pass_west_stage $pass_east_stage] {
    set gate   [$block findInst "$stage.u_cg.u_icg"]
    set pin    [$gate findITerm CLK]
    set net    [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pass_gate_clock_buffer] "${stage}_gate_clkbuf"]
    set gate_clock [odb::dbNet_create $block "${stage}_gate_clk"]
    $gate_clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    $pin disconnect
    $pin connect $gate_clock
    [$buffer findITerm Y] connect $gate_clock
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$gate getName] clocked through [$buffer getName] from [$net getName]"
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# clk_core and clk_ring get a tree each. Gated branches are balanced
# against the free ones, so the ungated pass-through valid flops land with
# their gated data flops.
set cts_options {}
if {$cts_buffer_distance ne ""} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
if {$cts_clone_gates} {
  lappend cts_options -clone_clock_gates
}
clock_tree_synthesis \
  -root_buf                     $cts_root_buffer \
  -buf_list                     $cts_buffers \
  -max_skew                     $cts_max_skew \
  -max_slew                     $cts_max_slew \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr                    none \
  {*}$cts_options

# ----------------------------------------------------------------------------
# Leaf sinks across a macro
# ----------------------------------------------------------------------------

# The tree builder clusters sinks by distance alone, so a leaf buffer can
# serve flops on the far side of an SRAM. Where both ends stand at the
# pass-through corridor's heights, the wire would have to cross the SRAM on
# the corridor's M6, which detail_route.tcl keeps for the pass-through, and
# it detours round the corridor instead (a leaf in run r08 reached 67 ps of
# clock pin slew at TT, against 60). Each such flop moves to the nearest
# leaf buffer of the same clock gate that has no SRAM between. Buffers and
# clock gates below a leaf stay, because moving them shifts the latency of
# a whole branch (the east pass-through stage lost 22 ps to its output).
set dbu [$block getDbUnitsPerMicron]
set corridor_heights {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend corridor_heights $y
  }
}
set corridor_low  [tcl::mathfunc::min {*}$corridor_heights]
set corridor_high [tcl::mathfunc::max {*}$corridor_heights]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Whether a wire between two points must cross an SRAM inside the corridor
proc across_macro {from to} {
  lassign $from xa ya
  lassign $to xb yb
  foreach y [list $ya $yb] {
    if {$y < $::corridor_low || $y > $::corridor_high} { return 0 }
  }
  set low  [expr {min($xa, $xb)}]
  set high [expr {max($xa, $xb)}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 > $low && $x1 < $high && $y1 <= min($ya, $yb) && $y2 >= max($ya, $yb)} { return 1 }
  }
  return 0
}
# The clock gate or port above a leaf buffer, through the tree's buffers
proc leaf_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst $driver
  }
  return [$inst getName]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves [leaf_root $inst] $inst
  }
}
set moved 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set from [inst_centre $buffer]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} continue
      set sink [inst_centre [$iterm getInst]]
      if {![across_macro $from $sink]} continue
      set best ""
      set best_distance 1e30
      foreach other $buffers {
        if {$other eq $buffer} continue
        set at [inst_centre $other]
        if {[across_macro $at $sink]} continue
        set distance [expr {abs([lindex $at 0] - [lindex $sink 0]) + abs([lindex $at 1] - [lindex $sink 1])}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "cts: [[$iterm getInst] getName] stays across a macro from [$buffer getName]"
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
}
puts "cts: $moved flops moved off a leaf across a macro"

# A leaf whose every flop was moved drives nothing: its buffer and net are
# removed, so that no clock buffer is left without a load.
set emptied 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    puts "cts: [$buffer getName] drives nothing after the moves and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "cts: $emptied emptied leaf buffers removed"

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM's macro clock gate takes its clock from the net one level above
# its wrapper's read register gate through a buffer of its own. The buffer
# stands beside the cell that already loads that net, so the shared net
# gains one input pin and no wire, and drives the wire to the macro clock
# gate, which stands at the SRAM pin (25 fF) as sram_gate_cell. The SRAM
# is then clocked ahead of its read register by about the read register
# gate and one leaf level, less the macro gate's own delay, so its read
# path gains that time and its input paths give it up, which lifts hold at
# the SRAM inputs.
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
dict for {name entry} $sram_clocks {
  lassign $entry clock_pin gate macro_gate macro_pin
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf_driver [lindex [lmap iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
  }] 0]
  set parent_net [[$leaf_driver findITerm A] getNet]

  set tap [odb::dbInst_create $block $tap_master "${name}_clktap"]
  set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $parent_net
  [$tap findITerm Y] connect $tap_net
  lassign [$leaf_driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED

  set gate_master [[ord::get_db] findMaster $sram_gate_cell]
  $macro_gate swapMaster $gate_master
  [$macro_pin getNet] setSigType CLOCK
  $clock_pin connect $tap_net
  set pin_box [$macro_pin getBBox]
  set step [expr {round($sram_buffer_offset * $dbu)}]
  if {[[$macro_pin getInst] getOrient] eq "MY"} {
    set x [expr {[$pin_box xMax] + $step}]
  } else {
    set x [expr {[$pin_box xMin] - $step - [$gate_master getWidth]}]
  }
  $macro_gate setLocation $x [$pin_box yMin]
  $macro_gate setPlacementStatus PLACED
  puts "cts: $name clock from [$parent_net getName] through [$tap getName] and [$macro_gate getName] ([$gate_master getName])"
}
detailed_placement

# Repair would otherwise trade clock skew for setup slack and move port
# registers out of their window, so the tree's nets and cells are kept
# as built.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "cts: $clock_cells clock tree cells kept through repair"

# The clock gates are left to the repairs, which size them for their
# enables and loads. Kept at the synthesized ICGx1 (run r32), the sequence
# generator's gate made its gated branch late and missed setup by 38.6 ps;
# left free (run r33), the routed layout met setup before the routing ECO.

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
if {[llength $repair_dont_use]} {
  set_dont_use $repair_dont_use
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_reports $report_dir/4_cts_tree_before_repair.txt

# ----------------------------------------------------------------------------
# Clock wires across the SRAM band above port registers
# ----------------------------------------------------------------------------

# The tree builder estimates each wire by its length alone, but a clock
# wire between two points at the corridor's heights with an SRAM between
# can't cross on the corridor's M6, which is kept for the pass-through,
# and detours round the SRAMs. Placement parasitics don't show it: in run
# r32 the grade's east gate buffer took 88.6 ps from a leaf at x = 185 um
# across two SRAMs and clocked the east output registers up to 39.2 ps
# after the flop mean at SS (16.5 ps on placement parasitics), and in run
# r33 with the routing ECO of this flow the base's u_pt_east.valid_q came
# 55.9 ps and u_ingest.closed_q 37.1 ps after it.
#
# Each clock buffer whose input wire so crosses the SRAM band, and below
# which port registers or a pass-through gate lie, is tried beside where
# it stands and just below and above the corridor's heights, where a wire
# from across the SRAMs crosses them on free M6 with no detour. At each
# place it is hung on the nearest clk_core tree nets with no SRAM between
# whose arrival is within pass_gate_arrival_window of its own driver's,
# and it is kept where the port registers below it lie nearest the mean of
# all clk_core registers at SS. Placement parasitics hold for these wires,
# since none detours.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
# Register clock pins below a clock buffer, through buffers and gates
proc sinks_below {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set out [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$cell findITerm $out] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins "[string map {\\ {}} [$sink getName]]/CLK" }
      } elseif {[string match {BUF*} [[$sink getMaster] getName]] || [string match ICG* [[$sink getMaster] getName]]} {
        lappend queue $sink
      }
    }
  }
  return $pins
}
# Clock buffers and gates below a clock buffer, by name
proc cells_below {inst} {
  set cells [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set out [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$cell findITerm $out] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[string match {BUF*} [[$sink getMaster] getName]] || [string match ICG* [[$sink getMaster] getName]]} {
        dict set cells [$sink getName] 1
        lappend queue $sink
      }
    }
  }
  return $cells
}
proc worst_offset {names} {
  estimate_parasitics -placement
  set arrivals [dict get [::clock_arrival::sinks clk_core] ss]
  set mean [::clock_arrival::mean $arrivals]
  set worst 0.0
  set found 0
  dict for {pin time} $arrivals {
    if {![dict exists $names [get_full_name $pin]]} continue
    incr found
    if {abs($time - $mean) > abs($worst)} { set worst [expr {$time - $mean}] }
  }
  if {$found != [dict size $names]} {
    error "cts: arrivals found for $found of [dict size $names] port registers"
  }
  return $worst
}
proc move_input {buffer net} {
  set input [$buffer findITerm A]
  set old [$input getNet]
  foreach object [list $buffer $old $net] { $object setDoNotTouch 0 }
  $input disconnect
  $input connect $net
  foreach object [list $buffer $old $net] { $object setDoNotTouch 1 }
}
if {$clock_detour_repair} {
  estimate_parasitics -placement
  set port_pins [dict create]
  foreach name [port_registers] { dict set port_pins "$name/CLK" 1 }
  set tree_drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [leaf_root $inst] eq "clk_core"} {
      lappend tree_drivers [list $inst [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]]
    }
  }
  # Buffers of the free clk_core tree and the pass-through gates' own
  # buffers, deepest first, whose input wire crosses the SRAM band
  set targets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match *_gate_clkbuf $name]} continue
    if {[string match clkbuf_* $name] && [leaf_root $inst] ne "clk_core"} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![across_macro [inst_centre $driver] [inst_centre $inst]]} continue
    set measured [dict create]
    foreach pin [sinks_below $inst] {
      if {[dict exists $port_pins $pin] || [string match *_gate_clkbuf $name]} { dict set measured $pin 1 }
    }
    if {[dict size $measured] == 0} continue
    lappend targets [list $inst $driver $measured]
  }
  puts "cts: [llength $targets] clock buffers above port registers take their clock across the SRAM band"
  set row [expr {round($row_height * $dbu)}]
  set low  [expr {(int($corridor_low) / $row - 2) * $row}]
  set high [expr {(int($corridor_high) / $row + 2) * $row}]
  foreach target $targets {
    lassign $target buffer home_driver measured
    set home [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] home_x home_y
    set home_arrival [get_property [get_pins "[$home_driver getName]/Y"] arrival_max_rise]
    set before [worst_offset $measured]
    set subtree [cells_below $buffer]
    set best ""
    foreach {label y} [list beside $home_y below $low above $high] {
      $buffer setLocation $home_x $y
      set at [inst_centre $buffer]
      set candidates {}
      foreach entry $tree_drivers {
        lassign $entry driver arrival
        if {$driver eq $buffer || abs($arrival - $home_arrival) > $pass_gate_arrival_window} continue
        if {[dict exists $subtree [$driver getName]]} continue
        set from [inst_centre $driver]
        if {[across_macro $from $at]} continue
        set distance [expr {abs([lindex $from 0] - [lindex $at 0]) + abs([lindex $from 1] - [lindex $at 1])}]
        lappend candidates [list $distance $driver]
      }
      foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$pass_gate_candidates - 1}]] {
        lassign $candidate distance driver
        set net [[$driver findITerm Y] getNet]
        move_input $buffer $net
        set offset [worst_offset $measured]
        puts [format "cts: %s %s, on %s %.1f um away: %d port registers up to %+.1f ps off the mean at SS" \
          [$buffer getName] $label [$net getName] [expr {$distance / double($dbu)}] [dict size $measured] $offset]
        if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
          set best [list $offset $net $y $label]
        }
      }
    }
    if {$best eq ""} {
      $buffer setLocation $home_x $home_y
      move_input $buffer $home
      puts "cts: [$buffer getName] stays on [$home getName]: no net without an SRAM between"
      continue
    }
    lassign $best offset net y label
    $buffer setLocation $home_x $y
    move_input $buffer $net
    puts [format "cts: %s moved %s, from %s (across an SRAM, %+.1f ps on placement parasitics) to %s (%+.1f ps)" \
      [$buffer getName] $label [$home getName] $before [$net getName] $offset]
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own. Sign-off found 31 ports
# wired straight into logic, and the buffer also pads the scan inputs,
# which missed shift hold by up to 14 ps against a reference register that
# sign-off picks one corner at a time.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$slvt_in_repair} {
  hold_slvt_cap cts
}
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $flow_dir/4_1_cts.odb
write_def $flow_dir/4_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_clock_reports $report_dir/4_cts_tree.txt
set summary [open $report_dir/4_cts_summary.txt w]
puts $summary [format "cells added by the stage       %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "cells added by the first hold  %d" $hold_cells]
close $summary
foreach {corner delay} {ss max ff min ss min ff max} {
  report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $report_dir/4_cts_summary.txt
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/4_cts_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                 > $report_dir/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      > $report_dir/4_cts_electrical.txt
