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
