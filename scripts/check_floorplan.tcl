# ============================================================================
# check_floorplan.tcl
# Placed lane against its floorplan and scan targets
# ============================================================================

# Targets (doc/floorplan.rst)
# Placed lane: the routed goal of 54% less the 4.8 points that the tree,
# hold and repair buffers added from placement to route on run L13
# (doc/floorplan.rst, section 2), within one point
set target_utilization {0.482 0.502}
set target_die_area   {15900 16600}
set target_aspect      4.0
set target_channel     10.0
set target_halo        2.0
set target_edge        right
set target_pin_layer   M4
set target_top_layer   M5
set target_chains      4
set target_access      10.0

set failures 0

proc report { item ok detail } {
  global failures
  puts [format "%-14s %-5s %s" $item [expr { $ok ? "PASS" : "FAIL" }] $detail]
  if { !$ok } {
    incr failures
  }
}

# ============================================================================
# Settings
# ============================================================================

set settings [dict create]
set config [open $::env(LANE_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc level { layer_name } {
  global tech
  return [[$tech findLayer $layer_name] getRoutingLevel]
}

# ============================================================================
# Utilization
# ============================================================================

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { $used / $core_area }]
lassign $target_utilization low high
report utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% of the core (%.1f%% to %.1f%%)" [expr { 100 * $utilization }] [expr { 100 * $low }] [expr { 100 * $high }]]

# ============================================================================
# Block outline
# ============================================================================

# The top's core is four lanes, two channels and the center wide and one
# lane high, on whole sites and rows, with one row above and below
set top_settings [dict create]
set config [open $::env(TOP_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set top_settings $name $value
  }
}
close $config
set channel     [dict get $top_settings CHANNEL_WIDTH]
set center      [dict get $top_settings CENTER_WIDTH]
set lane_width  [expr { double([$die dx]) / $dbu }]
set lane_height [expr { double([$die dy]) / $dbu }]
set top_width   [expr { int((4 * $lane_width + 2 * $channel + $center) / 0.054 + 0.999) * 0.054 }]
set top_height  [expr { int(($lane_height + 0.048) / 0.27 + 0.999) * 0.27 + 0.54 }]
set aspect      [expr { $top_width / $top_height }]
set lane_area   [expr { $lane_width * $lane_height }]
lassign $target_die_area low high
report lane_outline [expr { $lane_area >= $low && $lane_area <= $high }] \
  [format "%.3f x %.3f um, %.0f um2 (%.0f to %.0f)" $lane_width $lane_height $lane_area $low $high]
report aspect [expr { abs($aspect / $target_aspect - 1.0) <= 0.02 }] \
  [format "block %.3f x %.3f um, %.3f:1 (%.0f:1 within 2%%)" $top_width $top_height $aspect $target_aspect]
report channels [expr { $channel <= $target_channel }] "CHANNEL_WIDTH $channel um (at most $target_channel um)"

# ============================================================================
# Macros: halos, orientation and pin edges
# ============================================================================

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
report halo_setting [expr { $halo_x >= $target_halo && $halo_y >= $target_halo }] \
  "MACRO_ROWS_HALO_X $halo_x, MACRO_ROWS_HALO_Y $halo_y (at least $target_halo um)"

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0  [expr { [$box xMin] - round($halo_x * $dbu) }]
  set y0  [expr { [$box yMin] - round($halo_y * $dbu) }]
  set x1  [expr { [$box xMax] + round($halo_x * $dbu) }]
  set y1  [expr { [$box yMax] + round($halo_y * $dbu) }]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      incr intruders
    }
  }
}
report halos [expr { $intruders == 0 }] "$intruders cells inside the macro halos"

set faults {}
foreach macro $macros {
  set name   [$macro getName]
  set box    [$macro getBBox]
  set orient [$macro getOrient]
  if { $orient ni {R0 MY} } {
    lappend faults "$name is $orient"
    continue
  }

  # Kit memories have their pins on the west edge in R0 and on the east in MY.
  set depth [expr { round($target_access * $dbu) }]
  if { $orient eq "R0" } {
    set access [list [expr { [$box xMin] - $depth }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set access [list [$box xMax] [$box yMin] [expr { [$box xMax] + $depth }] [$box yMax]]
  }
  lassign $access ax0 ay0 ax1 ay1
  if { $ax0 < [$core xMin] || $ax1 > [$core xMax] } {
    lappend faults "$name faces the core edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { $other ne $macro && [$obox xMin] < $ax1 && [$obox xMax] > $ax0 && [$obox yMin] < $ay1 && [$obox yMax] > $ay0 } {
      lappend faults "$name faces [$other getName]"
    }
  }
}
report orientation [expr { [llength $faults] == 0 }] \
  [expr { [llength $faults] ? [join $faults "; "] : "[llength $macros] macros in R0 or MY, pin edges facing open core" }]

# ============================================================================
# Pins
# ============================================================================

set edge_setting [dict get $settings LANE_PIN_EDGE]
report pin_setting [expr { $edge_setting eq $target_edge }] "LANE_PIN_EDGE $edge_setting (target $target_edge)"

set edge_x [expr { $target_edge eq "right" ? [$die xMax] : [$die xMin] }]
set off_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { ([$box xMin] != $edge_x && [$box xMax] != $edge_x) || [[$box getTechLayer] getName] ne $target_pin_layer } {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
report pins [expr { [llength $off_edge] == 0 }] \
  "[expr { $signal_pins - [llength [lsort -unique $off_edge]] }] of $signal_pins signal pins on the $target_edge edge in $target_pin_layer"

# ============================================================================
# Scan chains
# ============================================================================

# Scan inputs and scan outputs reached from a net, through repair buffers.
proc scan_stops { net } {
  set stops   {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend stops [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set chains   0
set stitched 0
set breaks   {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while { 1 } {
    set stops [scan_stops $net]
    if { [llength $stops] != 1 } {
      lappend breaks "chain $chain breaks after $length flops ([llength $stops] successors)"
      break
    }
    lassign [lindex $stops 0] kind stop
    if { $kind eq "port" } {
      if { $stop ne "scan_out\[$chain\]" } {
        lappend breaks "chain $chain ends at $stop"
      } elseif { $length > 0 } {
        incr chains
      }
      break
    }
    incr length
    set net [[$stop findITerm QN] getNet]
  }
  incr stitched $length
}
report chains [expr { $chains == $target_chains && [llength $breaks] == 0 && $stitched == $scan_flops }] \
  "$chains chains of $target_chains, $stitched of $scan_flops scan flops stitched[expr { [llength $breaks] ? "; [join $breaks {; }]" : "" }]"

# ============================================================================
# Routing layers
# ============================================================================

set top_setting [dict get $settings MAX_ROUTING_LAYER]
set io_layers   [list [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set settings_ok [expr { [level $top_setting] <= [level $target_top_layer] }]
foreach layer $io_layers {
  set settings_ok [expr { $settings_ok && [level $layer] <= [level $target_top_layer] }]
}
report layer_setting $settings_ok "MAX_ROUTING_LAYER $top_setting, pin layers $io_layers (at most $target_top_layer)"

set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [level $target_top_layer] } {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set layer [$box getTechLayer]
      } elseif { [$box getTechVia] ne "NULL" } {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if { [$layer getRoutingLevel] > [level $target_top_layer] } {
        lappend above "grid [$net getName] on [$layer getName]"
      }
    }
  }
}
set above [lsort -unique $above]
report layers [expr { [llength $above] == 0 }] \
  [expr { [llength $above] ? [join [lrange $above 0 4] "; "] : "no pin or grid shape above $target_top_layer" }]

# ============================================================================
# Verdict
# ============================================================================

if { $failures } {
  puts "check_floorplan: $failures of the checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
