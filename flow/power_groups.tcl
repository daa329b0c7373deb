# ============================================================================
# power_groups.tcl  Routed design power by group at the workload
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set power_def      [flow_env POWER_DEF $flow_dir/6_final.def]
set power_spef     [flow_env POWER_SPEF $flow_dir/5_route.spef]
set power_saif     [flow_env POWER_SAIF build/power/6_final/workload.saif]
set power_workload [flow_env POWER_WORKLOAD build/power/6_final/workload.txt]
set power_window   [flow_env POWER_WINDOW build/power/6_final/window.txt]
set power_limits   [flow_env POWER_LIMITS signoff/srspm.limits.toml]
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

# Workload period against the constraints
set handle [open $power_window]
set window [read $handle]
close $handle
if {![regexp {first_accept_cycle\s+(\d+)} $window -> first_cycle] ||
    ![regexp {start_ps\s+(\d+)} $window -> start_ps] ||
    ![regexp {period_ps\s+([0-9.]+)} $window -> bench_period_ps]} {
  error "power_groups: no first cycle, start or period in $power_window"
}
set period_ps [get_property [get_clocks clk_core] period]
if {abs($bench_period_ps - $period_ps) > 0.05} {
  error "power_groups: the workload ran at $bench_period_ps ps, but clk_core is [format %.1f $period_ps] ps"
}
set period_ns [expr {$period_ps / 1000.0}]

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

set sram_sets {
  u_ant_mem[0-3]  {antenna buffers}
  u_bank_a[0-3]   {transform set A}
  u_bank_b[0-3]   {transform set B}
  u_pow_mem       {power profile}
}

# Macros, clock cells and named cells are placed directly. Cells that
# synthesis left without a hierarchical name wait for the cone pass.
# Fillers, taps and end caps have no power view and are left out.
set sinks [dict create]
set pending [dict create]
set sram_set_of [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $group_of $name]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
  if {[$master isBlock]} {
    dict set group_of $name {SRAMs 1.0}
    dict lappend sinks [unit_of $name] $inst
    foreach {pattern sram_set} $sram_sets {
      if {[string match $pattern [unit_of $name]]} { dict set sram_set_of $name $sram_set }
    }
    if {![dict exists $sram_set_of $name]} {
      error "power_groups: SRAM $name is in no set"
    }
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
foreach {pattern sram_set} $sram_sets {
  dict set set_totals $sram_set {0.0 0.0 0.0 0.0}
  dict set set_macros $sram_set {}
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
  if {[dict exists $sram_set_of $name]} {
    set sram_set [dict get $sram_set_of $name]
    set sums [lmap sum [dict get $set_totals $sram_set] value $power { expr {$sum + $value} }]
    dict set set_totals $sram_set $sums
    dict lappend set_macros $sram_set [[[sta::sta_to_db_inst $inst] getMaster] getName]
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
# SRAM power at full activity
# ----------------------------------------------------------------------------

# The limits' figure for each macro, which stands apart from the Liberty sum
set macro_mw [dict create]
set table {}
set handle [open $power_limits]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> table]} continue
  if {$table eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $handle

foreach {pattern sram_set} $sram_sets {
  set assumed 0.0
  foreach master [dict get $set_macros $sram_set] {
    if {![dict exists $macro_mw $master]} {
      error "power_groups: $power_limits gives no full-activity power for $master"
    }
    set assumed [expr {$assumed + [dict get $macro_mw $master]}]
  }
  dict set set_assumed $sram_set $assumed
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The net at each macro's clock pin, and the cell that drives it
set gate_rows {}
foreach {pattern sram_set} $sram_sets {
  foreach name [lsort [dict keys [dict filter $sram_set_of value $sram_set]]] {
    set net [[[$block findInst $name] findITerm clk] getNet]
    if {$net eq "NULL"} {
      error "power_groups: the clock pin of $name is unconnected"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    lappend gate_rows [list $sram_set [unit_of $name] $driver [$net getName] $name]
  }
}

# Toggles and unknown time of those nets and of clk_core, read from the nets
# at the top of the activity scope. Escapes are dropped on both sides,
# because the file and the database quote the hierarchy divider differently.
set wanted [dict create clk_core "the free clock"]
foreach row $gate_rows {
  dict set wanted [string map {\\ {}} [lindex $row 3]] "the clock of [lindex $row 4]"
}
set scope_name [lindex [split $saif_scope /] end]
set toggles [dict create]
set inside 0
set handle [open $power_saif]
while {[gets $handle line] >= 0} {
  if {!$inside} {
    set inside [regexp "^\\s*\\(INSTANCE\\s+$scope_name\\s*\$" $line]
    continue
  }
  if {[regexp {^\s*\(INSTANCE\s} $line]} break
  if {![regexp {^\s*\((\S+)\s+\(T0\s.*\(TX\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> net unknown count]} continue
  set net [string map {\\ {}} $net]
  if {[dict exists $wanted $net]} { dict set toggles $net [list $count $unknown] }
}
close $handle
dict for {net role} $wanted {
  if {![dict exists $toggles $net]} {
    error "power_groups: net $net, $role, is not in scope $saif_scope of $power_saif"
  }
}

# The window opens at a falling edge of clk_core, and a change at that
# instant is not counted, so every clock starts low and its rising edges
# are the first half of its toggles, rounded up.
set free_edges [expr {([lindex [dict get $toggles clk_core] 0] + 1) / 2}]
if {$free_edges == 0} {
  error "power_groups: clk_core has no toggles in $power_saif"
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
puts $out "Activity   $power_saif"
puts $out "Window     cycle $first_cycle ($start_ps ps) to [expr {$start_ps + round($window_ns * 1000)}] ps,\
  [format %.1f $window_ns] ns ([format %.0f [expr {$window_ns / $period_ns}]] clk_core cycles of [format %.1f $period_ps] ps)"
puts $out "Parasitics $power_spef"
puts $out "Limits     $power_limits"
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
puts $out "SRAMs by set"
puts $out ""
puts $out [format "%-16s %6s %10s %10s %10s %10s %8s" set macros internal switching leakage total assumed]
puts $out [format "%-16s %6s %10s %10s %10s %10s %8s" "" "" mW mW mW mW mW]
puts $out [string repeat - 78]
set sums {0.0 0.0 0.0 0.0}
set assumed_total 0.0
foreach {pattern sram_set} $sram_sets {
  set values [dict get $set_totals $sram_set]
  set sums [lmap sum $sums value $values { expr {$sum + $value} }]
  set assumed_total [expr {$assumed_total + [dict get $set_assumed $sram_set]}]
  puts $out [format "%-16s %6d %10.3f %10.3f %10.3f %10.3f %8.1f" $sram_set \
    [llength [dict get $set_macros $sram_set]] {*}[lmap value $values { expr {$value * 1e3} }] \
    [dict get $set_assumed $sram_set]]
}
puts $out [string repeat - 78]
puts $out [format "%-16s %6d %10.3f %10.3f %10.3f %10.3f %8.1f" total [dict size $sram_set_of] \
  {*}[lmap value $sums { expr {$value * 1e3} }] $assumed_total]
puts $out ""
puts $out "The SRAM figures rest on the typical-only Liberty views of the macros and are"
puts $out "an estimate. Assumed is the SRAM power at full activity that the limits give"
puts $out "for each macro, summed by set. It is kept out of every total."
puts $out ""
puts $out "SRAM clock gates"
puts $out ""
puts $out [format "%-16s %-11s %-26s %9s %9s %7s %8s" set wrapper driver enabled free share unknown]
puts $out [format "%-16s %-11s %-26s %9s %9s %7s %8s" "" "" "" edges edges % %]
puts $out [string repeat - 92]
foreach row $gate_rows {
  lassign $row sram_set wrapper driver net
  lassign [dict get $toggles [string map {\\ {}} $net]] count unknown
  set edges [expr {($count + 1) / 2}]
  puts $out [format "%-16s %-11s %-26s %9d %9d %6.1f%% %7.1f%%" $sram_set $wrapper $driver $edges $free_edges \
    [expr {100.0 * $edges / $free_edges}] [expr {100.0 * $unknown / $duration}]]
}
puts $out ""
puts $out "Enabled edges are the rising edges of the net at the macro's clock pin, and"
puts $out "free edges those of clk_core, both counted from the toggles of the activity"
puts $out "file in the window above. The driver is the cell on that net. Unknown is the"
puts $out "share of the window in which the net was unknown, which counts no edges."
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
