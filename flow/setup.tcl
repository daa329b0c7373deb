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
set_dont_use $slvt_cells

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
