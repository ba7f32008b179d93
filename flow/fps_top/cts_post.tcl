# ============================================================================
# cts_post.tcl
# Top: bucket table onto the tree, constraints again
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]

attach_memory_clocks

# Port budgets count from the mean clock arrival, which exists only now.
# Timing is repaired at global route, on routed parasitics.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The bucket table's clock buffers have no supply nets until this runs.
global_connect
