# ============================================================================
# srspm_func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

# clk_core period of the speed grade, 709.2 ps unless CORE_PERIOD_PS is set
set core_period 709.2
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set ring_period 10000.0

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set core_setup_uncertainty [expr {ceil(0.3 * $core_period - 1e-6) / 10.0}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  8.0  [get_clocks clk_core]

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold  8.0   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is low in functional operation, so every scan mux selects D
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports pt_out_*]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the clock tree is built.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# SRS stream in
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 280.0 $stream_in
set_input_delay  {*}$core_outside -min 0.0   $stream_in
set_output_delay {*}$core_outside -max 280.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0   [get_ports s_axis_tready]

# Reports out
set report_out [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 320.0 $report_out
set_output_delay {*}$core_outside -min 0.0   $report_out
set_input_delay  {*}$core_outside -max 320.0 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0   [get_ports m_axis_tready]

# Pass-through bus
set_input_delay  {*}$core_outside -max 390.0 [get_ports pt_in_*]
set_input_delay  {*}$core_outside -min 0.0   [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 390.0 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0.0   [get_ports pt_out_*]

# Register ring
set ring_in [get_ports {ring_in_data* ring_in_valid ring_node_id*}]
set ring_out [get_ports {ring_out_data* ring_out_valid}]
set_input_delay  {*}$ring_outside -max 4000.0 $ring_in
set_input_delay  {*}$ring_outside -min 0.0    $ring_in
set_output_delay {*}$ring_outside -max 4000.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0    $ring_out

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The resets are asynchronous at the pins and enter only the reset
# synchronizers, so they get a one-period bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clk_core and clk_ring are asynchronous. Every crossing passes a
# synchronizer or a handshake whose data is held stable while the request
# crosses, so its delay is bounded by one clk_core period and hold is not
# checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The chain pins carry data only while scan_en is high, which the shift
# mode times. Here the tester holds them, so they get a one-period bound
# without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
