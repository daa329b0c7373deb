# ============================================================================
# setup.tcl  Technology, libraries, design and constraints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Technology and libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $timing_corners] > 1} {
  define_corners {*}[string tolower $timing_corners]
  foreach corner $timing_corners {
    foreach lib [corner_liberty $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
} else {
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage starts from the netlist or from the database of the stage before.
set stage_input [flow_env STAGE_INPUT $netlist]
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $stage_input
  link_design $design
}

read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
if {!$slvt_in_repair} {
  set_dont_use $slvt_cells
}
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $repair_dont_use]} {
  set_dont_use $repair_dont_use
}

# Routing layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Slack of both setup at SS and hold at FF, appended to a stage summary
proc slack_summary {file_name title} {
  set out [open $file_name a]
  puts $out $title
  close $out
  foreach {corner delay} {ss max ff min} {
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $file_name
  }
}

# The pass-through's nets: every net whose chain of flow-added buffers ends
# on a pass-through port or a stage flop's data pin, by name
proc flow_buffer {inst} {
  set name [$inst getName]
  return [expr {[string first . $name] < 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc pass_through_nets {block} {
  set bus_nets [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]] || [string match pt_out_* [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match "$::pass_west_stage.*" [$inst getName]] && ![string match "$::pass_east_stage.*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D QN Q}} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $bus_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    dict set bus_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![flow_buffer $inst]} continue
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL"} continue
        set next [$other getNet]
        if {$next ne "NULL" && ![dict exists $bus_nets [$next getName]]} { lappend queue $next }
      }
    }
  }
  if {[dict size $bus_nets] < 1026} {
    error "[dict size $bus_nets] pass-through nets found, fewer than two for each bit"
  }
  return $bus_nets
}

# SLVT cells beyond the specification's share of all cells go back to LVT,
# which has the same footprint, those with the most slack first.
proc hold_slvt_cap {stage} {
  set block [ord::get_db_block]
  set cell_count 0
  set slvt_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt_insts $inst
    }
  }
  set excess [expr {[llength $slvt_insts] - int(floor($::slvt_cap * $cell_count))}]
  if {$excess > 0} {
    set ranked {}
    foreach inst $slvt_insts {
      set slack 1e30
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend ranked [list $inst $slack]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
      set inst [lindex $entry 0]
      set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      $inst swapMaster $lvt
    }
  }
  puts [format "%s: SLVT %d of %d cells after the cap" $stage \
    [expr {[llength $slvt_insts] - max(0, $excess)}] $cell_count]
}
