# ============================================================================
# scan_chains.tcl
# Chain ordering and wiring procedures
# ============================================================================

# Scan flops as {inst x y} in microns, from a list of instances
proc scan_flop_locations { insts } {
  set flops {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $flops
}

# Flops of one band in columns, alternately up and down each column
proc serpentine { flops westward column } {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr { int(floor([lindex $flop 1] / $column)) }] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } {
    set keys [lreverse $keys]
  }

  set order  {}
  set upward 1
  foreach key $keys {
    set members [lsort -real -index 2 [dict get $columns $key]]
    if { !$upward } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr { !$upward }]
  }
  return $order
}

# Out across the lower half of a band and back across the upper half, so
# both ends of the chain stay near the scan pins
proc band_order { band outbound column } {
  set half [expr { [llength $band] / 2 }]
  return [concat \
    [serpentine [lrange $band 0 [expr { $half - 1 }]] $outbound $column] \
    [serpentine [lrange $band $half end] [expr { !$outbound }] $column]]
}

# Net of an input port, made when the port reads nothing yet
proc scan_in_net { block port_name } {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 847 "No port $port_name."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# SI of each flop from the port or the previous QN; returns the last net
proc stitch_chain { block net order name } {
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${name}_[$inst getName]"]
      $output connect $net
    }
  }
  return $net
}

# The RTL ties unused scan outputs low, so the tie goes once the port has
# moved to the chain's last net.
proc connect_scan_out { block port_name net } {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 843 "No port $port_name."
  }
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if { $tied eq "NULL" || [llength [$tied getBTerms]] != 0 } {
    return
  }
  set drivers {}
  set loads   0
  foreach iterm [$tied getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
  }
}
