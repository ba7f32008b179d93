# ============================================================================
# clock_straps.tcl
# Lane: tree buffers onto the M5 strap pairs, on their own row or another
# ============================================================================
#
# Uses m5_strap_centers and overlaps_fixed of flow/common/clock_leaves.tcl,
# which the lane's CTS stage sources first. This step takes the place of
# clock_buffers_on_straps there (kept there unchanged, since the top's CTS
# stage hashes that file), whose comment gives the history up to run L15.

# Each row segment as {x_lo y_lo x_hi y_hi row}, once per call
proc row_boxes { } {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
  }
  return $boxes
}

# On run S14 the lane's worst VDD drop (0.602%) was at the tree's root
# buffer, left at the start of a row segment 2.5 um from its strap pair:
# the nearest pair already held a buffer one row away, and the next pair
# along the row was more than 6 um off. A buffer may therefore also take
# another row at a pair, up to 16 rows up or down, and the buffers are
# served largest first, so that the widest drivers get the nearest pairs.
# The cost of a place is its Manhattan distance from the buffer's own, at
# most 6 um. Static analyses of the tree database with S14's instance
# powers (estimates, not sign-off runs): 0.67% VDD and 0.53% VSS with the
# root left at the row end (run L18), 0.41% and 0.36% with this step.
proc clock_buffers_on_strap_rows { } {
  set block   [ord::get_db_block]
  set centers [m5_strap_centers]
  if { [llength $centers] == 0 } {
    utl::error FLW 861 "No M5 supply straps found."
  }
  # Straps come in VDD-VSS pairs 0.192 um apart: the pairs' middles
  set middles {}
  for { set i 0 } { $i < [llength $centers] } { incr i } {
    set here [lindex $centers $i]
    set next [lindex $centers [expr { $i + 1 }]]
    if { $next ne "" && $next - $here < [ord::microns_to_dbu 0.5] } {
      lappend middles [expr { ($here + $next) / 2 }]
      incr i
    } else {
      lappend middles $here
    }
  }
  set boxes     [row_boxes]
  set max_cost  [ord::microns_to_dbu 6.0]
  set max_dy    [ord::microns_to_dbu 4.32]
  set min_apart [ord::microns_to_dbu 2.16]
  # Tree buffers, widest first, then by name (lsort is a stable merge sort)
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_memory_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    lappend buffers [list [[$inst getMaster] getWidth] [$inst getName] $inst]
  }
  set buffers [lsort -index 1 -ascii $buffers]
  set buffers [lsort -index 0 -integer -decreasing $buffers]
  set moved   0
  set other_row 0
  set left_out  0
  set taken   [dict create]
  foreach entry $buffers {
    set inst   [lindex $entry 2]
    lassign [$inst getLocation] x y
    set width  [lindex $entry 0]
    set height [[$inst getMaster] getHeight]
    set middle [expr { $x + $width / 2 }]
    # A buffer that the tree left off the rows (over a macro's halo) is
    # measured from the nearest end of a row segment at its height, where
    # legalization would put it: on run L18 the root stood 5 um inside a
    # point memory's halo and was legalized to the start of a row.
    set nearest ""
    foreach box $boxes {
      lassign $box lo bottom hi top
      if { $bottom <= $y && $y < $top } {
        set inside [expr { min(max($middle, $lo + $width / 2), $hi - $width / 2) }]
        if { $nearest eq "" || abs($inside - $middle) < abs($nearest - $middle) } {
          set nearest $inside
        }
      }
    }
    if { $nearest ne "" } {
      set middle $nearest
    }
    # Every place at a strap pair on a row near the buffer's own, with the
    # whole cell on the row and a cell width clear of the row's ends
    set places {}
    foreach candidate $middles {
      set dx [expr { abs($candidate - $middle) }]
      if { $dx > $max_cost } {
        continue
      }
      set left [expr { $candidate - $width / 2 }]
      foreach box $boxes {
        lassign $box lo bottom hi top row
        set dy [expr { abs($bottom - $y) }]
        if { $dy > $max_dy || $dx + $dy > $max_cost || $top - $bottom < $height } {
          continue
        }
        if { $left < $lo + $width || $left + 2 * $width > $hi } {
          continue
        }
        set crowded 0
        if { [dict exists $taken $candidate] } {
          foreach other [dict get $taken $candidate] {
            if { abs($other - $bottom) < $min_apart } {
              set crowded 1
              break
            }
          }
        }
        if { !$crowded } {
          lappend places [list [expr { $dx + $dy }] $candidate $row $dy]
        }
      }
    }
    foreach place [lsort -index 0 -integer $places] {
      lassign $place cost candidate row dy
      set origin [[$row getBBox] xMin]
      set site   [[$row getSite] getWidth]
      set left   [expr { $origin + round(double($candidate - $width / 2 - $origin) / $site) * $site }]
      set bottom [[$row getBBox] yMin]
      if { [overlaps_fixed $block $left $bottom $width $height] } {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      dict lappend taken $candidate $bottom
      incr moved
      if { $dy > 0 } {
        incr other_row
      }
      break
    }
    if { ![string equal [$inst getPlacementStatus] FIRM] } {
      incr left_out
    }
  }
  utl::info FLW 862 "Clock buffers centred on an M5 strap pair: $moved, of which $other_row on another row;\
    $left_out with no free place within 6 um."
}
