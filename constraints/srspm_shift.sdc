# ============================================================================
# srspm_shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

set shift_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]

create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold  8.0   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is high for the whole shift, so every scan mux selects SI and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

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

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Scan chains
# Chains 0 to 14 shift on clk_core and chain 15 on clk_ring, so no chain
# crosses a domain.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 4000.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0    $core_scan_in
set_output_delay {*}$core_outside -max 4000.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0    $core_scan_out
set_input_delay  {*}$ring_outside -max 4000.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0.0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The two clocks stay asynchronous in shift. No chain crosses between them,
# and the functional crossings are held by scan_en, so what is left is
# bounded by one shift period without a hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The tester holds the functional ports still while the chains shift, so
# they are bounded by one shift period without a hold check.
set functional_in  [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready pt_in_* ring_in_* ring_node_id*}]
set functional_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid pt_out_* ring_out_*}]
set_max_delay $shift_period -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in
set_max_delay $shift_period -ignore_clock_latency -to $functional_out
set_false_path -hold -to $functional_out
