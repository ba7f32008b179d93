# ============================================================================
# cts_post.tcl
# Lane: memories onto the tree, constraints again, timing repair
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
source [file join [file dirname [info script]] clock_straps.tcl]
source [file join [file dirname [info script]] .. common scan_order.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

attach_memory_clocks
split_wide_leaves $::env(CLOCK_LEAF_SPAN)
split_crowded_parents $::env(CLOCK_PARENT_LOADS)
centre_clock_buffers 5
clock_buffers_on_strap_rows

# Scan outputs get their port buffers, and the chains are put in order of
# clock leaf now that the leaves exist. Run L7, stitched by location only,
# met 2,143 hold misses at global route, the worst on a scan input fed
# from a register on another leaf.
set block [ord::get_db_block]
set sinks {}
for { set chain 0 } { $chain < $::env(LANE_SCAN_CHAINS) } { incr chain } {
  lappend sinks [buffer_scan_out $block "scan_out\[$chain\]" BUFx4_ASAP7_75t_L]
}
restitch_by_leaf $block $sinks
global_connect

# The port budgets count from the mean clock arrival at the registers,
# which exists only now that the tree is built. SDC_FILE is unset in this
# stage, so the path comes under a name of the project's own.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
balance_port_registers $::env(PORT_SKEW_TARGET) 65 15 4
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] hold_padding.tcl]
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
stop_on_unconstrained_endpoints
