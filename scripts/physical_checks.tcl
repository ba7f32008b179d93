# ============================================================================
# physical_checks.tcl
# Threshold mix, lane utilization and lane placement
# ============================================================================

cd [file dirname [file dirname [file normalize [info script]]]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Inputs, final databases unless the environment names others. A run with
# PHYSICAL_DEV=1 is a development run and never passes.
set lane_odb    [setting PHYSICAL_LANE_ODB build/fps_lane/results/asap7/fps_lane/base/6_final.odb]
set top_odb     [setting PHYSICAL_TOP_ODB  build/fps_top/results/asap7/fps_top/base/6_final.odb]
set development [expr { [setting PHYSICAL_DEV 0] eq "1" }]

# Limits
set slvt_limit        0.32
# Routed lane: cells with tree, hold and repair buffers, taps and macros
# over the core, filler and decap left out, within one point of 54%
set utilization_goal  0.54
set utilization_band  0.01
set channel_limit     10.0

set failures {}

proc fail { message } {
  lappend ::failures $message
}

proc microns { block value } {
  return [expr { double($value) / [$block getDefUnits] }]
}

proc square_microns { block value } {
  return [expr { double($value) / [$block getDefUnits] / [$block getDefUnits] }]
}

proc percent { value } {
  return [format %.1f%% [expr { 100.0 * $value }]]
}

# Each database in its own object, so that both levels are open at once.
proc open_block { path } {
  if { ![file readable $path] } {
    fail "missing database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    fail "cannot read $path: $message"
    return ""
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "no block in $path"
    return ""
  }
  return [$chip getBlock]
}

# Fillers, decaps, taps and end cells have no signal pin and no threshold
# voltage of any consequence, so they are left out of the cell counts.
proc has_signal_pin { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

proc is_tap { master } {
  return [expr { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} }]
}

set lane [open_block $lane_odb]
set top  [open_block $top_odb]

# ============================================================================
# SLVT share
# ============================================================================

# Macros (memories and lanes) have no threshold voltage, and each lane's
# cells count at the lane level.
proc threshold_mix { block } {
  set mix [dict create L 0 R 0 SL 0 other 0 L_area 0 R_area 0 SL_area 0 other_area 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![has_signal_pin $master] } {
      continue
    }
    set flavour other
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr mix $flavour
    dict set mix ${flavour}_area [expr { [dict get $mix ${flavour}_area] + \
      [square_microns $block [expr { wide([$master getWidth]) * [$master getHeight] }]] }]
  }
  return $mix
}

puts ""
puts "SLVT share (limit [percent $slvt_limit] by count and by area; macros, fillers, decaps and taps left out)"
puts [format "%-9s %8s %8s %8s %6s %10s %10s %9s %9s" Level LVT RVT SLVT Other "Area um2" "SLVT um2" "By count" "By area"]
puts [string repeat - 86]
foreach level {fps_lane fps_top} block [list $lane $top] {
  if { $block eq "" } {
    puts [format "%-9s %s" $level "no database"]
    continue
  }
  set mix   [threshold_mix $block]
  set count [expr { [dict get $mix L] + [dict get $mix R] + [dict get $mix SL] + [dict get $mix other] }]
  set area  [expr { [dict get $mix L_area] + [dict get $mix R_area] + [dict get $mix SL_area] + [dict get $mix other_area] }]
  if { $count == 0 } {
    fail "$level has no standard cells"
    continue
  }
  set by_count [expr { double([dict get $mix SL]) / $count }]
  set by_area  [expr { [dict get $mix SL_area] / $area }]
  puts [format "%-9s %8d %8d %8d %6d %10.1f %10.1f %9s %9s" $level \
    [dict get $mix L] [dict get $mix R] [dict get $mix SL] [dict get $mix other] \
    $area [dict get $mix SL_area] [percent $by_count] [percent $by_area]]
  if { $by_count > $slvt_limit || $by_area > $slvt_limit } {
    fail "$level SLVT share [percent $by_count] by count, [percent $by_area] by area"
  }
  if { [dict get $mix other] > 0 } {
    fail "$level has [dict get $mix other] cells of no known threshold voltage"
  }
}

# ============================================================================
# Lane utilization
# ============================================================================

if { $lane ne "" } {
  set core [$lane getCoreArea]
  set core_area [square_microns $lane [expr { wide([$core dx]) * [$core dy] }]]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$lane getInsts] {
    set master [$inst getMaster]
    set area [square_microns $lane [expr { wide([$master getWidth]) * [$master getHeight] }]]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [is_tap $master] } {
      set tap_area [expr { $tap_area + $area }]
    } elseif { [has_signal_pin $master] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set standard_area [expr { $cell_area + $tap_area }]
  set free_area     [expr { $core_area - $macro_area }]
  set utilization   [expr { $standard_area / $free_area }]
  set plain         [expr { ($standard_area + $macro_area) / $core_area }]

  puts ""
  puts "Lane utilization (goal [percent $utilization_goal] within one point, on cells, taps and macros over the core)"
  puts [format "%-44s %12s" Item Value]
  puts [string repeat - 57]
  puts [format "%-44s %12.1f" "Core area, um2" $core_area]
  puts [format "%-44s %12.1f" "Macro area, um2" $macro_area]
  puts [format "%-44s %12.1f" "Standard cells, um2" $cell_area]
  puts [format "%-44s %12.1f" "Tap and end cells, um2" $tap_area]
  puts [format "%-44s %12s" "Cells, taps and macros over core" [percent $plain]]
  puts [format "%-44s %12s" "Cells and taps over core less macros" [percent $utilization]]
  if { abs($plain - $utilization_goal) > $utilization_band } {
    fail "lane utilization [percent $plain] outside [percent [expr { $utilization_goal - $utilization_band }]] to [percent [expr { $utilization_goal + $utilization_band }]]"
  }
}

# ============================================================================
# Lane copies at the top
# ============================================================================

# Edges of the instances and core in microns, as {west south east north}
proc edges { block box } {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

# True when a placement row overlaps the strip, which then belongs to the
# top's logic rather than to a channel.
proc has_rows { block west south east north } {
  foreach row [$block getRows] {
    lassign [edges $block [$row getBBox]] row_west row_south row_east row_north
    if { $row_west < $east && $row_east > $west && $row_south < $north && $row_north > $south } {
      return 1
    }
  }
  return 0
}

if { $top ne "" } {
  set core_edges [edges $top [$top getCoreArea]]
  lassign $core_edges core_west core_south core_east core_north
  set lanes {}
  set others {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "fps_lane" } {
      lappend lanes [list [lindex [edges $top [$inst getBBox]] 0] $inst]
    } elseif { [$master isBlock] } {
      lappend others $inst
    }
  }
  set lanes [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }]

  puts ""
  puts "Lane copies, west to east (channels of at most $channel_limit um; gaps with rows are the center)"
  puts [format "%-8s %-6s %-7s %9s %9s  %-5s %-40s %8s  %s" Instance Orient Status "West um" "South um" Side Neighbour "Gap um" Kind]
  puts [string repeat - 110]
  if { [llength $lanes] != 4 } {
    fail "found [llength $lanes] fps_lane instances at the top, expected 4"
  }

  set expected_names  {u_lane0 u_lane1 u_lane2 u_lane3}
  set expected_orient {R0 R0 MY MY}
  foreach inst $lanes name $expected_names orient $expected_orient {
    if { $inst eq "" } {
      continue
    }
    set label [$inst getName]
    lassign [edges $top [$inst getBBox]] west south east north
    set status [$inst getPlacementStatus]
    if { $label ne $name } {
      fail "$label stands where $name belongs, west to east"
    }
    if { [$inst getOrient] ne $orient } {
      fail "$label is [$inst getOrient], expected $orient"
    }
    if { $status ni {PLACED FIRM LOCKED COVER} } {
      fail "$label is not placed ($status)"
    }
    if { $west < $core_west || $south < $core_south || $east > $core_east || $north > $core_north } {
      fail "$label reaches outside the core"
    }

    # Nearest neighbour on each side: another copy, a top macro or the core edge
    set sides [dict create \
      west  [list "core edge" [expr { $west - $core_west }] $core_west $south $west $north] \
      east  [list "core edge" [expr { $core_east - $east }] $east $south $core_east $north] \
      south [list "core edge" [expr { $south - $core_south }] $west $core_south $east $south] \
      north [list "core edge" [expr { $core_north - $north }] $west $north $east $core_north]]
    foreach other [concat $lanes $others] {
      if { $other eq $inst } {
        continue
      }
      lassign [edges $top [$other getBBox]] other_west other_south other_east other_north
      set across [expr { $other_south < $north && $other_north > $south }]
      set along  [expr { $other_west < $east && $other_east > $west }]
      if { $across && $along } {
        fail "$label overlaps [$other getName]"
        continue
      }
      foreach side {west east south north} {
        switch $side {
          west  { set facing $across; set gap [expr { $west - $other_east }]
                  set strip [list $other_east $south $west $north] }
          east  { set facing $across; set gap [expr { $other_west - $east }]
                  set strip [list $east $south $other_west $north] }
          south { set facing $along;  set gap [expr { $south - $other_north }]
                  set strip [list $west $other_north $east $south] }
          north { set facing $along;  set gap [expr { $other_south - $north }]
                  set strip [list $west $north $east $other_south] }
        }
        if { $facing && $gap >= 0 && $gap < [lindex [dict get $sides $side] 1] } {
          dict set sides $side [concat [list [$other getName] $gap] $strip]
        }
      }
    }

    set columns [list $label [$inst getOrient] $status [format %.3f $west] [format %.3f $south]]
    foreach side {west east south north} {
      lassign [dict get $sides $side] neighbour gap strip_west strip_south strip_east strip_north
      set neighbour [string map {\\ ""} $neighbour]
      set kind [expr { $neighbour eq "core edge" ? "edge" : "channel" }]
      if { $gap > 0.0005 && [has_rows $top $strip_west $strip_south $strip_east $strip_north] } {
        set kind center
      }
      if { $kind ne "center" && $gap > $channel_limit + 0.0005 } {
        fail "$label $side gap of [format %.3f $gap] um to $neighbour"
        set kind "$kind, too wide"
      }
      puts [format "%-8s %-6s %-7s %9s %9s  %-5s %-40s %8.3f  %s" {*}$columns $side $neighbour $gap $kind]
      set columns {"" "" "" "" ""}
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts ""
puts "Lane: $lane_odb"
puts "Top:  $top_odb"
foreach failure $failures {
  puts "Failed: $failure"
}
if { [llength $failures] } {
  puts "PHYSICAL CHECKS FAIL"
  exit 1
}
if { $development } {
  puts "Development run on non-final databases: not a final result."
  puts "PHYSICAL CHECKS PARTIAL"
  exit 2
}
puts "PHYSICAL CHECKS PASS"
exit 0
