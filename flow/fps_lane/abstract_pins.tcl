# ============================================================================
# abstract_pins.tcl
# Lane supply pins of the abstract, one piece for each top M6 crossing
# ============================================================================

# Sourced by flow/common/views.tcl before the abstract is written, in the
# views session only: the lane's database, GDS and its own sign-off keep
# the whole straps as pins.
#
# The lane's supply pins are its M5 straps, each 136 um long. OpenROAD's
# analyze_power_grid, which the top's IR check runs, draws a block's current
# at the centre of each of its pin shapes. With whole straps, each lane
# copy's 61.7 mW (run S5) entered the top's grid at 20 points a net on one
# line across the lane's middle, and reached them along 0.12 um M5 from the
# V5 arrays nearest that line: the top read 3.27% on VDD and 5.82% on VSS
# (run T7bS). In the lane, the current enters each strap at every V5 array
# under a top M6 strap of its net, every 5.4 um, and spreads from there to
# the rails within 2.7 um. The abstract therefore cuts each strap into
# pieces, one for each M6 crossing of its net and centred on it, so that the
# analysis draws the current where it enters. The M5 run of up to 2.7 um
# from an array to the rails then counts at neither level (about 0.5 mV at
# the lane's mean current per piece).
#
# The top's M6 straps (flow/fps_top/pdn.tcl) have their centres 1.35 um
# (VSS) and 4.05 um (VDD) above the top's core edge and repeat every 5.4 um,
# and each lane stands on that core edge. In lane coordinates, a VDD piece
# therefore ends under a VSS strap (1.35 um + k * 5.4 um) and a VSS piece
# under a VDD strap (4.05 um + k * 5.4 um), 2.7 um from the nearest array
# of its own net. A cut is made only where both pieces hold a whole M6
# strap of their net. The top's grid stage checks that every piece has an
# array of its own and that none crosses a cut (flow/fps_top/post_pdn.tcl).

set abstract_pin_pitch   5.4
set abstract_pin_cuts    [dict create VDD 1.35 VSS 4.05]
set abstract_pin_m6_half 0.144

proc cut_supply_pins { pitch cuts m6_half } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pieces 0
  foreach net [dict keys $cuts] {
    set phase [dict get $cuts $net]
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
        foreach item $boxes {
          lassign $item layer x_lo y_lo x_hi y_hi
          set lo [expr { double($y_lo) / $dbu }]
          set hi [expr { double($y_hi) / $dbu }]
          set ends [list $y_lo]
          for { set k [expr { int(floor(($lo - $phase) / $pitch)) }] } \
              { $phase + $k * $pitch < $hi } { incr k } {
            set cut [expr { $phase + $k * $pitch }]
            if { $cut - $pitch / 2 - $m6_half >= $lo && $cut + $pitch / 2 + $m6_half <= $hi } {
              lappend ends [expr { int(round($cut * $dbu)) }]
            }
          }
          lappend ends $y_hi
          for { set i 0 } { $i + 1 < [llength $ends] } { incr i } {
            odb::dbBox_create $bpin $layer $x_lo [lindex $ends $i] $x_hi [lindex $ends [expr { $i + 1 }]]
            incr pieces
          }
        }
      }
    }
  }
  utl::info FLW 870 "Abstract supply pins: $pieces pieces."
  return $pieces
}

cut_supply_pins $abstract_pin_pitch $abstract_pin_cuts $abstract_pin_m6_half
