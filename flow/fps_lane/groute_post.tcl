# ============================================================================
# groute_post.tcl
# Lane global route: port registers balanced again on routed estimates
# ============================================================================

# The tree stage balances the port registers on placement parasitics, and
# routing then moved a whole leaf: on run S17 (lane L21) the registers of
# clkbuf_leaf_31_clk_regs, ds_base_q[*] among them, were 1.2 ps early on
# placement parasitics and 55.2 ps late at FF in sign-off, against 47.15.
# Its leaf net routes on M2 and M3 and its parent net runs 31 um to it.
# The global route's estimate of the same database (L21, 5_1_grt) read
# those registers 32.4 to 50.3 ps late, so the balance runs again here on
# the global route, before the guides go to detailed routing. Moved
# registers and new delay buffers are routed incrementally, and timing is
# repaired once more on the new tree, since a register brought to the mean
# changes the setup and hold of the paths through it.
#
# On L21's global route, a trial of this balance with a target of 25 ps
# added 17 delay buffers and moved 224 registers; with 35 ps it added 4
# and moved 44, and left the port registers -34.0 to +0.6 ps from the
# mean on the global route's estimate.

source [file join [file dirname [info script]] port_balance.tcl]

set ::port_balance_parasitics global_routing
global_route -start_incremental
estimate_parasitics -global_routing
balance_port_registers $::env(PORT_SKEW_TARGET_GRT) 65 15 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_balance.rpt

# Every estimate leaves the estimator watching the database, so the
# balance's edits mark their nets as changed, and only a placement
# estimate clears those marks; a global-route estimate keeps them. The
# repair refuses such a state (EST-0104, on the first two runs of L22),
# so a placement estimate goes first. As in the flow's own global route
# stage, the repair runs outside the router's incremental mode, and the
# cells it moved are routed after.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_repair.rpt

estimate_parasitics -global_routing
set names [port_register_names]
set offsets [port_offsets $names]
set low 0
set high 0
dict for {name range} $offsets {
  lassign $range early late
  set low  [expr { min($low, $early) }]
  set high [expr { max($high, $late) }]
}
utl::info FLW 913 [format "Port registers on the global route: %d registers, %.1f to %+.1f ps from the mean." \
  [dict size $offsets] $low $high]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
