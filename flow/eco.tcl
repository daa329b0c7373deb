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
source $flow_lib/eco_route.tcl
source $flow_lib/clock_reports.tcl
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
# Late port registers
# ----------------------------------------------------------------------------

# Clock wires that detour round the SRAM band can clock a group of port
# registers later on the extracted parasitics than the tree stage saw, and
# the registers' offset from the flop mean at SS is held within
# cts_port_window. In the first layout with the clock tree stage's detour
# repair, the base's u_ingest registers came 27.6 to 32.3 ps after the
# mean at SS, behind a BUFx4, a BUFx6f and BUFx8 leaves below a net that
# detoured. Each clock buffer between a port register more than
# eco_port_late ps after the mean and the first strongest buffer above it
# takes the strongest size, which clocks its branch earlier; the resized
# cells are legalized and their nets routed again with the repairs below.
proc clock_buffer_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set weak {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || $master eq $::cts_root_buffer} break
    lappend weak $driver
    set net [[$driver findITerm A] getNet]
  }
  return $weak
}
proc port_offsets {} {
  set arrivals [dict get [::clock_arrival::sinks clk_core] ss]
  set mean [::clock_arrival::mean $arrivals]
  set names [dict create]
  foreach name [port_registers] { dict set names "$name/CLK" 1 }
  set offsets {}
  dict for {pin time} $arrivals {
    if {[dict exists $names [get_full_name $pin]]} { lappend offsets [list $pin [expr {$time - $mean}]] }
  }
  if {[llength $offsets] == 0} { error "eco: no port register arrivals" }
  return $offsets
}
set late_buffers [dict create]
set late_count 0
set worst_late 0.0
foreach entry [port_offsets] {
  lassign $entry pin offset
  set worst_late [expr {max($worst_late, $offset)}]
  if {$offset <= $eco_port_late} continue
  incr late_count
  foreach buffer [clock_buffer_path $pin] { dict set late_buffers [$buffer getName] $buffer }
}
dict for {name buffer} $late_buffers {
  set master [[$buffer getMaster] getName]
  foreach object [list $buffer [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
    $object setDoNotTouch 0
  }
  replace_cell $name $cts_root_buffer
  foreach object [list $buffer [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
    $object setDoNotTouch 1
  }
  puts "eco: clock buffer $name from $master to $cts_root_buffer"
}
set worst_after 0.0
foreach entry [port_offsets] { set worst_after [expr {max($worst_after, [lindex $entry 1])}] }
puts [format "eco: %d port registers over %.1f ps after the flop mean at SS (latest %+.1f ps), %d clock buffers upsized; latest now %+.1f ps" \
  $late_count $eco_port_late $worst_late [dict size $late_buffers] $worst_after]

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

# Each round repairs slew, load, setup and hold on the extracted
# parasitics, routes the touched nets again around the corridor and
# extracts once more. A further round, which upsizes the drivers of the
# slew and load misses left, runs only where a miss remains, setup too: in
# the base's first layout with the port register step, a slew repair
# buffer of round 1 drove a wire that detoured round an SRAM and left setup
# at -59.0 ps after round 2, which repaired no setup.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [eco_cells $block]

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

  # Setup is repaired on the extracted parasitics as well, with the moves
  # that eco_setup_moves names. Threshold swaps keep the footprint and the
  # wires.
  if {$eco_setup_moves ne ""} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  }

  set targets [hold_targets]
  insert_hold_buffers $targets
  puts "eco: round $round, [llength $targets] hold endpoints buffered"

  eco_route $block $before $bus_nets $round
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  set left [llength [hold_targets]]
  puts "eco: round $round leaves $electrical slew and load misses and $left hold endpoints"
  set setup_slack [sta::worst_slack -max]
  puts [format "eco: round %d leaves setup at %.1f ps" $round $setup_slack]
  if {$electrical == 0 && $left == 0 && ($eco_setup_moves eq "" || $setup_slack >= 0)} break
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
