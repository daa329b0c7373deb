# ============================================================================
# fast.tcl  Settings of the 1.6 GHz grade by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Synthesis maps to LVT and SLVT, and repair may use SLVT too. Every stage
# that repairs ends by holding SLVT to its cap.
set slvt_in_repair 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The 1.41 GHz grade's outline, 271.08 x 135.54 um, so that both grades
# take the same place in the SoC
set fixed_die_height 135.54

# The clock gates take SLVT, whose enable setup at SS is 34 to 43 ps
# against 59 to 64 ps in RVT. The west pass-through stage's gate takes its
# enable from pt_in_valid, and its clock arrives ahead of the mean by its
# own local tree, which leaves little of the port's budget.
set clock_gate_flavour SL

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setup_margin 15
