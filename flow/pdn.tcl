# ============================================================================
# pdn.tcl  Power grid, M1 rails to the M9 mesh
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom_um [expr {[$core yMin] / double($dbu)}]
set core_top_um    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

# The M6 straps cross the pass-through corridor at the grid pitch. Without
# them the rails in the corridor were fed only along the M5 straps from its
# edges, and the static drop reached 6.5% against the 3% limit.
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 2.0}]

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v67_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# Each SRAM gets M5 straps across its M4 supply pins, which reach the core
# grid through the M6 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $flow_dir/pdn_failed_vias.txt
