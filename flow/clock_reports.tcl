# ============================================================================
# clock_reports.tcl  Skew, latency and port register arrivals
# ============================================================================

# Registers that take a data input port or drive a data output port. Clock,
# scan and reset pins are left out: they are timed by other rules.
proc port_registers {} {
  set inputs  [get_ports -filter "direction == input" {s_axis_* m_axis_tready pt_in_* ring_in_* ring_node_id*}]
  set outputs [get_ports -filter "direction == output" {s_axis_tready m_axis_* pt_out_* ring_out_*}]
  set names {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  dict unset names ""
  return [dict keys $names]
}

proc write_clock_reports {file_name} {
  set out [open $file_name w]

  # Tree summary of each clock
  foreach clock {clk_core clk_ring} {
    puts $out [format "%-10s" $clock]
    puts $out [string trim [with_output_to_variable text {report_clock_skew -clock $clock -digits 1}]]
  }
  close $out
  report_clock_latency -digits 1 >> $file_name
  set out [open $file_name a]

  # Arrivals against the mean of each corner
  set port_cells [port_registers]
  foreach clock {clk_core clk_ring} {
    set arrivals [::clock_arrival::sinks $clock]
    dict for {corner pins} $arrivals {
      set mean [::clock_arrival::mean $pins]
      set low 1e30
      set high -1e30
      set worst 0.0
      set worst_pin ""
      set count 0
      set slew_worst 0.0
      dict for {pin time} $pins {
        set slew [get_property $pin slew_max]
        set slew_worst [expr {max($slew_worst, $slew)}]
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        if {[get_full_name [get_cells -of_objects $pin]] ni $port_cells} continue
        incr count
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
      puts $out [format "%-9s %-3s registers %5d  mean %6.1f  min %6.1f  max %6.1f  clock pin slew max %5.1f" \
        $clock $corner [dict size $pins] $mean $low $high $slew_worst]
      puts $out [format "%-9s %-3s port registers %4d  worst off the mean %5.1f ps (%s), window %s ps" \
        $clock $corner $count $worst $worst_pin $::cts_port_window]
    }
  }
  close $out
}
