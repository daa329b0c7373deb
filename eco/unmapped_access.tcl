# ============================================================================
# unmapped_access.tcl  Metal-only ECO: CFG_STATUS[1] on spare cells
# ============================================================================

# Maps the change of eco/rtl.patch onto the spare cells beside the ring node
# of the signed-off database. No cell is added, moved, resized or removed:
# spare inputs leave their tie net for the new logic, one spare clk_ring
# flop holds the bit, and only the nets whose connections change are routed
# again, with the pass-through corridor held as in the flow.

set flow_lib flow
set timing_corners {SS FF}
set ::clock_tree_built 1
source $flow_lib/settings.tcl
source $flow_lib/setup.tcl
source $flow_lib/corridor.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Netlist access
# ----------------------------------------------------------------------------

# Register names keep the synthesized form, brackets escaped.
proc flop {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "unmapped_access: no register $name" }
  return $inst
}

proc qn_of {name} {
  return [[[flop $name] findITerm QN] getNet]
}

# The true value of a register that has only QN, from the inverter that the
# netlist already has on it
proc inverse_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [spare inv [$net getName]_inverse [list A $net]]
}

# Every net whose pins change loses its wires at the end.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set ring_x 0
set ring_y 0
set ring_cells 0
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]] || [string match u_ring_regs.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr ring_x $x
    incr ring_y $y
    incr ring_cells
  }
}
set ring_x [expr {$ring_x / $ring_cells}]
set ring_y [expr {$ring_y / $ring_cells}]

# The spare tie nets are dont_touch, so each is freed while a pin leaves it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
  $iterm connect $net
  touch $net
}

# The free spare of a kind nearest the ring node takes the given inputs,
# and its output drives a new net.
set used {}
proc spare {kind label connections} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z\]+\[0-9_\]*_${kind}_\[0-9\]+\$" $name] || $name in $::used} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $::ring_x) + abs($y - $::ring_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} { error "unmapped_access: no free spare $kind for $label" }
  set inst [lindex $best 1]
  lappend ::used [$inst getName]

  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    reconnect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block eco_$label]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  puts [format "unmapped_access: %-26s %-8s -> %s" [$inst getName] $kind eco_$label]
  return $output
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 8} {incr bit} {
  set addr_n($bit) [qn_of "u_ring_node.addr_q\[$bit\]\$_DFFE_PP_"]
}
set answer_n    [qn_of {u_ring_node.answer_q$_SDFF_PP0_}]
set data_beat_n [qn_of {u_ring_node.data_beat_q$_SDFF_PP0_}]
set write_n     [qn_of {u_ring_node.write_q$_DFFE_PP_}]

# No logic may hang on a port, so the valid is taken behind its input
# buffer.
set ring_valid ""
foreach iterm [[[$block findBTerm ring_in_valid] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ring_valid [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$ring_valid eq ""} { error "unmapped_access: no input buffer on ring_in_valid" }

# The ring reset register's QN is the active-high reset itself.
set ring_reset  [qn_of {u_rst_ring.stage3$_DFF_P_}]

foreach bit {0 3 4 5} {
  set addr($bit) [inverse_of $addr_n($bit)]
}
set write [inverse_of $write_n]

# ----------------------------------------------------------------------------
# Answered frame and its address
# ----------------------------------------------------------------------------

set hit       [spare nor2  hit       [list A $answer_n B $data_beat_n]]
set access_n  [spare nand2 access_n  [list A $hit B $ring_valid]]
set read      [spare nor2  read      [list A $access_n B $write]]

# Mapped: 0x00 to 0x06 and 0x10 to 0x1D
set high_76   [spare nand2 high_76   [list A $addr_n(7) B $addr_n(6)]]
set high_zero [spare nor2  high_zero [list A $high_76 B $addr(5)]]
set high_any  [spare inv   high_any  [list A $high_zero]]
set low_43    [spare nor2  low_43    [list A $addr(4) B $addr(3)]]
set bits_21   [spare nor2  bits_21   [list A $addr_n(2) B $addr_n(1)]]
set not_07    [spare nand2 not_07    [list A $bits_21 B $addr(0)]]
set not_0e    [spare nand2 not_0e    [list A $bits_21 B $addr(3)]]
set outside   [spare aoi22 outside   [list A1 $low_43 A2 $not_07 B1 $addr(4) B2 $not_0e]]
set mapped    [spare nor2  mapped    [list A $high_any B $outside]]
set set_bit   [spare nor2  set_bit   [list A $access_n B $mapped]]

# CFG_STATUS is 0x06
set status_a  [spare nand2 status_a  [list A $high_zero B $low_43]]
set status_b  [spare nand2 status_b  [list A $bits_21 B $addr_n(0)]]
set status    [spare nor2  status    [list A $status_a B $status_b]]
set clear_n   [spare nand2 clear_n   [list A $read B $status]]

# ----------------------------------------------------------------------------
# Status register
# ----------------------------------------------------------------------------

# The nearest spare clk_ring flop holds the bit. Its clock, scan enable
# and place in the ring domain's chain stay as they are.
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_r[0-9]+_ff_[0-9]+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    if {$register eq "" || $distance < [lindex $register 0]} {
      set register [list $distance $inst]
    }
  }
}
set register  [lindex $register 1]
set unmapped_n [[$register findITerm QN] getNet]
lappend used [$register getName]

set unmapped  [spare inv   unmapped  [list A $unmapped_n]]
set hold_n    [spare aoi21 hold_n    [list A1 $unmapped A2 $clear_n B $set_bit]]
set next      [spare nor2  next      [list A $ring_reset B $hold_n]]

reconnect [$register findITerm D] $next
touch $unmapped_n
puts "unmapped_access: [$register getName] holds CFG_STATUS\[1\]"

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

# Bit 1 of the ring output register takes the bit on an answered read of
# CFG_STATUS, whose read data bit 1 was 0.
set output_d  [[[flop {u_ring_node.out_data_q[1]$_DFF_P_}] findITerm D] getNet]
set output_n  [spare inv   output_n  [list A $output_d]]
set read_bit  [spare oai21 read_bit  [list A1 $clear_n A2 $unmapped_n B $output_n]]
reconnect [[flop {u_ring_node.out_data_q[1]$_DFF_P_}] findITerm D] $read_bit

puts "unmapped_access: [llength $used] spare cells in use"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A tie net or old net left with no pin is removed with its wires.
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  incr rerouted
}
puts "unmapped_access: $rerouted nets routed again"
set shut [corridor_global_obstruction]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose
odb::dbObstruction_destroy $shut
route_clear_of_corridor [pass_through_nets $block] eco_route

set out [open $report_dir/eco_spares.txt w]
foreach name $used { puts $out $name }
close $out
set out [open $report_dir/eco_flops.txt w]
puts $out [$register getName]
close $out
set out [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
