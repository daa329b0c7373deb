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
