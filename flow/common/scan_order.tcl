# ============================================================================
# scan_order.tcl
# Chains put in order of clock leaf once the tree is built, and scan output
# port buffers
# ============================================================================

# Driver of a net, as an instance terminal, or "" for a port or no driver
proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# First driver behind a net that is not a buffer
proc scan_source { net } {
  set driver [scan_net_driver $net]
  while { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [scan_net_driver $net]
  }
  return $driver
}

# Flops of the chain that ends at a net, in shift order, and the net on
# the first flop's scan input
proc trace_chain { sink_net limit } {
  set flops  {}
  set driver [scan_source $sink_net]
  while { $driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]] \
            && [[$driver getMTerm] getName] eq "QN" } {
    set inst [$driver getInst]
    set flops [linsert $flops 0 $inst]
    if { [llength $flops] > $limit } {
      utl::error FLW 848 "The chain into [$sink_net getName] does not end."
    }
    set driver [scan_source [[$inst findITerm SI] getNet]]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 849 "No scan flop drives [$sink_net getName]."
  }
  return [list [[[lindex $flops 0] findITerm SI] getNet] $flops]
}

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest-neighbour walk over points {item x y} from x0 y0
proc nearest_walk { points x0 y0 } {
  set order {}
  while { [llength $points] } {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr { abs([lindex $point 1] - $x0) + abs([lindex $point 2] - $y0) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    lappend order $point
    set points [lreplace $points $best $best]
    lassign $point - x0 y0
  }
  return $order
}

# A chain's flops grouped by the net on their clock pin, so that neighbours
# on a chain share a leaf and the shift path sees no skew but between
# groups. Groups are walked nearest first from the chain's first flop,
# flops inside a group the same way.
proc leaf_order { flops } {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centers {}
  dict for {name members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [flop_center $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set count [llength $members]
    lappend centers [list $name [expr { $sx / $count }] [expr { $sy / $count }]]
  }
  lassign [flop_center [lindex $flops 0]] x y
  set order {}
  foreach group [nearest_walk $centers $x $y] {
    set points {}
    foreach inst [dict get $groups [lindex $group 0]] {
      lappend points [list $inst {*}[flop_center $inst]]
    }
    foreach point [nearest_walk $points $x $y] {
      lappend order [lindex $point 0]
      lassign $point - x y
    }
  }
  return [list $order [dict size $groups]]
}

# Buffers left driving nothing once the scan inputs have moved
proc remove_dangling_buffers { block } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Each chain is given by the terminal its last flop feeds (an instance
# terminal or a port). Members stay on their chain; only the order changes.
proc restitch_by_leaf { block sinks } {
  set limit [llength [$block getInsts]]
  foreach sink $sinks {
    set sink_net [$sink getNet]
    if { $sink_net eq "NULL" } {
      utl::error FLW 850 "A chain end has no net."
    }
    lassign [trace_chain $sink_net $limit] head flops
    lassign [leaf_order $flops] order groups

    set net $head
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    $sink disconnect
    $sink connect $net
    utl::info FLW 851 "Chain into [$sink_net getName]: [llength $order] flops in $groups clock groups."
  }
  utl::info FLW 852 "Buffers left without loads removed: [remove_dangling_buffers $block]."
}

# A buffer between a chain's last net and its output port, at the port.
# The chains are stitched after the flow buffers its ports, so the scan
# outputs would otherwise be driven by a flop that also feeds logic.
proc buffer_scan_out { block port_name master_name } {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 853 "No port $port_name."
  }
  set net    [$port getNet]
  set master [[ord::get_db] findMaster $master_name]
  set name   [regsub -all {[^A-Za-z0-9]} $port_name _]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$name"]
  set output [odb::dbNet_create $block "scan_out_net_$name"]
  $port disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $port connect $output
  set box [lindex [$port getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# A buffer between a scan input port and the logic it feeds, at the port
proc buffer_scan_in { block port_name master_name } {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 854 "No port $port_name."
  }
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set name   [regsub -all {[^A-Za-z0-9]} $port_name _]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$name"]
  set output [odb::dbNet_create $block "scan_in_net_$name"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  return 1
}
