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

# The west stage's clock gate stands alone in its strip. Split into four
# copies of 128 flops (run r26), the copies' shallow trees clocked
# u_pt_west.valid_q 44.8 ps after the mean at SS, over the 31.25 ps port
# register bar (run r27). The single gate instead gets an LVT buffer of its
# own beside it before the tree is built, which the tree builder balances
# like the gate, so that the valid flop and the data flops stay on one
# balanced tree (+12.4 ps setup and +6.2 ps hold in the flow, run r26).
# The east stage's gate gets one too, since a distant leaf clocked its
# output registers 85 ps late (run r31).
set pass_gate_flops        0
set pass_gate_clock_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setup_margin 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The routing ECO's LVT hold buffer (flow/settings.tcl) is held back where
# setup has less than 30 ps of room, since the pass-through inputs' hold
# buffers are paid from a 216 ps port budget (run r26).
set eco_hold_setup_room 30
