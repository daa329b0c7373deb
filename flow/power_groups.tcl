# ============================================================================
# power_groups.tcl  Routed design power by group at the workload
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set power_def      [flow_env POWER_DEF $flow_dir/6_final.def]
set power_spef     [flow_env POWER_SPEF $flow_dir/5_route.spef]
set power_saif     [flow_env POWER_SAIF build/power/6_final/workload.saif]
set power_workload [flow_env POWER_WORKLOAD build/power/6_final/workload.txt]
set power_report   [flow_env POWER_REPORT build/power/power_groups.txt]
set saif_scope     [flow_env POWER_SCOPE srspm_tb/dut]

# ----------------------------------------------------------------------------
# Technology and the typical corner
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty TT] {
  read_liberty $lib
}
read_def $power_def

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SPEF is read again after the SDC, because a load set after the
# parasitics is timed wrongly until then.
read_spef $power_spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $power_spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $saif_scope $power_saif
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

# Window length from the file's own header
set saif_head [read [set handle [open $power_saif]] 4000]
close $handle
if {![regexp {\(DURATION\s+(\d+)\)} $saif_head -> duration] ||
    ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $saif_head -> scale unit]} {
  error "power_groups: no DURATION or TIMESCALE in $power_saif"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set window_ns [expr {$duration * $scale * $unit_ns}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pass-through nets and their flow buffers
# ----------------------------------------------------------------------------

# Flow-added buffers have no hierarchy in their names. A net is the
# pass-through's when its chain of such buffers reaches a pass-through port
# or stage, as the router's corridor pass takes it.
proc flow_buffer {inst} {
  return [expr {[string first . [$inst getName]] < 0 &&
                [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

set group_of [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]] || [string match pt_out_* [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match "${pass_west_stage}.*" [$inst getName]] &&
      ![string match "${pass_east_stage}.*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D QN Q}} { lappend queue $net }
  }
}
set bus_nets [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {$net eq "NULL" || [dict exists $bus_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  dict set bus_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![flow_buffer $inst]} continue
    dict set group_of [$inst getName] {pass-through 1.0}
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL"} continue
      set next [$other getNet]
      if {$next ne "NULL" && ![dict exists $bus_nets [$next getName]]} { lappend queue $next }
    }
  }
}
puts "power_groups: [dict size $bus_nets] pass-through nets, [dict size $group_of] flow buffers on them"

# ----------------------------------------------------------------------------
# Cells by group
# ----------------------------------------------------------------------------

set unit_groups {u_zctrl lanes u_ifft transform u_pt_west pass-through u_pt_east pass-through}
proc unit_group {unit} {
  if {[dict exists $::unit_groups $unit]} { return [dict get $::unit_groups $unit] }
  return rest
}
proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} { return top }
  return [string range $name 0 [expr {$dot - 1}]]
}

# Macros, clock cells and named cells are placed directly. Cells that
# synthesis left without a hierarchical name wait for the cone pass.
# Fillers, taps and end caps have no power view and are left out.
set sinks [dict create]
set pending [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $group_of $name]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
  if {[$master isBlock]} {
    dict set group_of $name {SRAMs 1.0}
    dict lappend sinks [unit_of $name] $inst
    continue
  }
  if {[regexp {^ICG} [$master getName]]} {
    dict set group_of $name {clock 1.0}
    continue
  }
  set clock_cell 0
  if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
  }
  if {$clock_cell} {
    dict set group_of $name {clock 1.0}
    continue
  }
  if {[$master isSequential] || [string first . $name] >= 0} {
    set unit [unit_of $name]
    dict set group_of $name [list [unit_group $unit] 1.0]
    if {[$master isSequential]} { dict lappend sinks $unit $inst }
    continue
  }
  dict set pending $name {}
}

# Each pending cell counts toward the units whose flop or macro inputs it
# feeds, walked back through pending cells alone, and is shared equally
# between them. The clock, scan enable and SRAM clock pins start no walk.
foreach {unit insts} $sinks {
  set seen [dict create]
  set queue {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE clk}} continue
      if {[$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set name   [$driver getName]
      if {![dict exists $pending $name] || [dict exists $seen $name]} continue
      dict set seen $name 1
      dict lappend pending $name $unit
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
}

set unclaimed 0
foreach {name units} $pending {
  if {[llength $units] == 0} {
    dict set group_of $name {rest 1.0}
    incr unclaimed
    continue
  }
  set share [expr {1.0 / [llength $units]}]
  set groups {}
  foreach unit $units {
    set group [unit_group $unit]
    set before [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0.0}]
    dict set groups $group [expr {$before + $share}]
  }
  dict set group_of $name $groups
}
puts "power_groups: [dict size $pending] cells placed by their cones, $unclaimed of them in no cone"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

with_output_to_variable design_power { report_power -digits 4 }
puts $design_power

set group_names {SRAMs clock lanes transform pass-through rest}
foreach group $group_names {
  dict set totals $group {0.0 0.0 0.0 0.0}
  dict set cells $group 0.0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $group_of $name]} continue
  set power [sta::instance_power $inst $scene]
  foreach {group share} [dict get $group_of $name] {
    set sums {}
    foreach sum [dict get $totals $group] value $power {
      lappend sums [expr {$sum + $share * $value}]
    }
    dict set totals $group $sums
    dict set cells $group [expr {[dict get $cells $group] + $share}]
  }
}
set total 0.0
foreach group $group_names {
  set total [expr {$total + [lindex [dict get $totals $group] 3]}]
}
if {$total <= 0.0} {
  error "power_groups: no power found"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set workload {}
if {[file exists $power_workload]} {
  set handle [open $power_workload]
  set workload [string trimright [read $handle]]
  close $handle
}

set out [open $power_report w]
puts $out "Power by group of $power_def at the TT corner, sustained workload"
puts $out ""
set period_ns [expr {[get_property [get_clocks clk_core] period] / 1000.0}]
puts $out "Activity   $power_saif, [format %.1f $window_ns] ns ([format %.0f [expr {$window_ns / $period_ns}]] clk_core cycles)"
puts $out "Parasitics $power_spef"
puts $out ""
puts $out [format "%-14s %9s %10s %10s %10s %10s %7s" group cells "internal" switching leakage total share]
puts $out [format "%-14s %9s %10s %10s %10s %10s %7s" "" "" mW mW mW mW %]
puts $out [string repeat - 78]
foreach group $group_names {
  lassign [dict get $totals $group] internal switching leakage group_total
  puts $out [format "%-14s %9.0f %10.3f %10.3f %10.3f %10.3f %6.1f%%" $group [dict get $cells $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$group_total * 1e3}] [expr {100.0 * $group_total / $total}]]
}
set sums {0.0 0.0 0.0 0.0}
foreach group $group_names {
  set sums [lmap sum $sums value [dict get $totals $group] { expr {$sum + $value} }]
}
puts $out [string repeat - 78]
lassign $sums internal switching leakage
puts $out [format "%-14s %9s %10.3f %10.3f %10.3f %10.3f %6.1f%%" total "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] 100.0]
puts $out ""
puts $out "The SRAM figures rest on the typical-only Liberty views of the macros and are"
puts $out "an estimate. The specification's assumed SRAM power at full activity (2 mW"
puts $out "for each 256x128 and 1 mW for each 256x32) is not added."
puts $out ""
puts $out "Groups: SRAMs are the macro instances. Clock holds the clock gates and the"
puts $out "buffers and inverters that drive clock nets. Lanes are u_zctrl, transform is"
puts $out "u_ifft, and pass-through is u_pt_west, u_pt_east and the flow buffers on the"
puts $out "bus. Cells without a hierarchical name count toward the units whose flop and"
puts $out "macro inputs they feed, shared equally, and cells that feed none are rest."
puts $out ""
puts $out "Workload run"
puts $out $workload
puts $out ""
puts $out "Activity annotation"
puts $out [string trimright $annotation]
puts $out ""
puts $out "Power report of the timer"
puts $out [string trimright $design_power]
close $out
puts "power_groups: wrote $power_report"
