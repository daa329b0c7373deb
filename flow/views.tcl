# ============================================================================
# views.tcl  Hand-off abstract, parasitics and one corner's timing model
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set view_corner [string toupper [flow_env VIEW_CORNER SS]]
set view_dir    [flow_env VIEW_DIR build/views]
set view_input  [flow_env STAGE_INPUT $flow_dir/6_final.odb]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Technology and one corner
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded. With a second corner in the session
# the fast model takes the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $view_corner] {
  read_liberty $lib
}
read_db $view_input

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
# The session that finds none extracts and writes it.
set spef_file [flow_env VIEW_SPEF $view_dir/srspm.spef]
if {![file exists $spef_file]} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
}
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC has no set_driving_cell, because the timing model would count the
# clock port's driver into every arc. The SPEF is read again after it,
# because a load set after the parasitics is timed wrongly until then.
set ::clock_tree_built 1
read_sdc [flow_env VIEW_SDC $view_dir/srspm_views.sdc]
set_propagated_clock [all_clocks]
read_spef $spef_file

report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set corner_name [string tolower $view_corner]
write_timing_model -library_name srspm_$corner_name -cell_name srspm \
  $view_dir/srspm_$corner_name.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The M9 straps of the grid are exactly the supply pins, so they and their V8
# vias are taken out of this session before the abstract is written. M9 then
# carries the pins and no obstruction, and the SoC grid can land on them.
# Signals stop at M7. The database is not written back.
set pin_layer M9
if {[flow_env VIEW_ABSTRACT 0]} {
  set block [ord::get_db_block]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pin_layer} {
          dict lappend pin_boxes [[$bterm getNet] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set net_pins [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getTopLayer] getName] eq $pin_layer} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne $pin_layer} continue
        set inside 0
        foreach pin $net_pins {
          lassign $pin x1 y1 x2 y2
          if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          error "views: [$net getName] has $pin_layer metal outside its pins at\
                 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "views: $removed $pin_layer straps and vias under the supply pins left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $view_dir/srspm.lef
}
