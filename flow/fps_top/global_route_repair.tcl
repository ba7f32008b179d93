# ============================================================================
# global_route_repair.tcl
# Repair on routed parasitics, legalized across a lane
# ============================================================================

# Long-wire repeaters on the far lanes' nets land over the near lane or in
# a channel, which have no rows. The stock stage legalizes within 27 um
# only and stops with DPL-0036, so its repair is skipped and done here with
# the reach of a lane and a channel. The stock route that follows is the
# one reported.
set reach [list $::env(LANE_REACH) 30]

proc legalize { reach } {
  global_route -start_incremental
  detailed_placement -max_displacement $reach
  global_route -end_incremental
}

global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

estimate_parasitics -global_routing
repair_design_helper
legalize $reach

# ============================================================================
# Setup and hold
# ============================================================================

# TOP_REPAIR_HOLD = 0 repairs setup only. The first top tree left about
# 8,000 scan inputs short of hold across the skew between neighbouring
# chain flops, and buffering them stalled (WNS -79 ps after 6,000 passes).
estimate_parasitics -global_routing
if { $::env(TOP_REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
legalize $reach

# A second round on the legalized placement. On run T17 the repair ended
# at hold +15.0 ps and setup +9.6 ps on the global route's estimate, and
# legalizing its 2,746 hold buffers (moves of up to 65.6 um) left hold at
# -7.5 ps (u_join.write_data[61] into a table memory) and setup at -1.6
# ps. On T16 the same step left -3.9 ps of hold, and sign-off read -1.3
# ps after the threshold swaps, which cannot slow a path of RVT cells.
estimate_parasitics -global_routing
if { $::env(TOP_REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
legalize $reach
