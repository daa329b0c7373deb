# ============================================================================
# check_views.tcl  Read back the hand-off views against the final layout
# ============================================================================

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
proc view_file {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set lef_file   [view_file VIEW_LEF $view_dir/srspm.lef]
set lib_files  [dict create \
  ss [view_file VIEW_SS_LIB $view_dir/srspm_ss.lib] \
  ff [view_file VIEW_FF_LIB $view_dir/srspm_ff.lib]]
set flat_files [dict create \
  ss [view_file VIEW_SS_FLAT $view_dir/reports/flat_ss.txt] \
  ff [view_file VIEW_FF_FLAT $view_dir/reports/flat_ff.txt]]
set def_file   [view_file VIEW_DEF build/flow/6_final.def]
set pass_file  [view_file VIEW_PASS_PINS $view_dir/srspm_pass_pins.txt]
set sdc_file   [view_file VIEW_SDC $view_dir/srspm_views.sdc]
set report_dir [view_file VIEW_REPORT_DIR $view_dir/reports]
set failures {}

# Model and flat figures must agree within 2 ps. The tables interpolate
# between their load and slew points, which moved the figures by under
# 0.5 ps, and 2 ps is a quarter of the hold uncertainty.
set tolerance 2.0

# Pin shapes must match within 1 nm
set pin_tolerance 1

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
# Pins against the final DEF
# ----------------------------------------------------------------------------

# The edge that a shape touches, or inside. Boxes are in nm.
proc pin_side {box width height} {
  lassign $box layer x1 y1 x2 y2
  if {$x1 <= $::pin_tolerance} { return west }
  if {$x2 >= $width - $::pin_tolerance} { return east }
  if {$y1 <= $::pin_tolerance} { return south }
  if {$y2 >= $height - $::pin_tolerance} { return north }
  return inside
}

proc same_box {first second} {
  if {[lindex $first 0] ne [lindex $second 0]} { return 0 }
  foreach a [lrange $first 1 end] b [lrange $second 1 end] {
    if {abs($a - $b) > $::pin_tolerance} { return 0 }
  }
  return 1
}

# Boxes by layer, then left edge, then bottom edge
proc sort_boxes {boxes} {
  lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $boxes]]
}

# Pins of the DEF as {name {direction boxes}}, boxes as {layer x1 y1 x2 y2}
# in nm. Only upright placements are read, and any keyword that is not read
# fails the check rather than being skipped.
proc read_def_pins {file_name} {
  set in [open $file_name]
  set dbu ""
  set die ""
  while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
      continue
    }
    if {[regexp {^PINS (\d+)} $line -> expected]} break
  }
  if {$dbu eq "" || $die eq "" || ![info exists expected]} {
    close $in
    error "$file_name: no UNITS or DIEAREA before PINS"
  }
  set scale [expr {1000.0 / $dbu}]

  set pins {}
  set statement ""
  set ended 0
  while {[gets $in line] >= 0} {
    if {[string match "END PINS*" $line]} {
      set ended 1
      break
    }
    append statement " " $line
    if {[string index [string trimright $line] end] ne ";"} continue

    set words [regsub -all {[()]} [string trimright [string trim $statement] ";"] " "]
    set statement ""
    if {[lindex $words 0] ne "-"} {
      close $in
      error "$file_name: pin statement without a name: [string range $words 0 60]"
    }
    set name [string map {\\ ""} [lindex $words 1]]
    set direction ""
    set boxes {}
    set shapes {}
    set index 2
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word ne "+"} {
        close $in
        error "$file_name: $name has '$word' where a keyword was expected"
      }
      set keyword [lindex $words [incr index]]
      switch -- $keyword {
        NET       { incr index 2 }
        SPECIAL   { incr index }
        DIRECTION { set direction [lindex $words [incr index]]; incr index }
        USE       { incr index 2 }
        PORT {
          if {[llength $shapes] != 0} {
            close $in
            error "$file_name: $name has a port without a placement"
          }
          incr index
        }
        LAYER {
          set shape [lrange $words $index+1 $index+5]
          foreach number [lrange $shape 1 end] {
            if {![string is integer -strict $number]} {
              close $in
              error "$file_name: $name has a LAYER shape that this check does not read"
            }
          }
          lappend shapes $shape
          incr index 6
        }
        PLACED - FIXED - COVER {
          lassign [lrange $words $index+1 $index+3] x y orient
          if {$orient ne "N"} {
            close $in
            error "$file_name: $name is placed $orient, which this check does not read"
          }
          foreach shape $shapes {
            lassign $shape layer a b c d
            lappend boxes [list $layer \
              [expr {($x + min($a, $c)) * $scale}] [expr {($y + min($b, $d)) * $scale}] \
              [expr {($x + max($a, $c)) * $scale}] [expr {($y + max($b, $d)) * $scale}]]
          }
          set shapes {}
          incr index 4
        }
        default {
          close $in
          error "$file_name: $name has the keyword $keyword, which this check does not read"
        }
      }
    }
    if {[llength $boxes] == 0 || [llength $shapes] != 0} {
      close $in
      error "$file_name: $name has a shape without a placement, or none"
    }
    dict set pins $name [list $direction [sort_boxes $boxes]]
  }
  close $in
  if {!$ended || [dict size $pins] != $expected} {
    error "$file_name: [dict size $pins] pins read of the $expected that PINS announces"
  }
  lassign $die x1 y1 x2 y2
  if {$x1 != 0 || $y1 != 0} {
    error "$file_name: the die does not start at the origin"
  }
  return [list [expr {$x2 * $scale}] [expr {$y2 * $scale}] $pins]
}

lassign [read_def_pins $def_file] def_width def_height def_pins

set lef_scale [expr {1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set lef_width  [expr {[$master getWidth] * $lef_scale}]
set lef_height [expr {[$master getHeight] * $lef_scale}]
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
  lappend failures "the abstract's origin is $origin_x $origin_y, not 0 0"
}
if {abs($lef_width - $def_width) > $pin_tolerance || abs($lef_height - $def_height) > $pin_tolerance} {
  lappend failures "the abstract is $lef_width x $lef_height nm, the DEF die $def_width x $def_height nm"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] * $lef_scale}] [expr {[$box yMin] * $lef_scale}] \
        [expr {[$box xMax] * $lef_scale}] [expr {[$box yMax] * $lef_scale}]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [sort_boxes $boxes]]
}

set pin_faults {}
foreach name [lsort [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend pin_faults "$name is in the DEF but not in the abstract"
  }
}
set pin_sides {}
set largest_offset 0.0
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $def_pins $name]} {
    lappend pin_faults "$name is in the abstract but not in the DEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_boxes
  lassign [dict get $def_pins $name] def_direction def_boxes
  if {$lef_direction ne $def_direction} {
    lappend pin_faults "$name is $lef_direction in the abstract, $def_direction in the DEF"
  }
  if {[llength $lef_boxes] != [llength $def_boxes]} {
    lappend pin_faults "$name has [llength $lef_boxes] shapes in the abstract, [llength $def_boxes] in the DEF"
    continue
  }
  foreach lef_box $lef_boxes def_box $def_boxes {
    set lef_side [pin_side $lef_box $lef_width $lef_height]
    set def_side [pin_side $def_box $def_width $def_height]
    if {$lef_side ne $def_side} {
      lappend pin_faults "$name is on the $lef_side side in the abstract, $def_side in the DEF"
    } elseif {[lindex $lef_box 0] ne [lindex $def_box 0]} {
      lappend pin_faults "$name is on [lindex $lef_box 0] in the abstract, [lindex $def_box 0] in the DEF"
    } elseif {![same_box $lef_box $def_box]} {
      lappend pin_faults "$name is at [lrange $lef_box 1 end] nm in the abstract, [lrange $def_box 1 end] in the DEF"
    }
    foreach a [lrange $lef_box 1 end] b [lrange $def_box 1 end] {
      set largest_offset [expr {max($largest_offset, abs($a - $b))}]
    }
    dict set pin_sides $name $def_side
  }
}

set side_counts {}
foreach name [dict keys $pin_sides] {
  set key "[dict get $pin_sides $name] [lindex [lindex [dict get $def_pins $name] 1] 0 0]"
  dict incr side_counts $key
}
puts [format "pins: %d in the abstract, %d in the DEF, largest offset %.1f nm" \
  [dict size $lef_pins] [dict size $def_pins] $largest_offset]
foreach key [lsort [dict keys $side_counts]] {
  puts [format "pins: %-7s %-3s %5d" {*}$key [dict get $side_counts $key]]
}

# The pass-through order file lists both columns from south to north, and
# every row must be the DEF's pin, in the DEF's order.
set in [open $pass_file]
set pass_rows {}
set line_number 0
while {[gets $in line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [lindex $line 0] eq "name"} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] \
        || ![string is double -strict [lindex $line 4]]} {
    lappend pin_faults "$pass_file line $line_number is not read: $line"
    continue
  }
  if {![string match pt_in_* [lindex $line 0]] && ![string match pt_out_* [lindex $line 0]]} {
    lappend pin_faults "$pass_file line $line_number is not a pass-through pin: $line"
    continue
  }
  lappend pass_rows $line
}
close $in

foreach prefix {pt_in_ pt_out_} {
  set listed {}
  foreach row $pass_rows {
    lassign $row name edge layer x y
    if {![string match $prefix* $name]} continue
    lappend listed $name
    if {![dict exists $def_pins $name]} {
      lappend pin_faults "$pass_file lists $name, which the DEF lacks"
      continue
    }
    set box [lindex [lindex [dict get $def_pins $name] 1] 0]
    set def_x [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set def_y [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
    if {$edge ne [pin_side $box $def_width $def_height] || $layer ne [lindex $box 0] \
          || abs($x * 1000 - $def_x) > $pin_tolerance || abs($y * 1000 - $def_y) > $pin_tolerance} {
      lappend pin_faults "$pass_file gives $name as $edge $layer $x $y, the DEF as\
        [pin_side $box $def_width $def_height] [lindex $box 0] [expr {$def_x / 1000}] [expr {$def_y / 1000}]"
    }
  }
  set column {}
  foreach name [dict keys $def_pins] {
    if {[string match $prefix* $name]} {
      set box [lindex [lindex [dict get $def_pins $name] 1] 0]
      lappend column [list $name [expr {[lindex $box 2] + [lindex $box 4]}]]
    }
  }
  set column [lmap entry [lsort -real -index 1 $column] { lindex $entry 0 }]
  if {$listed ne $column} {
    set first 0
    while {[lindex $listed $first] eq [lindex $column $first]} { incr first }
    lappend pin_faults "$pass_file has [llength $listed] $prefix pins, the DEF [llength $column];\
      position $first from the south is '[lindex $listed $first]' in the file, '[lindex $column $first]' in the DEF"
  }
  puts [format "pins: %-7s %3d rows in %s, %3d pins in the DEF" $prefix [llength $listed] \
    [file tail $pass_file] [llength $column]]
}

foreach fault [lrange $pin_faults 0 19] {
  lappend failures $fault
}
if {[llength $pin_faults] > 20} {
  lappend failures "[expr {[llength $pin_faults] - 20}] more pin faults"
}

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

# Each corner's figures were timed flat on the routed database in a session
# of their own. An unknown line fails the check.
set flat {}
dict for {corner file_name} $flat_files {
  set in [open $file_name]
  set found_corner ""
  while {[gets $in line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    set form [lindex $fields 0]/[llength $fields]
    set numbers {corner/2 0 clock/3 1 arc/6 1 insertion/6 3}
    set readable [dict exists $numbers $form]
    if {$readable} {
      foreach number [lrange $fields end-[expr {[dict get $numbers $form] - 1}] end] {
        if {![string is double -strict $number]} { set readable 0 }
      }
    }
    if {!$readable} {
      close $in
      error "$file_name: line not read: $line"
    }
    switch -- $form {
      corner/2    { set found_corner [string tolower [lindex $fields 1]] }
      clock/3     { dict set flat $corner period [lindex $fields 1] [lindex $fields 2] }
      arc/6       { dict set flat $corner arc [lindex $fields 1] [lrange $fields 2 5] }
      insertion/6 { dict set flat $corner insertion [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 5] }
    }
  }
  close $in
  if {$found_corner ne $corner} {
    error "$file_name holds corner '$found_corner', not $corner"
  }
}

foreach key {arc insertion period} {
  if {![dict exists $flat ss $key] || ![dict exists $flat ff $key]} {
    error "the flat figures lack $key lines at SS or FF"
  }
}
set arc_names [dict keys [dict get $flat ss arc]]
if {[lsort $arc_names] ne [lsort [dict keys [dict get $flat ff arc]]]} {
  error "the flat figures of SS and FF name different arcs"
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

file mkdir $report_dir
set wrapper $report_dir/check_wrapper.v
set out [open $wrapper w]
puts $out "module views_top (clk_core, clk_ring, s_axis_tdata, m_axis_tvalid, pt_in_data, pt_out_data,
                  ring_out_valid);
  input clk_core;
  input clk_ring;
  input \[31:0\] s_axis_tdata;
  output m_axis_tvalid;
  input \[511:0\] pt_in_data;
  output \[511:0\] pt_out_data;
  output ring_out_valid;
  srspm u_view (.clk_core(clk_core), .clk_ring(clk_ring), .s_axis_tdata(s_axis_tdata),
                .m_axis_tvalid(m_axis_tvalid), .pt_in_data(pt_in_data), .pt_out_data(pt_out_data),
                .ring_out_valid(ring_out_valid));
endmodule"
close $out
read_verilog $wrapper
link_design views_top

# Ports are timed against the clock pin with the model's own clock tree, so
# each figure is what the SoC sees at the boundary. The outputs carry the
# loads of the constraints, as in the flat session.
dict for {clock period} [dict get $flat ss period] {
  if {[dict get $flat ff period $clock] != $period} {
    error "the flat sessions give $clock different periods"
  }
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_delay  0 -clock clk_core [get_ports {s_axis_tdata* pt_in_data*}]
set_output_delay 0 -clock clk_core [get_ports {m_axis_tvalid pt_out_data*}]
set_output_delay 0 -clock clk_ring [get_ports ring_out_valid]

set loads 0
set in [open $sdc_file]
while {[gets $in line] >= 0} {
  if {[string match "set_load *" $line]} {
    eval $line
    incr loads
  }
}
close $in
if {$loads == 0} {
  error "$sdc_file sets no output load"
}

proc worst_slack {corner delay args} {
  set path [find_timing_paths -corner $corner -path_delay $delay {*}$args]
  if {$path eq ""} {
    error "no $delay path at $corner $args in the model"
  }
  return [get_property $path slack]
}

# The model's figure of one arc on the port that the flat session found
# worst, in the same sense as that session's
proc model_arc {corner kind clock port} {
  set period [dict get $::flat $corner period $clock]
  switch $kind {
    output_max { return [expr {$period - [worst_slack $corner max -to [get_ports $port]]}] }
    output_min { return [worst_slack $corner min -to [get_ports $port]] }
    setup      { return [expr {$period - [worst_slack $corner max -from [get_ports $port]]}] }
    hold       { return [expr {-[worst_slack $corner min -from [get_ports $port]]}] }
  }
  error "unknown arc kind $kind"
}

puts [format "%-6s %-26s %-18s %9s %9s %7s" corner "arc (ps, at the pins)" port model flat diff]
set figures {}
foreach corner {ss ff} {
  foreach name $arc_names {
    lassign [dict get $flat $corner arc $name] kind clock port flat_value
    set model_value [model_arc $corner $kind $clock $port]
    dict set figures $corner $name $model_value
    set diff [expr {$model_value - $flat_value}]
    puts [format "%-6s %-26s %-18s %9.2f %9.2f %7.2f" \
      [string toupper $corner] $name $port $model_value $flat_value $diff]
    if {abs($diff) > $tolerance} {
      lappend failures [format "%s %s on %s: model %.2f ps, flat %.2f ps, %.2f ps apart" \
        [string toupper $corner] $name $port $model_value $flat_value $diff]
    }
  }
}

foreach arc {output_m_axis_tvalid output_pt_out_data} {
  if {[dict get $figures ff $arc] >= [dict get $figures ss $arc]} {
    lappend failures "$arc at FF is not faster than at SS"
  }
}

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# With both corners loaded, the reported internal latency is the first
# corner's at both, so each model's clock tree paths are read from its file.
# Each value is the first of its table, and its template must start at zero
# slew.
proc clock_tree_paths {lib_file} {
  set in [open $lib_file]
  set templates {}
  set template ""
  set pin ""
  set type ""
  set table ""
  set found {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {^\s*index_1\("([^,"]+)} $line -> first]} {
      dict set templates $template $first
      set template ""
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {$type in {min_clock_tree_path max_clock_tree_path} \
          && [regexp {^\s*cell_rise\((\w+)\)} $line -> table]} continue
    if {$table ne "" && [regexp {^\s*values\("([^,"]+)} $line -> value]} {
      if {![dict exists $templates $table] || [dict get $templates $table] != 0} {
        close $in
        error "$lib_file: the $type table of $pin does not start at zero slew"
      }
      dict set found $pin [string range $type 0 2] $value
      set table ""
    }
  }
  close $in
  return $found
}

# Earliest and latest arrival over some sink groups of a clock, with the
# number of pins
proc sink_span {corner clock groups} {
  set count 0
  set earliest ""
  set latest ""
  foreach group $groups {
    if {![dict exists $::flat $corner insertion $clock $group]} {
      error "the flat figures at $corner have no $group of $clock"
    }
    lassign [dict get $::flat $corner insertion $clock $group] pins first last
    incr count $pins
    set earliest [expr {$earliest eq "" ? $first : min($earliest, $first)}]
    set latest   [expr {$latest eq "" ? $last : max($latest, $last)}]
  }
  return [list $count $earliest $latest]
}

set clocks [dict keys [dict get $flat ss insertion]]
foreach clock $clocks {
  set groups [dict keys [dict get $flat ss insertion $clock]]
  if {![dict exists $flat ff insertion $clock] \
        || [lsort $groups] ne [lsort [dict keys [dict get $flat ff insertion $clock]]]} {
    error "the flat figures of SS and FF have different sinks of $clock"
  }
  dict set sink_groups $clock $groups
}

puts [format "%-6s %-8s %10s %10s %7s %10s %10s %7s" corner clock "model min" earliest diff \
  "model max" latest diff]
dict for {corner lib} $lib_files {
  set model_paths [clock_tree_paths $lib]
  foreach clock $clocks {
    lassign [sink_span $corner $clock [dict get $sink_groups $clock]] count earliest latest
    if {![dict exists $model_paths $clock min] || ![dict exists $model_paths $clock max]} {
      lappend failures "srspm_$corner has no clock tree path on $clock"
      continue
    }
    set model_min [dict get $model_paths $clock min]
    set model_max [dict get $model_paths $clock max]
    puts [format "%-6s %-8s %10.2f %10.2f %7.2f %10.2f %10.2f %7.2f" [string toupper $corner] $clock \
      $model_min $earliest [expr {$model_min - $earliest}] $model_max $latest [expr {$model_max - $latest}]]
    if {abs($model_min - $earliest) > $tolerance || abs($model_max - $latest) > $tolerance} {
      lappend failures [format "%s %s clock tree path: model %.2f to %.2f ps, flat %.2f to %.2f ps" \
        [string toupper $corner] $clock $model_min $model_max $earliest $latest]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock insertion table
# ----------------------------------------------------------------------------

set table [list \
  "Clock insertion of srspm: rising edge at the register and SRAM clock pins," \
  "zero slew at the clock port, no derates, flat on the routed layout (ps)" \
  "" \
  [format "%-9s %-10s %6s %12s %10s %12s %10s" clock sinks pins "SS earliest" "SS latest" \
     "FF earliest" "FF latest"]]
foreach clock $clocks {
  set rows {}
  foreach group [dict get $sink_groups $clock] {
    lappend rows $group [list $group]
  }
  if {[llength $rows] > 2} {
    lappend rows all [dict get $sink_groups $clock]
  }
  foreach {label groups} $rows {
    lassign [sink_span ss $clock $groups] count ss_first ss_last
    lassign [sink_span ff $clock $groups] ff_count ff_first ff_last
    if {$count != $ff_count} {
      lappend failures "$clock $label: $count clock pins at SS, $ff_count at FF"
    }
    lappend table [format "%-9s %-10s %6d %12.1f %10.1f %12.1f %10.1f" $clock \
      [string map {srams SRAMs} $label] $count \
      $ss_first $ss_last $ff_first $ff_last]
  }
}
set out [open $report_dir/clock_insertion.txt w]
puts $out [join $table \n]
close $out
puts [join $table \n]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "views: abstract, pins, pass-through order and both timing models read back against the layout"
