# ============================================================================
# clock_leaves.tcl
# Wide leaves of the built clock tree split between buffers of their own
# ============================================================================

# The tree builder cuts a clock gate's sparse registers into leaves by
# count, so a leaf can span 40 um or more. On the first routed lane such
# leaves had 55 ps of wire delay and 166 ps of slew at the far registers,
# against a clock-pin slew limit of 60 ps at TT. Split at a half perimeter
# of 30 um, the routed lane of run L8 still had 41 pins over, on leaves of
# 34 to 54 um that had too few registers to split or had spread out in
# repair (63 to 108 ps). A leaf whose registers span more than a half
# perimeter of max_span is cut in two along its longer side, again until
# every part fits or holds one register; each further part gets a copy of
# the leaf buffer on the same input net, at the part's centre.

proc leaf_sinks_span { sinks } {
  set x0 {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    if { $x0 eq "" } {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr { min($x0, $x) }]
    set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]
    set y1 [expr { max($y1, $y) }]
  }
  return [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
}

# Pins halved at their median along the longer side of their bounding box
proc halve_pins { pins } {
  lassign [leaf_sinks_span $pins] dx dy
  set keyed {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    lappend keyed [list $iterm [expr { $dx >= $dy ? $x : $y }]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half  [expr { [llength $keyed] / 2 }]
  set low   {}
  set high  {}
  foreach entry [lrange $keyed 0 [expr { $half - 1 }]] { lappend low [lindex $entry 0] }
  foreach entry [lrange $keyed $half end] { lappend high [lindex $entry 0] }
  return [list $low $high]
}

proc split_sinks { sinks limit } {
  lassign [leaf_sinks_span $sinks] dx dy
  if { $dx + $dy <= $limit || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  lassign [halve_pins $sinks] low high
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

# Leaf: a buffer whose output feeds only the CLK pins of registers and
# clock gates (the kit's name for both), none of them a buffer or a macro,
# beside the tree builder's dummy loads (clkload*), which stay on the leaf
# buffer
proc leaf_sinks { inst } {
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { [$master isBlock] || [string match BUF* [$master getName]] \
           || [[$iterm getMTerm] getName] ne "CLK" } {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Each part of a buffer's loads gets a copy of the buffer on the same input
# net, named with suffix and a count, at the part's centre. Returns the
# number of copies.
proc copy_buffer_for_parts { inst parts suffix } {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach part $parts {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix$index"]
    set net  [odb::dbNet_create $block "[[[$inst findITerm Y] getNet] getName]$suffix$index"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    set sx 0
    set sy 0
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] - x y
      incr sx $x
      incr sy $y
    }
    $copy setLocation [expr { $sx / [llength $part] }] [expr { $sy / [llength $part] }]
    $copy setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Mean location of pins, {x y} in database units
proc pins_centre { pins } {
  set sx 0
  set sy 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    incr sx $x
    incr sy $y
  }
  return [list [expr { $sx / [llength $pins] }] [expr { $sy / [llength $pins] }]]
}

# A buffer moves to x y, and the tree builder's dummy loads on its output
# (clkload*) move beside it
proc move_with_dummy_loads { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if { [string match clkload* [$load getName]] } {
      $load setLocation $x $y
      $load setPlacementStatus PLACED
    }
  }
}

# Every leaf buffer, and then every buffer that feeds only other tree
# buffers, moves to the centre of its loads when it stands more than
# max_offset_um from it (Manhattan distance). The tree builder placed
# some buffers far from their loads, and the splits leave each original
# where the whole leaf or net had its centre: on the rebuilt L9 (run L9r)
# a parent drove leaf buffers up to 43 um away and made one leaf 110 ps
# late at FF, which missed hold by 45 ps; on trial L11 a leaf buffer stood
# 33 um from its 13 registers, which read 105 ps of clock slew at TT.
proc centre_clock_buffers { max_offset_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_offset_um]
  set moved 0
  foreach kind {leaf parent} {
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set loads [expr { $kind eq "leaf" ? [leaf_sinks $inst] : [parent_loads $inst] }]
      if { [llength $loads] == 0 } {
        continue
      }
      lassign [pins_centre $loads] x y
      lassign [[$inst findITerm Y] getAvgXY] - bx by
      if { abs($bx - $x) + abs($by - $y) <= $limit } {
        continue
      }
      move_with_dummy_loads $inst $x $y
      incr moved
    }
  }
  utl::info FLW 864 "Clock buffers moved to the centre of their loads: $moved."
}

proc split_wide_leaves { max_span_um } {
  set block  [ord::get_db_block]
  set limit  [ord::microns_to_dbu $max_span_um]
  set leaves 0
  set added  0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set sinks [leaf_sinks $inst]
    if { [llength $sinks] == 0 } {
      continue
    }
    set parts [split_sinks $sinks $limit]
    if { [llength $parts] < 2 } {
      continue
    }
    incr leaves
    incr added [copy_buffer_for_parts $inst [lrange $parts 1 end] _split]
  }
  utl::info FLW 860 "Clock leaves wider than $max_span_um um split: $leaves, with $added added buffers."
}

# ============================================================================
# Crowded parents
# ============================================================================

# Every further part of a split leaf hangs a BUFx24 input on the leaf's
# parent net. On run L9 one parent net of a clock gate's tree drove 23
# leaf buffers over 113 um, and its far inputs reached 0.34 ns of slew at
# FF against a limit of 0.32 (31 pins, with a neighbour net of 23 loads
# over 109 um just under it). A tree buffer whose output feeds only other
# buffers' inputs, more than max_loads of them, is split like a leaf: its
# loads are halved along the longer side until each part holds at most
# max_loads, and each further part gets a copy of the buffer on the same
# input net at the part's centre. The tree builder's dummy loads stay on
# the buffer. Every register keeps the same number of
# buffers between it and the root. The copies land on the parent's input
# net, which can then be crowded itself (a gated root net of run S10 grew
# to 14 loads and 0.35 ns of slew at FF), so the split repeats up the tree.
proc parent_loads { inst } {
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] } {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] \
           || [[$iterm getMTerm] getName] ne "A" } {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc split_by_count { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  lassign [halve_pins $loads] low high
  return [concat [split_by_count $low $limit] [split_by_count $high $limit]]
}

proc split_crowded_parents { max_loads } {
  set block [ord::get_db_block]
  set split 0
  set added 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set parents {}
    foreach inst [$block getInsts] {
      if { [string match BUF* [[$inst getMaster] getName]] \
             && [llength [parent_loads $inst]] > $max_loads } {
        lappend parents $inst
      }
    }
    if { [llength $parents] == 0 } {
      break
    }
    foreach inst $parents {
      set parts [split_by_count [parent_loads $inst] $max_loads]
      incr added [copy_buffer_for_parts $inst [lrange $parts 1 end] _part$pass]
    }
    incr split [llength $parents]
  }
  utl::info FLW 863 "Clock tree nets with more than $max_loads buffer loads split: $split, with $added added buffers."
}

# ============================================================================
# Clock buffers on the supply straps
# ============================================================================

# The tree's buffers switch every cycle and draw the most current. Where
# one stands at the end of a row beside a macro, the row's rails are fed
# from one strap side only: on run L8 the lane's worst static drops (0.68%
# on VDD and 0.74% on VSS, against 0.6%) were all within 2 um of the row
# starts east of a point memory, at the tree's BUFx24 cells. Each tree
# buffer is therefore centred on the nearest pair of M5 straps before
# legalization. On run S10 three BUFx24 within 8 by 3 um read 0.97% on
# VSS, so a pair takes no second buffer within 2.16 um (eight rows) of
# another; the next pair serves instead. On run L15 the worst drops (0.76%
# on VDD) were at tree buffers that the later legalizations had moved
# 2.4 um off their straps, so a buffer on its straps is made FIRM.
proc m5_strap_centers { } {
  set block   [ord::get_db_block]
  set centers {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX] } {
          lappend centers [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
  }
  return [lsort -integer -unique $centers]
}

# Row spans {x_lo x_hi} that cover height y
proc row_spans_at { y } {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] } {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# The row that holds point x y, or NULL
proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  return NULL
}

proc overlaps_fixed { block x y width height } {
  foreach other [$block getInsts] {
    if { ![$other isFixed] } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y } {
      return 1
    }
  }
  return 0
}

proc clock_buffers_on_straps { } {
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
  set moved 0
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_memory_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set middle [expr { $x + $width / 2 }]
    set spans  [row_spans_at [expr { $y + [[$inst getMaster] getHeight] / 2 }]]
    # The nearest strap pair over a row, with the whole cell on the row
    # and a cell width clear of the row's ends
    set best ""
    foreach candidate $middles {
      set left [expr { $candidate - $width / 2 }]
      set inside 0
      foreach span $spans {
        lassign $span lo hi
        if { $left >= $lo + $width && $left + 2 * $width <= $hi } {
          set inside 1
        }
      }
      set crowded 0
      if { [dict exists $taken $candidate] } {
        foreach other [dict get $taken $candidate] {
          if { abs($other - $y) < [ord::microns_to_dbu 2.16] } {
            set crowded 1
          }
        }
      }
      if { $inside && !$crowded && ($best eq "" || abs($candidate - $middle) < abs($best - $middle)) } {
        set best $candidate
      }
    }
    if { $best eq "" || abs($best - $middle) > [ord::microns_to_dbu 6.0] } {
      continue
    }
    set row [row_at [expr { $best - $width / 2 }] [expr { $y + [[$inst getMaster] getHeight] / 2 }]]
    if { $row eq "NULL" } {
      continue
    }
    set origin [[$row getBBox] xMin]
    set site   [[$row getSite] getWidth]
    set left   [expr { $origin + round(double($best - $width / 2 - $origin) / $site) * $site }]
    set bottom [[$row getBBox] yMin]
    if { [overlaps_fixed $block $left $bottom $width [[$inst getMaster] getHeight]] } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    dict lappend taken $best $y
    incr moved
  }
  utl::info FLW 862 "Clock buffers centred on an M5 strap pair: $moved."
}
