# ============================================================================
# scan_stitch.tcl
# Top chains stitched by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] .. common scan_chains.tcl]
source [file join [file dirname [info script]] util.tcl]

set block  [ord::get_db_block]
set column 5.0

# Port that clocks a net, through clock gates and buffers
proc clock_source { net } {
  while { 1 } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    clk     { lappend core_flops $inst }
    fab_clk { lappend fabric_flops $inst }
    default { utl::error FLW 844 "[$inst getName] has no clock from a port." }
  }
}
if { [llength $core_flops] < 3 || [llength $fabric_flops] < 1 } {
  utl::error FLW 845 "Too few scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on fab_clk."
}

# ============================================================================
# Chains
# ============================================================================

# The core clock's flops are cut into three bands of equal count from west
# to east, each walked in columns. The fabric clock's flops form chain 19.
# The four lanes' chains reach scan_out[15:0] through the RTL.
set flops [lsort -real -index 1 [scan_flop_locations $core_flops]]
set count [llength $flops]
for { set band 0 } { $band < 3 } { incr band } {
  set chain [expr { 16 + $band }]
  set order [serpentine [lrange $flops [expr { $band * $count / 3 }] [expr { ($band + 1) * $count / 3 - 1 }]] 0 $column]
  set net   [stitch_chain $block [scan_in_net $block "scan_in\[$chain\]"] $order $chain]
  connect_scan_out $block "scan_out\[$chain\]" $net
  utl::info FLW 846 "Chain $chain on clk: [llength $order] flops."
}

set order [serpentine [scan_flop_locations $fabric_flops] 0 $column]
set net   [stitch_chain $block [scan_in_net $block "scan_in\[19\]"] $order 19]
connect_scan_out $block "scan_out\[19\]" $net
utl::info FLW 846 "Chain 19 on fab_clk: [llength $order] flops."

global_connect
