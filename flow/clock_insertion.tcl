# ============================================================================
# clock_insertion.tcl  Clock arrival at every sink, one corner
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/settings.tcl

set corner      [string toupper [flow_env CLOCK_CORNER SS]]
set stage_input [flow_env STAGE_INPUT $flow_dir/6_final.odb]
set spef        [flow_env CLOCK_SPEF $flow_dir/5_route.spef]
set report_dir  [flow_env REPORT_DIR $flow_dir/reports]
set pins_file   $report_dir/clock_insertion_[string tolower $corner]_pins.txt

# ----------------------------------------------------------------------------
# One corner, routed and extracted
# ----------------------------------------------------------------------------

# Without parasitics the tree still propagates and gives plausible, short
# arrivals, so a missing or empty SPEF stops the run here.
if {![file isfile $spef] || [file size $spef] == 0} {
  error "clock_insertion: no parasitics in $spef"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_db $stage_input

# Parasitics ahead of the constraints and again after them, as in the
# routed timing report
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# Every driver on a clock net must carry parasitics. A SPEF cut short or
# taken from another layout leaves some bare, and their wires time as zero.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [sta::is_clock $pin]} { lappend bare_clock_drivers $name }
}
if {[llength $bare_clock_drivers]} {
  error "clock_insertion: [llength $bare_clock_drivers] clock drivers without parasitics, first [lindex $bare_clock_drivers 0]"
}

# ----------------------------------------------------------------------------
# Sinks behind each clock gate
# ----------------------------------------------------------------------------

# The gate's local tree is followed through buffers and inverters to the
# first pin of any other cell. The database escapes the brackets that the
# timer's names carry bare. A gate whose only loads are SRAM clock pins is
# an SRAM wrapper's macro gate, which is reported apart from the gates of
# flops.
set block [ord::get_db_block]
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set gate_of [dict create]
set loads_of [dict create]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set queue [list [[$block findInst $gate_name] findITerm GCLK]]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue  [lrange $queue 1 end]
    set net    [$driver getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq "OUTPUT"} { lappend queue $other }
        }
      } else {
        set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        dict set gate_of $pin_name $gate_name
        dict lappend loads_of $gate_name [[$inst getMaster] isBlock]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers by interface
# ----------------------------------------------------------------------------

# Registers that take a data input or drive a data output, as the clock
# tree stage finds them. Scan, reset and clock ports are left out.
set interfaces {
  s_axis {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid} {s_axis_tready}
  m_axis {m_axis_tready}                                            {m_axis_tdata* m_axis_tlast m_axis_tvalid}
  pt_in  {pt_in_*}                                                  {}
  pt_out {}                                                         {pt_out_*}
  ring   {ring_in_* ring_node_id*}                                  {ring_out_*}
}
set ports_of [dict create]
foreach {interface inputs outputs} $interfaces {
  set cells {}
  if {[llength $inputs]} {
    set cells [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  }
  foreach cell $cells {
    dict set ports_of [get_full_name $cell] $interface 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival, early and late. Every sink here is clocked on the
# rising edge.
proc write_sink {out kind group pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0.0} {
    error "clock_insertion: no propagated arrival at [get_full_name $pin] ($early, $late)"
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  puts $out [format "%-7s %-40s %-8s %9.3f %9.3f  %s" $kind $group $clock $early $late [get_full_name $pin]]
}

file mkdir $report_dir
set out [open $pins_file w]
puts $out "# clock_insertion: corner $corner, $stage_input, $spef"
puts $out "# kind    group                                    clock        early      late  pin"

set counts [dict create gate 0 macro_gate 0 sram 0 gated 0 ungated 0 port 0]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set kind gate
  if {[dict exists $loads_of $gate_name] && [lsearch [dict get $loads_of $gate_name] 0] < 0} {
    set kind macro_gate
  }
  write_sink $out $kind $gate_name [get_pins -of_objects $gate -filter "name == CLK"]
  dict incr counts $kind
}

foreach pin [all_registers -clock_pins] {
  set pin_name  [get_full_name $pin]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    set kind sram
    set group [lindex [split $cell_name .] 0]
  } elseif {[dict exists $gate_of $pin_name]} {
    set kind gated
    set group [dict get $gate_of $pin_name]
  } else {
    set kind ungated
    set group [lindex [split $cell_name .] 0]
  }
  write_sink $out $kind $group $pin
  dict incr counts $kind
  if {[dict exists $ports_of $cell_name]} {
    foreach interface [dict keys [dict get $ports_of $cell_name]] {
      write_sink $out port $interface $pin
      dict incr counts port
    }
  }
}
close $out

puts "clock_insertion: $corner, [dict get $counts gate] flop and [dict get $counts macro_gate] SRAM clock gates,\
  [dict get $counts sram] SRAMs,\
  [dict get $counts gated] gated and [dict get $counts ungated] ungated registers,\
  [dict get $counts port] port register pins"
puts "clock_insertion: wrote $pins_file"
