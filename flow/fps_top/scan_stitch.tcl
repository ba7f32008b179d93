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

# AND gate of a chain end with scan_en, placed at a flop of the chain
proc gate_with_enable { block net name flop } {
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set enable [[$block findBTerm scan_en] getNet]
  set gate   [odb::dbInst_create $block $master "scan_gate_$name"]
  set gated  [odb::dbNet_create $block "scan_gated_$name"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[lindex $flop 0] getLocation]
  $gate setPlacementStatus PLACED
  return $gated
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
# The four lanes' chains reach scan_out[15:0] through the RTL. Both ends of
# each chain are gated with scan_en, as the lanes' are in the RTL, so that
# no functional path runs through them.
proc stitch_gated { block chain order } {
  set head [gate_with_enable $block [scan_in_net $block "scan_in\[$chain\]"] in$chain [lindex $order 0]]
  set tail [stitch_chain $block $head $order $chain]
  connect_scan_out $block "scan_out\[$chain\]" [gate_with_enable $block $tail out$chain [lindex $order end]]
}

set flops [lsort -real -index 1 [scan_flop_locations $core_flops]]
set count [llength $flops]
for { set band 0 } { $band < 3 } { incr band } {
  set chain [expr { 16 + $band }]
  set order [serpentine [lrange $flops [expr { $band * $count / 3 }] [expr { ($band + 1) * $count / 3 - 1 }]] 0 $column]
  stitch_gated $block $chain $order
  utl::info FLW 846 "Chain $chain on clk: [llength $order] flops."
}

set order [serpentine [scan_flop_locations $fabric_flops] 0 $column]
stitch_gated $block 19 $order
utl::info FLW 846 "Chain 19 on fab_clk: [llength $order] flops."

global_connect
