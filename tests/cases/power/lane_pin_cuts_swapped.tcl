# ============================================================================
# lane_pin_cuts_swapped.tcl
# Bad input of the top grid's lane pin check: cuts under the own net's straps
# ============================================================================

# Reads the top after its grid, cuts the lane master's supply pins again
# with the nets' phases swapped (each VDD piece then ends under a VDD M6
# strap), and runs the grid stage's checks on it. The lane pin check must
# stop with FLW-0882. Run from the project root:
#
#   openroad -no_init -exit tests/cases/power/lane_pin_cuts_swapped.tcl
#
# The strap map and supply report go to build/power/bad/lane_pins.

set results build/fps_top/results/asap7/fps_top/base
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fps_lane" } { set master [$inst getMaster]; break }
}

# Swapped phases: VDD cut at 4.05 um + k * 5.4 um, VSS at 1.35 um + k * 5.4 um
set phases [dict create VDD 4.05 VSS 1.35]
set recut 0
foreach mterm [$master getMTerms] {
  set net [$mterm getName]
  if { ![dict exists $phases $net] } continue
  set phase [dict get $phases $net]
  foreach mpin [$mterm getMPins] {
    set boxes {}
    foreach geom [$mpin getGeometry] {
      lappend boxes [list [$geom getTechLayer] [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
    }
    # Join the pieces of each strap again, then cut at the swapped phase
    set straps [dict create]
    foreach item $boxes {
      lassign $item layer x_lo y_lo x_hi y_hi
      set key [list [$layer getName] $x_lo $x_hi]
      if { [dict exists $straps $key] } {
        lassign [dict get $straps $key] lo hi
        dict set straps $key [list [expr { min($lo, $y_lo) }] [expr { max($hi, $y_hi) }]]
      } else {
        dict set straps $key [list $y_lo $y_hi]
      }
    }
    foreach geom [$mpin getGeometry] { odb::dbBox_destroy $geom }
    dict for {key span} $straps {
      lassign $key layer_name x_lo x_hi
      lassign $span y_lo y_hi
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set ends [list $y_lo]
      for { set k 0 } { ($phase + $k * 5.4) * $dbu < $y_hi } { incr k } {
        set cut [expr { int(round(($phase + $k * 5.4) * $dbu)) }]
        if { $cut - 3000 > $y_lo && $cut + 3000 < $y_hi } { lappend ends $cut }
      }
      lappend ends $y_hi
      for { set i 0 } { $i + 1 < [llength $ends] } { incr i } {
        odb::dbBox_create $mpin $layer $x_lo [lindex $ends $i] $x_hi [lindex $ends [expr { $i + 1 }]]
        incr recut
      }
    }
  }
}
puts "lane master supply pins cut again at swapped phases: $recut pieces"

file mkdir build/power/bad/lane_pins
set ::env(REPORTS_DIR) build/power/bad/lane_pins
set ::env(RESULTS_DIR) build/power/bad/lane_pins
source flow/fps_top/post_pdn.tcl
