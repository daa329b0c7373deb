# ============================================================================
# views_flat.tcl  Flat port arcs and clock arrivals at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set view_corner [string toupper [flow_env VIEW_CORNER SS]]
set view_dir    [flow_env VIEW_DIR build/views]
set view_input  [flow_env STAGE_INPUT $flow_dir/6_final.odb]
set view_spef   [flow_env VIEW_SPEF $view_dir/srspm.spef]
set view_sdc    [flow_env VIEW_SDC $view_dir/srspm_views.sdc]
set report_file [flow_env VIEW_FLAT_REPORT $view_dir/reports/flat_[string tolower $view_corner].txt]

# ----------------------------------------------------------------------------
# Technology and one corner
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, as when its model was written
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $view_corner] {
  read_liberty $lib
}
read_db $view_input

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Same order as the session that wrote the model, so that the port budgets
# take the same reference register
read_spef $view_spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $view_spef

# A timing model holds no clock uncertainty and no reconvergence credit,
# because the SoC adds its own. Both are taken out here, so that a setup
# figure is the period less the slack and the input's own arrival.
set_input_transition 0 [all_inputs]
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

# name, kind, clock and ports. Each figure is the worst over the ports,
# and the port that gives it is kept for the model's side.
set arcs {
  output_m_axis_tvalid      output_max  clk_core  m_axis_tvalid
  output_m_axis_tvalid_min  output_min  clk_core  m_axis_tvalid
  output_pt_out_data        output_max  clk_core  pt_out_data*
  setup_s_axis_tdata        setup       clk_core  s_axis_tdata*
  hold_s_axis_tdata         hold        clk_core  s_axis_tdata*
  setup_pt_in_data          setup       clk_core  pt_in_data*
  output_ring_out_valid     output_max  clk_ring  ring_out_valid
}

proc worst_arc {kind clock ports} {
  set delay [expr {$kind in {output_min hold} ? "min" : "max"}]
  set side  [expr {[string match output_* $kind] ? "-to" : "-from"}]
  set period [dict get $::periods $clock]
  set paths [find_timing_paths -path_delay $delay $side [get_ports $ports] \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "views_flat: no $delay path $side $ports"
  }

  set worst {}
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      error "views_flat: a $delay path $side $ports ends on [get_name [get_property $path endpoint_clock]], not $clock"
    }
    set slack [get_property $path slack]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    switch $kind {
      output_max { set value [get_property $path arrival] }
      output_min { set value [expr {-[get_property $path arrival]}] }
      setup      { set value [expr {$period - $slack - $start}] }
      hold       { set value [expr {$start - $slack}] }
    }
    if {$kind eq "output_min" || $kind eq "output_max"} {
      set port [get_full_name [get_property $path endpoint]]
    } else {
      set port [get_full_name [get_property $path startpoint]]
    }
    if {$worst eq "" || $value > [lindex $worst 1]} {
      set worst [list $port $value]
    }
  }
  if {$kind eq "output_min"} {
    lset worst 1 [expr {-[lindex $worst 1]}]
  }
  return $worst
}

# The models keep the derates of the constraints in their setup and hold
# arcs, where the SoC's cell delay derates do not reach, and leave them out
# of their delay arcs and clock tree paths. The flat figures follow suit.
set records {}
set derated {}
foreach {name kind clock ports} $arcs {
  lassign [worst_arc $kind $clock $ports] port value
  if {$kind in {setup hold}} {
    lappend records [format "arc        %-26s %-10s  %-8s  %-18s %9.2f" $name $kind $clock $port $value]
  } else {
    lappend derated [format "# derated  %-26s %-10s  %-8s  %-18s %9.2f" $name $kind $clock $port $value]
  }
}

unset_timing_derate

foreach {name kind clock ports} $arcs {
  if {$kind in {setup hold}} continue
  lassign [worst_arc $kind $clock $ports] port value
  lappend records [format "arc        %-26s %-10s  %-8s  %-18s %9.2f" $name $kind $clock $port $value]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Earliest and latest rising edge at each clock's register and SRAM clock
# pins, without derates and with zero slew at the clock port
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}

set sram_sinks 0
foreach clock [dict keys $periods] {
  set sinks [dict create registers {} srams {}]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set group [expr {[get_full_name [get_property $pin instance]] in $srams ? "srams" : "registers"}]
    dict lappend sinks $group $pin
  }
  incr sram_sinks [llength [dict get $sinks srams]]

  foreach group {registers srams} {
    set pins [dict get $sinks $group]
    if {[llength $pins] == 0} continue
    set earliest [get_property [lindex $pins 0] arrival_min_rise]
    set latest   [get_property [lindex $pins 0] arrival_max_rise]
    foreach pin $pins {
      set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
      set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend records [format "insertion  %-8s  %-9s  %6d  %9.2f  %9.2f" \
                       $clock $group [llength $pins] $earliest $latest]
  }
}
if {$sram_sinks != [llength $srams]} {
  error "views_flat: $sram_sinks of [llength $srams] SRAM clock pins are rising-edge sinks of a clock"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# Flat timing of $view_input at $view_corner with $view_spef and $view_sdc, in ps"
puts $out "corner     $view_corner"
dict for {clock period} $periods {
  puts $out [format "clock      %-8s  %9.2f" $clock $period]
}
foreach line [concat $records $derated] {
  puts $out $line
}
close $out
puts "views_flat: wrote $report_file"
foreach line [concat $records $derated] {
  puts $line
}
