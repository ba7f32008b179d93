# ============================================================================
# cts_post.tcl
# Top: bucket table onto the tree, lane clocks aligned, constraints again
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]

attach_memory_clocks

# Port budgets count from the mean clock arrival, which exists only now.
# Timing is repaired at global route, on routed parasitics.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Lane clock alignment
# ============================================================================

# The tree builder balances the top's registers against the longest path
# of the lanes' clock trees, which leaves them later than the lanes' port
# registers (by 130 ps in the first run, 8,293 hold misses). Each lane's
# clock pin is delayed by a buffer chain until the lane's port registers,
# LANE_PORT_INSERTION_PS behind the pin at SS, meet the mean of the top's
# core registers.
proc mean_register_latency { } {
  set sum   0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match u_lane* $name] || [string match *u_macro* $name] } {
      continue
    }
    set clocks  [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  return [expr { $sum / $count }]
}

set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set target       [expr { [mean_register_latency] - $::env(LANE_PORT_INSERTION_PS) }]
puts [format "Lane clock pins aimed at %.1f ps" $target]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fps_lane" } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_name  "[$inst getName]/clk"
  set stages    0
  while { [get_property [get_pins $pin_name] arrival_max_rise] < $target - 8.0 && $stages < 16 } {
    set net    [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_[$inst getName]_$stages"]
    set output [odb::dbNet_create $block "clkdelay_net_[$inst getName]_$stages"]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$clock_pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stages
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, clock pin at %.1f ps" [$inst getName] $stages \
    [get_property [get_pins $pin_name] arrival_max_rise]]
}

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The delay buffers sit at the lanes' clock pins, which have no rows, so
# they may move across a channel as far as a lane width.
set lane_master [[ord::get_db] findMaster fps_lane]
detailed_placement -max_displacement [list [expr { int([ord::dbu_to_microns [$lane_master getWidth]]) + 20 }] 30]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
