# ============================================================================
# scan.tcl
# ECO 1 scan flops stitched into the top chains
# ============================================================================

# Run through ORFS's run target. Each new scan flop goes into chain 16 to
# 19 just ahead of the nearest chain flop on its own clock leaf, so the
# shift path into it sees the skew that the released order had, and no
# chain changes its last flop.
source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] .. .. .. flow common scan_order.tcl]

set stem $::env(RESULTS_DIR)/$::env(ECO1_INPUT)
read_db $stem.odb
set block [ord::get_db_block]
set added [read_names $stem.added]
set keep_off [expr { [info exists ::env(SCAN_KEEP_OFF)] ? $::env(SCAN_KEEP_OFF) : {} }]

proc chains { block } {
  set members [dict create]
  set limit [llength [$block getInsts]]
  for { set chain 16 } { $chain < 20 } { incr chain } {
    set gate [$block findInst "scan_gate_out$chain"]
    if { $gate eq "NULL" } {
      utl::error FLW 971 "No output gate on chain $chain."
    }
    lassign [trace_chain [[$gate findITerm A] getNet] $limit] head flops
    dict set members $chain $flops
  }
  return $members
}

proc manhattan { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# ============================================================================
# Chains before
# ============================================================================

set before [chains $block]
set chain_of [dict create]
dict for {chain flops} $before {
  foreach inst $flops {
    dict set chain_of $inst $chain
  }
  utl::info FLW 972 "Chain $chain before: [llength $flops] flops."
}

# ============================================================================
# Insertion
# ============================================================================

set stitched 0
foreach name [lsort $added] {
  set inst [$block findInst $name]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]

  # Nearest chain flop on the same leaf, else on any leaf of the chains
  # that the leaf's neighbours are on
  set best ""
  foreach pass {leaf any} {
    set best_distance -1
    foreach other [dict keys $chain_of] {
      if { $pass eq "leaf" && [[$other findITerm CLK] getNet] ne $leaf } {
        continue
      }
      set distance [manhattan $inst $other]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 973 "No chain flop for [$inst getName]."
  }

  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  [$inst findITerm SI] connect $previous
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set chain_of $inst [dict get $chain_of $best]
  incr stitched
  puts [format "%s: chain %d, ahead of %s (%s, %.2f um)" [$inst getName] [dict get $chain_of $best] \
    [$best getName] [expr { $pass eq "leaf" ? "same leaf" : "other leaf" }] \
    [ord::dbu_to_microns [manhattan $inst $best]]]
}

# ============================================================================
# Chains after
# ============================================================================

set after [chains $block]
set total 0
dict for {chain flops} $after {
  set grown [expr { [llength $flops] - [llength [dict get $before $chain]] }]
  incr total $grown
  set last [[lindex $flops end] getName]
  foreach pattern $keep_off {
    foreach inst $flops {
      if { [string match $pattern [$inst getName]] } {
        utl::error FLW 974 "Chain $chain holds [$inst getName], which matches $pattern."
      }
    }
  }
  if { $last ne [[lindex [dict get $before $chain] end] getName] } {
    utl::error FLW 975 "Chain $chain now ends on $last."
  }
  utl::info FLW 976 "Chain $chain after: [llength $flops] flops (+$grown), last $last."
}
if { $total != $stitched } {
  utl::error FLW 977 "Stitched $stitched flops, but the chains grew by $total."
}

set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
file copy -force $stem.added $output.added
file copy -force $stem.removed $output.removed
odb::write_db [ord::get_db] $output.odb
