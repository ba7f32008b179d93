# ============================================================================
# place.tcl
# ECO 1 placement of the new cells
# ============================================================================

# Run through ORFS's run target. Only the new cells move: every other
# placed cell is locked around the legalizer and set back afterwards.
source [file join [file dirname [info script]] eco_util.tcl]

set stem $::env(RESULTS_DIR)/$::env(ECO1_INPUT)
read_db $stem.odb
set added [read_names $stem.added]

# The routed top is filled, so the fillers go first and come back after
# routing.
remove_fillers

set starts [dict create]
foreach name $added {
  set inst [[ord::get_db_block] findInst $name]
  dict set starts $name [$inst getLocation]
}

# ============================================================================
# Spreading
# ============================================================================

# The cones stage starts each new cell at the mean of its connections, so
# the copies of the loop's compares gather on the sequencer's registers.
# On T20 the 5 um squares there held 0.50 to 0.61 of released cell area
# and 0.19 to 0.27 of new, and the detailed route kept thousands of
# violations there. Each new cell, largest first, keeps its start when
# its square has room below ECO1_SPREAD_DENSITY of cell area, padding
# included, and otherwise goes to the centre of the nearest square that
# has. The legalizer then places it within that square.
set block [ord::get_db_block]
set bin [ord::microns_to_dbu $::env(ECO1_SPREAD_BIN)]
set density $::env(ECO1_SPREAD_DENSITY)
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr { int(ceil(double([$core xMax] - $x0) / $bin)) }]
set ny [expr { int(ceil(double([$core yMax] - $y0) / $bin)) }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free [dict create]
foreach name $added {
  dict set free $name 1
}
array set used {}
foreach inst [$block getInsts] {
  if { [dict exists $free [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set ix0 [expr { max(0, ([$box xMin] - $x0) / $bin) }]
  set ix1 [expr { min($nx - 1, ([$box xMax] - 1 - $x0) / $bin) }]
  set iy0 [expr { max(0, ([$box yMin] - $y0) / $bin) }]
  set iy1 [expr { min($ny - 1, ([$box yMax] - 1 - $y0) / $bin) }]
  for { set ix $ix0 } { $ix <= $ix1 } { incr ix } {
    for { set iy $iy0 } { $iy <= $iy1 } { incr iy } {
      set dx [expr { min([$box xMax], $x0 + ($ix + 1) * $bin) - max([$box xMin], $x0 + $ix * $bin) }]
      set dy [expr { min([$box yMax], $y0 + ($iy + 1) * $bin) - max([$box yMin], $y0 + $iy * $bin) }]
      set key $ix,$iy
      set used($key) [expr { ([info exists used($key)] ? $used($key) : 0.0) + double($dx) * $dy }]
    }
  }
}
set capacity [expr { $density * double($bin) * $bin }]
set order {}
foreach name $added {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lappend order [list $name [expr { double([$master getWidth] + 4 * $site_width) * [$master getHeight] }]]
}
set spread 0
foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $order]] {
  lassign $entry name area
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set sx [expr { min($nx - 1, max(0, ($x - $x0) / $bin)) }]
  set sy [expr { min($ny - 1, max(0, ($y - $y0) / $bin)) }]
  set found {}
  for { set radius 0 } { $radius <= $::env(ECO1_SPREAD_RADIUS) && $found eq {} } { incr radius } {
    set best {}
    for { set dx -$radius } { $dx <= $radius } { incr dx } {
      set rest [expr { $radius - abs($dx) }]
      foreach dy [lsort -unique [list -$rest $rest]] {
        set ix [expr { $sx + $dx }]
        set iy [expr { $sy + $dy }]
        if { $ix < 0 || $iy < 0 || $ix >= $nx || $iy >= $ny } {
          continue
        }
        set key $ix,$iy
        set now [expr { [info exists used($key)] ? $used($key) : 0.0 }]
        if { $now + $area <= $capacity && ($best eq {} || $now < [lindex $best 1]) } {
          set best [list $key $now]
        }
      }
    }
    set found [lindex $best 0]
  }
  if { $found eq {} } {
    utl::error FLW 963 "No square within $::env(ECO1_SPREAD_RADIUS) squares of $name has room."
  }
  set used($found) [expr { ([info exists used($found)] ? $used($found) : 0.0) + $area }]
  if { $found ne "$sx,$sy" } {
    lassign [split $found ,] ix iy
    $inst setLocation [expr { $x0 + $ix * $bin + $bin / 2 }] [expr { $y0 + $iy * $bin + $bin / 2 }]
    incr spread
  }
}
utl::info FLW 964 "New cells moved to a square with room: $spread of [llength $added]."

set locked [lock_others $added]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Two free sites beside each new cell. Packed into the sites next to the
# loop's registers, the new cells left the detailed route thousands of
# violations that it could not clear.
set added_insts [lmap name $added { sta::find_instance $name }]
set_placement_padding -instances $added_insts -left 2 -right 2
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
unlock $locked
check_placement -verbose

# ============================================================================
# Moves
# ============================================================================

set largest 0.0
set total 0.0
foreach name $added {
  lassign [dict get $starts $name] x0 y0
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  set move [ord::dbu_to_microns [expr { abs($x - $x0) + abs($y - $y0) }]]
  set total [expr { $total + $move }]
  set largest [expr { max($largest, $move) }]
}
lassign [compare_with_start $::env(ECO1_START)/6_final.odb] moved resized removed
set fillers [llength [lsearch -all -glob $removed FILLER*]]
utl::info FLW 961 [format "Placed %d new cells, mean move %.2f um, largest %.2f um;\
  released cells moved %d, resized %d, removed %d (%d of them fillers)." \
  [llength $added] [expr { $total / max(1, [llength $added]) }] $largest \
  [llength $moved] [llength $resized] [llength $removed] $fillers]
if { [llength $moved] } {
  utl::error FLW 962 "Released cells moved: [lrange $moved 0 9]."
}

set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
file copy -force $stem.added $output.added
file copy -force $stem.removed $output.removed
odb::write_db [ord::get_db] $output.odb
