# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set design         srspm
set platform_dir   [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set flow_dir       [flow_env FLOW_DIR build/flow]
set lib_dir        [flow_env LIB_DIR $flow_dir/lib]
set netlist        [flow_env NETLIST $flow_dir/synth/srspm.v]
set sdc_file       [flow_env SDC_FILE constraints/srspm_func.sdc]

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list \
                     $platform_dir/lef/fakeram_256x128.lef \
                     $platform_dir/lef/fakeram7_256x32.lef]

# Slow corner only: the timing of this flow is closed at SS, and hold at FF
# is left to the clock tree stage.
set vt_flavours    {LVT RVT SLVT}
set liberty_files  {}
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    if {[llength $found] != 1} {
      error "settings: no unpacked $group $vt library in $lib_dir (make unpacks them)"
    }
    lappend liberty_files {*}$found
  }
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# Cells that no stage may add. The smallest drives crowd pin access, and
# DFFHQx4 and the asynchronous-reset flop have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7_* *xp*_ASAP7_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
}

# SLVT stays out of repair until the capped swap at the end of placement.
set slvt_cells     {*_ASAP7_75t_SL}
set slvt_cap       0.25

set signal_layers  M2-M7
set clock_layers   M4-M7
set top_signal     M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site               asap7sc7p5t
set target_util        0.62
set aspect             2.0
set core_margin        2.16

# Growth from the synthesized netlist to the placed one, on top of the exact
# growth of the scan swap: repair buffers, sizing and the clock tree.
set area_allowance     0.10
set util_tolerance     0.03

# Macros stand on the M4 and M5 track grid, so their pins are on tracks.
set row_height         0.27
set macro_grid         0.048

# Macro band from west to east. Widths in um, at the plan's core width;
# the gaps scale with the core that the netlist needs.
#   strip  : west strip (pass-through stage 1)
#   banks  : column of two transform banks, pins east (MY) or west (R0)
#   channel: channel between two facing pin edges
set band_plan {
  {gap     west_strip    10.0}
  {column  {u_bank_a0 u_bank_b0} MY}
  {gap     bank_channel0 12.0}
  {column  {u_bank_a1 u_bank_b1} R0}
  {column  {u_bank_a2 u_bank_b2} MY}
  {gap     bank_channel1 12.0}
  {column  {u_bank_a3 u_bank_b3} R0}
  {gap     power_channel 11.0}
  {column  {u_pow_mem}           R0}
  {column  {u_ant_mem0}          MY}
  {gap     lane_channel0 34.0}
  {column  {u_ant_mem1}          R0}
  {gap     stream_gap    16.0}
  {column  {u_ant_mem2}          MY}
  {gap     lane_channel1 34.0}
  {column  {u_ant_mem3}          R0}
  {gap     east_strip    10.0}
}

# Keep-out around each macro: wider on the pin edge for pin access and the
# hold buffers at the SRAM inputs.
set halo_pin_side      1.5
set halo_other_side    0.5

# Macro instances are found by these names, each holding the macro as u_macro.
set macro_pattern      {^(u_bank_[ab][0-3]|u_pow_mem|u_ant_mem[0-3])[./]u_macro$}

# The pass-through stages, each fenced into its strip
set pass_west_stage    u_pt_west
set pass_east_stage    u_pt_east

# Welltaps
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pass-through runs east-west on M6 over the macro band, two tracks a
# bit, in a corridor centred on the band.
set pass_layer         M6
set pass_pitch_tracks  2
set edge_hor_layer     M4
set edge_ver_layer     M5

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set sram_m5_pitch      2.7
set sram_m5_offset     0.6
set m7_width           0.288
set m7_spacing         0.096
set m7_pitch           10.8
set m8_width           0.48
set m8_spacing         0.32
set m8_pitch           10.8
set m9_width           0.48
set m9_spacing         0.32
set m9_pitch           10.8

# M7 carries straps too, because pdngen builds no stack from M6 to M8
# without them. Cut pitches keep the via arrays above M6 within the deck's
# spacing (V6 and V7 45 nm, V8 57 nm).
set v67_cut_pitch      0.08
set v8_cut_pitch       0.1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.58
set setup_margin       0.0
set slew_margin        10
set cap_margin         10
