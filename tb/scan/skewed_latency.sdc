# ============================================================================
# skewed_latency.sdc  One late port register per clock, for a trial (ps)
# ============================================================================

# Read after the functional constraints with ideal clocks. The port skew
# check must reject both registers.
set_clock_latency 45.0 [get_pins {u_pt_west.valid_q$_DFF_P_/CLK}]
set_clock_latency 60.0 [get_pins {u_ring_node.addr_q\[0\]$_DFFE_PP_/CLK}]
