# ============================================================================
# cts_post.tcl
# Top: lanes and bucket table onto the clock, chains by leaf, constraints
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
source [file join [file dirname [info script]] .. common scan_order.tcl]
source [file join [file dirname [info script]] lane_clock.tcl]

attach_memory_clocks
split_wide_leaves $::env(CLOCK_LEAF_SPAN)
split_crowded_parents $::env(CLOCK_PARENT_LOADS)

# Port budgets count from the mean clock arrival, which exists only now.
# Timing is repaired at global route, on routed parasitics.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lanes fed apart from the register tree, the tree delayed at its root,
# the lane pins aligned (lane_clock.tcl). Each step is measured on legal
# placement, since legalizing moved the first run's delay buffers by up to
# 60 ps of wire.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set lane_master [[ord::get_db] findMaster fps_lane]
set reach [list [expr { int([ord::dbu_to_microns [$lane_master getWidth]]) + 20 }] 30]
proc legalize_clock { reach } {
  detailed_placement -max_displacement $reach
  estimate_parasitics -placement
}

# The lane's port-register insertion, from the lane that the top is built on
set insertion_file $::env(LANE_PORT_INSERTION_FILE)
if { ![file readable $insertion_file] } {
  utl::error FLW 875 "No lane port-register insertion at $insertion_file."
}
source $insertion_file
if { ![info exists lane_port_insertion_ps] || ![string is double -strict $lane_port_insertion_ps] } {
  utl::error FLW 876 "$insertion_file sets no lane_port_insertion_ps."
}
puts [format "Lane port registers' mean clock arrival at SS: %.1f ps (%s)" $lane_port_insertion_ps $insertion_file]

# The far lanes' feed wires, each a straight M6 run of about 125 um across
# the near lane, read about 90 ps in the placement estimate and 32.1 ps
# (u_lane0) and 47.7 ps (u_lane3) on routed top T23 with its extracted
# parasitics, midway between early and late, at SS and FF alike. The
# rounds take these routed delays for the far wires (lane_pin_arrival).
set ::lane_far_wire_ps [dict create u_lane0 32.1 u_lane3 47.7]

set root [feed_lane_clocks]
align_lane_clocks $root $lane_port_insertion_ps [list legalize_clock $reach]
report_lane_clocks $lane_port_insertion_ps

# Chains in order of clock leaf. Run T3, stitched by location only, left
# 1,985 scan inputs short of hold at global route.
set block [ord::get_db_block]
set sinks {}
for { set chain 16 } { $chain < 20 } { incr chain } {
  set gate [$block findInst "scan_gate_out$chain"]
  if { $gate eq "NULL" } {
    utl::error FLW 874 "No output gate on chain $chain."
  }
  lappend sinks [$gate findITerm A]
}
restitch_by_leaf $block $sinks

# The chains' ports get a buffer each: the output gates and the fabric
# chain's input gate met the ports directly on run T4.
for { set chain 16 } { $chain < 20 } { incr chain } {
  buffer_scan_out $block "scan_out\[$chain\]" BUFx4_ASAP7_75t_L
  buffer_scan_in $block "scan_in\[$chain\]" BUFx4_ASAP7_75t_L
}

global_connect
# The far lanes' feed buffers sit at clock pins beside a full channel, so
# any cell may move across a channel as far as a lane width.
legalize_clock $reach
report_lane_clocks $lane_port_insertion_ps

report_clock_skew
report_worst_slack -max
report_worst_slack -min
