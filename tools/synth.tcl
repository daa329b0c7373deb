# ============================================================================
# synth.tcl  Synthesis of srspm for gatesyn
# ============================================================================
#
# gatesyn tools/synth.tcl TOP FILELIST SDC OUT_DIR THREADS LIB...
# The Liberty files come in order: standard cells first, macros last.

lassign $argv top filelist sdc out_dir threads
set libs [lrange $argv 5 end]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty {*}$libs

# DFFHQx4 and the Q-output flops of the falling edge have no scan twin, and
# the asynchronous-reset flop has none either, so plain flops map to the
# DFFHQN family, whose twins are SDFH. Scan flops and clock gates come only
# from the RTL and the scan pass. The smallest drives are left out, as in
# the kit's own flow, to ease pin access.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# A speed grade bars more cells, such as a whole Vt flavour.
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and keep their polarity, so the
# sign-off equivalence and RTL checks can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_dir [file dirname [file normalize $filelist]]
set handle [open $filelist]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $handle

read_rtl -top $top {*}$sources
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instances of the RTL. Keep every one, also those whose
# enable is constant in some build.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cell_usage.txt
report_design_area             > $out_dir/area.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/srspm.v
