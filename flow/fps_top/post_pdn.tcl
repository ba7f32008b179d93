# ============================================================================
# post_pdn.tcl
# Supply checks and M8/M9 strap map after the grid
# ============================================================================

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]

# ============================================================================
# Supply
# ============================================================================

check_supply $::env(REPORTS_DIR)/2_4_floorplan_pdn_supply -floorplanning

# ============================================================================
# Lane supply pins
# ============================================================================

# The lane's abstract cuts each supply strap into pieces, one for each top
# M6 strap of its net, centred on it (flow/fps_lane/abstract_pins.tcl). The
# grid must put an M5 to M6 array of the net inside every piece and none
# across a cut. A piece is a master pin box, placed by the instance's
# origin and orientation (R0 or MY).
proc lane_pin_pieces { inst net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set box [$inst getBBox]
  set pieces {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] ne $net } continue
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        if { [[$geom getTechLayer] getName] ne "M5" } continue
        if { [$inst getOrient] eq "MY" } {
          set x_lo [expr { [$box xMin] + $width - [$geom xMax] }]
          set x_hi [expr { [$box xMin] + $width - [$geom xMin] }]
        } else {
          set x_lo [expr { [$box xMin] + [$geom xMin] }]
          set x_hi [expr { [$box xMin] + [$geom xMax] }]
        }
        lappend pieces [list $x_lo [expr { [$box yMin] + [$geom yMin] }] \
                             $x_hi [expr { [$box yMin] + [$geom yMax] }]]
      }
    }
  }
  return $pieces
}

proc m5_m6_vias { net } {
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } continue
      set via [$sbox getBlockVia]
      if { $via eq "NULL" || $via eq "" } { set via [$sbox getTechVia] }
      if { [[$via getBottomLayer] getName] ne "M5" } continue
      lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $vias
}

proc check_lane_pin_pieces { } {
  set errors 0
  set total 0
  foreach net {VDD VSS} {
    set vias [m5_m6_vias $net]
    foreach inst [lane_instances] {
      set pieces [lane_pin_pieces $inst $net]
      set count [lrepeat [llength $pieces] 0]
      foreach via $vias {
        lassign $via vx_lo vy_lo vx_hi vy_hi
        set cx [expr { ($vx_lo + $vx_hi) / 2 }]
        set cy [expr { ($vy_lo + $vy_hi) / 2 }]
        set i 0
        foreach piece $pieces {
          lassign $piece x_lo y_lo x_hi y_hi
          if { $cx >= $x_lo && $cx <= $x_hi && $cy >= $y_lo && $cy <= $y_hi } {
            lset count $i [expr { [lindex $count $i] + 1 }]
            if { $vy_lo < $y_lo || $vy_hi > $y_hi } {
              utl::warn FLW 880 "[$inst getName] $net: an M5-M6 array at\
                ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) crosses a cut of its pin."
              incr errors
            }
          }
          incr i
        }
      }
      set empty [llength [lsearch -all -exact $count 0]]
      if { $empty > 0 } {
        utl::warn FLW 881 "[$inst getName] $net: $empty of [llength $pieces] pin pieces have no M5-M6 array."
        incr errors $empty
      }
      incr total [llength $pieces]
    }
  }
  if { $errors > 0 } {
    utl::error FLW 882 "Lane supply pins: $errors faults in $total pieces."
  }
  utl::info FLW 883 "Lane supply pins: each of $total pieces has an M5-M6 array of its own net."
}

check_lane_pin_pieces

# ============================================================================
# Strap map for the bump script
# ============================================================================

proc box_json { box } {
  return [format {[%.3f, %.3f, %.3f, %.3f]} \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set straps {}
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    set boxes {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer } {
          lappend boxes [box_json $sbox]
        }
      }
    }
    lappend straps "\"$name $layer\": \[[join $boxes {, }]\]"
  }
}

set regions {}
foreach inst [lane_instances] {
  lappend regions "\"[$inst getName]\": [box_json [$inst getBBox]]"
}
lassign [center_span] center_lo center_hi
set die [$block getDieArea]
lappend regions [format {"center": [%.3f, %.3f, %.3f, %.3f]} $center_lo \
  [ord::dbu_to_microns [$die yMin]] $center_hi [ord::dbu_to_microns [$die yMax]]]

set file [open $::env(RESULTS_DIR)/2_4_floorplan_pdn.straps.json w]
puts $file "{"
puts $file "  \"die\": [box_json $die],"
puts $file "  \"regions\": {[join $regions {, }]},"
puts $file "  \"straps\": {\n    [join $straps ",\n    "]\n  }"
puts $file "}"
close $file
