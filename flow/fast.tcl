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

# The strips hold the pass-through stages alone. Without a blockage the
# placer filled them with IFFT and CORDIC logic, whose nets then detoured
# round the SRAM columns (-139.9 ps at SS, run r24).
set strip_soft_blockage 1

# The west stage's clock gate stands alone in its strip. Split into four
# copies of 128 flops (run r26), the copies' shallow trees clocked
# u_pt_west.valid_q 44.8 ps after the mean at SS, over the 31.25 ps port
# register bar (run r27). The single gate instead gets an LVT buffer of its
# own beside it before the tree is built, which the tree builder balances
# like the gate, so that the valid flop and the data flops stay on one
# balanced tree (+12.4 ps setup and +6.2 ps hold in the flow, run r26).
set pass_gate_flops        0
set west_gate_clock_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setup_margin 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The routed wires leave some lane multipliers and power accumulation
# paths short (-22.8 ps at SS, run r24), so the routing ECO repairs setup
# on the extracted parasitics, first by threshold swaps, which keep the
# wires, then by sizing, whose nets are routed again.
set eco_setup_moves  {vt_swap size}
set eco_setup_margin 5

# An RVT hold buffer costs about 2.7 times at SS what it adds at FF, and at
# the pass-through inputs that cost is taken from a 216 ps port budget. The
# repairs after the clock tree therefore add no RVT buffer, and the routing
# ECO's hold buffer is LVT, held back where setup has less than 30 ps of
# room (run r26).
set repair_dont_use     {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}
set eco_hold_buffer     BUFx2_ASAP7_75t_L
set eco_hold_setup_room 30
