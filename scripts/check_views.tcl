# ============================================================================
# check_views.tcl  Read back the hand-off abstract and timing models
# ============================================================================

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
proc view_file {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set lef_file [view_file VIEW_LEF $view_dir/srspm.lef]
set lib_files [dict create \
  ss [view_file VIEW_SS_LIB $view_dir/srspm_ss.lib] \
  ff [view_file VIEW_FF_LIB $view_dir/srspm_ff.lib]]
set failures {}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster srspm]

set lef_signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "SIGNAL"} {
    lappend lef_signals [$mterm getName]
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  dict set supplies [$mterm getName] $layers
  puts [format "abstract: %-4s %-6s on %s" [$mterm getName] $type $layers]
  if {$layers ne "M9"} {
    lappend failures "supply pin [$mterm getName] is on $layers, not M9 alone"
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  lappend failures "supply pins are [dict keys $supplies], not VDD and VSS"
}

set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique $obstructed]
puts [format "abstract: %.2f x %.2f um, %d signal pins, obstructions on %s" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [llength $lef_signals] $obstructed]

# Every routing layer under the supply pins is the macro's own and must be
# obstructed. The supply pins' layer holds the pins alone.
set pin_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $pin_level} continue
  if {[$layer getName] ni $obstructed} {
    lappend failures "routing layer [$layer getName] is not obstructed"
  }
}
if {"M9" in $obstructed} {
  lappend failures "M9 is obstructed over the supply pins"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Both corners load into one session only here, as scenes of a small
# wrapper, because each model was written alone.
define_corners ss ff
dict for {corner lib} $lib_files {
  read_liberty -corner $corner $lib
}

# Every model must list exactly the abstract's signal pins.
foreach corner {ss ff} {
  set lib_pins {}
  foreach lib_cell [get_lib_cells */srspm] {
    if {[get_name [$lib_cell liberty_library]] ne "srspm_$corner"} continue
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      if {![$pin is_bus]} { lappend lib_pins [get_name $pin] }
    }
  }
  if {[lsort $lib_pins] ne [lsort $lef_signals]} {
    lappend failures "srspm_$corner has [llength $lib_pins] signal pins that differ from the abstract's [llength $lef_signals]"
  }
}

file mkdir $view_dir/reports
set wrapper $view_dir/reports/check_wrapper.v
set out [open $wrapper w]
puts $out "module views_top (clk_core, s_axis_tdata, m_axis_tvalid, pt_in_data, pt_out_data);
  input clk_core;
  input \[31:0\] s_axis_tdata;
  output m_axis_tvalid;
  input \[511:0\] pt_in_data;
  output \[511:0\] pt_out_data;
  srspm u_view (.clk_core(clk_core), .s_axis_tdata(s_axis_tdata), .m_axis_tvalid(m_axis_tvalid),
                .pt_in_data(pt_in_data), .pt_out_data(pt_out_data));
endmodule"
close $out
read_verilog $wrapper
link_design views_top

# Ports are timed against the clock pin with the model's own clock tree, so
# each figure is what the SoC sees at the boundary.
set period 709.2
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay  0 -clock clk_core [get_ports {s_axis_tdata* pt_in_data*}]
set_output_delay 0 -clock clk_core [get_ports {m_axis_tvalid pt_out_data*}]

proc worst_slack {corner delay args} {
  set path [find_timing_paths -corner $corner -path_delay $delay {*}$args]
  return [get_property $path slack]
}

set figures {}
foreach corner {ss ff} {
  dict set figures $corner output_m_axis_tvalid \
    [expr {$period - [worst_slack $corner max -to [get_ports m_axis_tvalid]]}]
  dict set figures $corner output_pt_out_data \
    [expr {$period - [worst_slack $corner max -to [get_ports pt_out_data*]]}]
  dict set figures $corner setup_s_axis_tdata \
    [expr {$period - [worst_slack $corner max -from [get_ports s_axis_tdata*]]}]
  dict set figures $corner hold_s_axis_tdata \
    [expr {-[worst_slack $corner min -from [get_ports s_axis_tdata*]]}]
  dict set figures $corner setup_pt_in_data \
    [expr {$period - [worst_slack $corner max -from [get_ports pt_in_data*]]}]
}

puts [format "%-24s %9s %9s" "arc (ps, at the pins)" SS FF]
foreach arc {output_m_axis_tvalid output_pt_out_data setup_s_axis_tdata hold_s_axis_tdata setup_pt_in_data} {
  puts [format "%-24s %9.1f %9.1f" $arc [dict get $figures ss $arc] [dict get $figures ff $arc]]
}

foreach arc {output_m_axis_tvalid output_pt_out_data} {
  if {[dict get $figures ff $arc] >= [dict get $figures ss $arc]} {
    lappend failures "$arc at FF is not faster than at SS"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "views: abstract and both timing models read back"
