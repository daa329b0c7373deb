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

# Standard cells of one corner in every Vt, macros last. The macros have a
# typical view only, so both corners read the same one. The kit's second
# SIMPLE RVT FF release (250407) is left out, because every other group and
# the sign-off runs use the 211120 release.
set vt_flavours    {LVT RVT SLVT}
proc corner_liberty {corner} {
  set files {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
      if {[llength $found] == 0} {
        error "settings: no unpacked $group $vt $corner library in $::lib_dir (make unpacks them)"
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $::lib_dir/fakeram_256x128.lib $::lib_dir/fakeram7_256x32.lib
  return $files
}

# Placement times the slow corner alone. The clock tree and later stages
# set timing_corners to {SS FF} before setup, for hold at the fast corner.
if {![info exists timing_corners]} {
  set timing_corners {SS}
}
set liberty_files  [corner_liberty SS]

# Cells that no stage may add. The smallest drives crowd pin access, and
# DFFHQx4 and the asynchronous-reset flop have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7_* *xp*_ASAP7_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
}

# Cells that the repairs after the clock tree may not add. An RVT hold
# buffer costs about 2.7 times at SS what it adds at FF, so hold is
# repaired with LVT buffers alone, which the 1.6 GHz grade showed to leave
# 2 endpoints under 5 ps at FF where the RVT plan left 94 (runs r20, r28).
set repair_dont_use {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}

# SLVT stays out of repair until the capped swap at the end of placement,
# unless a speed grade lets repair use it.
set slvt_cells     {*_ASAP7_75t_SL}
set slvt_cap       0.25
set slvt_in_repair 0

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

# Die height of a fixed outline, empty where the netlist sizes the core
set fixed_die_height   {}

# Vt flavour of every clock gate, empty to keep the one of the netlist
set clock_gate_flavour {}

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

# Macros never abut. Back-to-back columns and stacked macros are kept
# apart, because the router found spacing faults between their
# obstructions and could not reach the pins at the corner of a lower macro
# under its neighbour.
set macro_back_gap     1.008
set macro_stack_gap    1.008

# Keep-out around each macro: wider on the pin edge for pin access and the
# hold buffers at the SRAM inputs.
set halo_pin_side      1.5
set halo_other_side    0.5

# Macro instances are found by these names, each holding the macro as u_macro.
set macro_pattern      {^(u_bank_[ab][0-3]|u_pow_mem|u_ant_mem[0-3])[./]u_macro$}

# The pass-through stages, each fenced into its strip
set pass_west_stage    u_pt_west
set pass_east_stage    u_pt_east

# The strips hold the pass-through stages alone. Without a blockage the
# placer filled them with IFFT and CORDIC logic, whose nets then detoured
# round the SRAM columns: -139.9 ps at SS in the 1.6 GHz grade (run r24)
# and -274.0 ps in the base on the pins of release 3.0 (run r31).
set strip_soft_blockage 1

# Each stage's clock gate stands at the middle of the corridor, or this
# many um below its south end where it is above 0
set pass_gate_below    0

# Data flops of each copy of a stage's clock gate, 0 for one gate
set pass_gate_flops    0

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

# Pins, other than the pass-through's, copied from a DEF. The base takes
# those of release 3.0's abstract, so that it stays a drop-in for it, and a
# grade takes the base's floorplan.
set pin_source         [flow_env PIN_SOURCE flow/release3_pins.def]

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

# Share of the pass-through corridor's height that the M6 supply straps may
# take, each with its spacing on both sides. A VDD and a VSS strap every
# 5.4 um give 24 straps of 0.48 um in 65.5 um, or 17.6%, which leaves about
# 840 of the corridor's 1,023 M6 tracks for the 513 pass-through bits.
set corridor_supply_share 0.20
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

# Spare cells, a group about every 30 by 22 um and groups beside the ring node and
# its registers, the sequencer and the report path. There is no 2:1 mux in
# the library, so the group's AO22 and an inverter serve as one. Gates are
# LVT, for changes on clk_core paths, and flops RVT like most of the
# design's. The tie-low cell of each group ties every spare input.
set spare_pitch_x      30.0
set spare_pitch_y      22.0
set spare_margin       2.0
set spare_unit_spacing 6.0
set spare_tie_low      TIELOx1_ASAP7_75t_L
set spare_group {
  {ff     SDFHx1_ASAP7_75t_R  2}
  {inv    INVx1_ASAP7_75t_L   2}
  {buf    BUFx2_ASAP7_75t_L   1}
  {nand2  NAND2x1_ASAP7_75t_L 2}
  {nor2   NOR2x1_ASAP7_75t_L  2}
  {aoi21  AOI21x1_ASAP7_75t_L 1}
  {oai21  OAI21x1_ASAP7_75t_L 1}
  {aoi22  AOI22x1_ASAP7_75t_L 1}
  {ao22   AO22x1_ASAP7_75t_L  1}
  {tiehi  TIEHIx1_ASAP7_75t_L 1}
}
set spare_units {
  r clk_ring {u_ring_node u_ring_regs} 6
  m clk_core {u_ctrl}                  1
  p clk_core {u_report}                1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, so insertion delay and its spread between corners stay
# small. The root drives the trunk from the south-edge pin.
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer     M5

# Port registers must lie within 30 ps of the mean arrival at every corner.
# A tree bounded at 10 ps spread its registers over +-5 ps of the mean at
# both corners by the timer (20 ps gave +-8), so routing keeps the rest.
set cts_max_skew       10
set cts_port_window    30

# About 20 flop clock pins and 30 um of M5 keep a BUFx4 leaf under the
# 60 ps clock-pin slew at TT with room for the routed wire.
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_max_slew         50

# Buffer of each pass-through stage's clock gate alone, empty for none
set pass_gate_clock_buffer {}

# A clock buffer above port registers, or a pass-through gate's buffer,
# whose input wire crosses the SRAM band at the corridor's heights is tried
# on the nearest tree nets without an SRAM between, of about the same
# arrival (ps), and kept where its port registers lie nearest the flop mean
# (flow/cts.tcl).
set clock_detour_repair      1
set pass_gate_candidates     6
set pass_gate_arrival_window 30

# Longest clock wire between two tree cells in um, empty for the tree
# builder's own, and whether it may copy clock gates
set cts_buffer_distance {}
set cts_clone_gates     0

# SRAM clocks: a buffer at the tap on the register tree, which drives the
# wire, and the wrapper's macro clock gate at the SRAM pin, placed this far
# out past the pin-side keep-out. The gate drives the 25 fF pin in 35 ps at
# SS as this cell, where the synthesized ICGx1 RVT took 171 ps and ICGx2
# RVT clocked the SRAMs 17 to 87 ps after their registers (first layout of
# this release).
set sram_tap_buffer    BUFx12f_ASAP7_75t_L
set sram_gate_cell     ICGx8DC_ASAP7_75t_L
set sram_buffer_offset 2.5

# Hold is repaired at FF to 10 ps over zero. Extracted parasitics moved
# fast-corner hold by up to 6 ps against the placement estimate.
set hold_margin        10

# Extra hold repaired at the scan inputs in the shift session only, for the
# reference register that sign-off picks one corner at a time
set scan_in_hold_margin 25

# Scan shift constraints, for hold repair of the chains
set shift_sdc_file     [flow_env SHIFT_SDC_FILE constraints/srspm_shift.sdc]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's global routing capacity held back for the detailed
# router. M6 is the only layer that runs east-west over the macro band and
# carries few pins or vias, so it keeps 10% back. Holding back more of M6
# over the pass-through corridor in one routing of all nets (50%, 30% and
# 10% of its tracks were tried) overflowed 22,729, 8,870 and 269 gcell
# edges at the antenna buffers and the east strip. detail_route.tcl keeps
# the corridor instead by routing the pass-through first and the rest
# around it (run r07).
set grt_layer_adjustments {
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.10
  M7 0.25
}

# Signal nets with more loads than this are cut into groups behind buffers
# before global routing
set split_fanout       40
set split_buffer       BUFx4_ASAP7_75t_R

set rcx_rules          $platform_dir/rcx_patterns.rules

# Slew and load repaired on the extracted routed database, in percent of
# the limits, as at placement
set eco_slew_margin    10
set eco_cap_margin     10

# Hold at FF is mended on the extracted parasitics by one buffer ahead of
# each endpoint under the margin whose setup at SS has room for it. Sign-off
# read the pass-through inputs about 2 ps and the SRAM inputs about 10 ps
# below the flow, so the margins cover that, and 3 ps more, since a margin
# of 5 ps left 94 endpoints under 5 ps at FF in the base (run r20). A
# further round, up to eco_rounds, runs where a slew, load, hold or setup
# miss remains.
set eco_hold_margin       8
set eco_macro_hold_margin 14
set eco_hold_setup_room   60
set eco_hold_buffer       BUFx2_ASAP7_75t_L
set eco_rounds            3

# A deeper miss takes a chain of those buffers in one round, one for each
# eco_hold_buffer_delay ps of the miss (a BUFx2 LVT adds about 10 ps at FF
# into one pin), up to eco_hold_chain.
set eco_hold_buffer_delay 9
set eco_hold_chain        4

# The routing of each round holds every net that it did not change, so that
# the router's repairs leave their wires as they were.
set eco_hold_unchanged_nets 1

# Port registers clocked more than this many ps after the flop mean at SS
# on the extracted parasitics get the strongest clock buffers on their own
# branch (flow/eco.tcl), 5 ps inside the window.
set eco_port_late [expr {$cts_port_window - 5}]

# Setup is repaired on the extracted parasitics too, first by threshold
# swaps, which keep the footprint and the wires, then by sizing. The
# routed wires left power accumulation paths 26 ps short at SS in the first
# layout of release 4.0, against +12 ps at the clock tree stage.
set eco_setup_moves       {vt_swap size}
set eco_setup_margin      5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Filler of every Vt, because each row segment takes the implant of the
# cells beside it
set fill_cells         {}
foreach tag {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own settings, by stage, replace the ones above.
set grade_settings [flow_env FLOW_GRADE ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
