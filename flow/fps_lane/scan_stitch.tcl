# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block  [ord::get_db_block]
set chains $::env(LANE_SCAN_CHAINS)
set column 5.0

set scan_insts {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_insts $inst
  }
}
set flops [scan_flop_locations $scan_insts]
if { [llength $flops] < $chains } {
  utl::error FLW 841 "Only [llength $flops] scan flops for $chains chains."
}

# ============================================================================
# Chains
# ============================================================================

# Each chain takes a band of equal flop count, from south to north. It runs
# from the pin edge across the lower half of its band and back across the
# upper half, so both ends stay near the scan pins. Every SDFH inverts from
# SI to QN, so a chain inverts once per flop.
set flops    [lsort -real -index 2 $flops]
set count    [llength $flops]
set outbound [expr { $::env(LANE_PIN_EDGE) eq "right" }]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set band  [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
  set order [band_order $band $outbound $column]
  set net   [stitch_chain $block [scan_in_net $block "scan_in\[$chain\]"] $order $chain]
  connect_scan_out $block "scan_out\[$chain\]" $net
  utl::info FLW 842 "Chain $chain: [llength $order] flops."
}

# ============================================================================
# Checks
# ============================================================================

# Port buffers added in this step have no supply nets until this runs.
global_connect

stop_on_unconstrained_endpoints
stop_on_open_supply_pins
