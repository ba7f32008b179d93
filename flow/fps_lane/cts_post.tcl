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

# Nets of more than 80 loads are split here, on placement parasitics,
# and the new buffers are sized below. On run S15 (lane L19) one
# BUFx10 net of 101 loads over 23 um (place3332) read 0.3517 ns against
# 0.32 at FF, 0.309 ns on S14: its slew rested on how the detailed route
# ran. Split by the repair at global route instead (run L20), it got a
# BUFx2 for 80 loads, which that single pass did not size: 0.532 ns.
set_max_fanout 80 [current_design]
repair_design -slew_margin 20
estimate_parasitics -placement

# In a trial of this step on the lane's placement, the repair left one
# new buffer, a BUFx3 SLVT for 80 loads, at 176 ps on placement
# parasitics. Each buffer that the split added takes the smallest size
# that keeps its loads under 120 ps there: place3332's net passed the
# repair at global route, which aims under 0.208 ns, and routed at
# 0.3395 ns at SS, 1.63 times as much.
proc worst_load_slew_ps { inst } {
  set worst 0
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      set worst [expr { max($worst, [sta::time_ui_sta $slew] * 1e12) }]
    }
  }
  return $worst
}
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fanout* [$inst getName]] || [$inst isFixed] } {
    continue
  }
  foreach size {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    if { [worst_load_slew_ps $inst] <= 120.0 } {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    incr sized
  }
  utl::info FLW 879 [format "%s: %s, loads at %.1f ps." [$inst getName] [[$inst getMaster] getName] \
    [worst_load_slew_ps $inst]]
}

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
