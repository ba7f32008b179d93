# ============================================================================
# pins.tcl
# Fixed pin positions of the top, over the center
# ============================================================================

# The lanes cover M1 to M5 along both short edges and most of the long
# edges, so every port sits on a long edge over the center. Each signal
# pin has a fixed position, so that a new netlist does not move it: left
# to place_pins within a span, in_data moved by 76.8 um on run T23. The
# positions are those of the integration notes (Sampler Integration Notes,
# section 3): M5 shapes of 0.024 x 0.084 um on the die edge, centred on the
# 0.096 um M5 track grid. place_pins then finds no pin left to place.

source [file join [file dirname [info script]] util.tcl]

set ::pin_pitch 0.096
set ::pin_size {0.024 0.084}

# Pins at the pitch from a first centre, in the order given
proc pin_row { first names } {
  set row {}
  set index 0
  foreach name $names {
    lappend row $name [expr { $first + $index * $::pin_pitch }]
    incr index
  }
  return $row
}

proc bus_names { bus width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# North edge: input stream and the fabric clock
set north [concat \
  [pin_row 320.940 [bus_names in_data 64]] \
  [list fab_rst_n 328.140 in_valid 330.444 in_ready 332.748 fab_clk 335.052]]

# South edge: sample stream, core clock, reset, scan and memory BIST
set south [concat \
  [pin_row 241.356 {scan_out[4] scan_in[6] scan_out[6] scan_in[7] scan_in[4] scan_out[2]
    scan_out[5] scan_out[1] scan_in[2] scan_in[1] scan_in[3] scan_out[3] scan_out[7] scan_in[5]
    scan_out[0] scan_in[0] clk scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    test_mode}] \
  [list scan_out[18] 267.372 scan_out[19] 268.332 scan_out[16] 268.524 scan_out[17] 270.252] \
  [list mbist_start 284.364 mbist_done 287.628 mbist_fail 290.892] \
  [pin_row 318.156 [bus_names out_data 64]] \
  [list out_valid 325.932 out_ready 327.084 rst_n 328.236] \
  [pin_row 337.836 {scan_in[10] scan_out[9] scan_out[8] scan_out[15] scan_out[14] scan_out[13]
    scan_out[12] scan_out[11] scan_out[10] scan_in[15] scan_in[14] scan_in[13] scan_in[12]
    scan_in[8] scan_in[9] scan_in[11]}]]

# Every signal port has one position, inside the center span and on track
lassign [center_span] center_lo center_hi
set die    [[ord::get_db_block] getDieArea]
set die_hi [ord::dbu_to_microns [$die yMax]]
set placed {}
foreach {edge plan y} [list north $north [expr { $die_hi - 0.042 }] south $south 0.042] {
  foreach {name x} $plan {
    if { $name in $placed } {
      utl::error FLW 880 "Pin $name has two positions."
    }
    if { $x < $center_lo || $x > $center_hi } {
      utl::error FLW 881 "Pin $name at $x um lies outside the center span $center_lo to $center_hi um."
    }
    set track [expr { ($x - 0.012) / $::pin_pitch }]
    if { abs($track - round($track)) > 1e-6 } {
      utl::error FLW 882 "Pin $name at $x um is off the M5 track grid."
    }
    if { [get_ports -quiet $name] eq "" } {
      utl::error FLW 883 "Pin plan names $name, which is not a port."
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $::pin_size
    lappend placed $name
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name ni $placed && $name ni {VDD VSS} } {
    utl::error FLW 884 "Port $name has no position in the pin plan."
  }
}
puts "Pins placed from the plan: [llength $placed]"
