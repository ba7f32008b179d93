# ============================================================================
# cones.tcl
# Changed cones copied into the routed top
# ============================================================================

# Run through ORFS's run target. The plan comes from cones.py: new gates
# with their inputs, new registers, and the end points to reconnect.
read_db $::env(ECO1_START)/6_final.odb
source $::env(ECO1_PLAN)

set block     [ord::get_db_block]
set db        [ord::get_db]
set added     {}
set net_count 0

# Names in the database escape the brackets of a generate index
proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 951 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "eco1_net[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

# Net of a plan reference: a port, a pin of a released cell, a pin of a
# new cell, or a tie
proc reference_net { reference } {
  global tie_nets added
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    port {
      set port [$block findBTerm [lindex $reference 1]]
      if { $port eq "NULL" } {
        utl::error FLW 952 "No port [lindex $reference 1]."
      }
      return [$port getNet]
    }
    pin - new {
      set inst [find_inst [lindex $reference 1]]
      if { $inst eq "NULL" } {
        utl::error FLW 953 "No instance [lindex $reference 1] in the database."
      }
      return [output_net $inst [lindex $reference 2]]
    }
    tie {
      set value [lindex $reference 1]
      if { ![info exists tie_nets($value)] } {
        set master [expr { $value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie$value"]
        lappend added $inst
        set tie_nets($value) [output_net $inst [expr { $value ? "H" : "L" }]]
      }
      return $tie_nets($value)
    }
  }
  utl::error FLW 954 "Unknown reference $reference."
}

# ============================================================================
# New cells
# ============================================================================

foreach cell $eco_cells {
  lassign $cell name master_name pin
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 955 "No master $master_name."
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# New registers become scan flops unless they match SCAN_KEEP_OFF, as in
# the release's floorplan. SE and the clock leaf are taken from the
# nearest released register on the same clock once the flop is placed.
set keep_off [expr { [info exists ::env(SCAN_KEEP_OFF)] ? $::env(SCAN_KEEP_OFF) : {} }]
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor
  set scan 1
  foreach pattern $keep_off {
    if { [string match $pattern $name] } {
      set scan 0
    }
  }
  set master [$db findMaster [expr { $scan ? "SDFHx${drive}_ASAP7_75t_$flavor" : $master_name }]]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  lappend new_flops [list $inst $flop]
}

foreach cell $eco_cells {
  lassign $cell name master_name pin connections
  set inst [find_inst $name]
  output_net $inst $pin
  foreach connection $connections {
    lassign $connection cell_pin reference
    if { $reference eq "out" } {
      continue
    }
    [$inst findITerm $cell_pin] connect [reference_net $reference]
  }
}

foreach entry $new_flops {
  lassign $entry inst flop
  [$inst findITerm D] connect [reference_net [lindex $flop 2]]
  output_net $inst QN
}

# ============================================================================
# End points
# ============================================================================

set old_nets {}
set edited {}
foreach edit $eco_edits {
  lassign $edit name pin reference
  set net [reference_net $reference]
  if { $name eq "port" } {
    set port [$block findBTerm $pin]
    lappend old_nets [$port getNet]
    $port disconnect
    $port connect $net
  } else {
    set inst [find_inst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 956 "No register $name in the database."
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lappend edited "$name/$pin"
}

# ============================================================================
# Starting places
# ============================================================================

# Each new cell starts at the mean of the placed cells on its signal nets,
# repeated so that chains of new cells settle between their ends. Wide
# nets (clock, scan enable, resets) are left out.
set placed [dict create]
for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour] } {
          continue
        }
        lassign [$other getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] - x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $added {
  if { ![dict exists $placed $inst] } {
    utl::error FLW 957 "New cell [$inst getName] has no placed neighbour."
  }
}

# ============================================================================
# Clock and scan enable of new registers
# ============================================================================

# Each new register joins the nearest leaf, by its driver, among the leaves
# of the released registers that share its clock in the patched netlist.
# No leaf takes more sinks than the largest leaf of the release had, so
# that its slew and skew stay within what the tree was built for. SE comes
# from the nearest register on the chosen leaf.
set leaf_limit 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential] } {
        incr sinks
      }
    }
    set leaf_limit [expr { max($leaf_limit, $sinks) }]
  }
}

proc leaf_driver_distance { leaf inst } {
  lassign [$inst getLocation] x y
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] - driver_x driver_y
      return [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    }
  }
  return 1e12
}

foreach entry $new_flops {
  lassign $entry inst flop
  set leaves [dict create]
  foreach name [lindex $flop 3] {
    set other [find_inst $name]
    if { $other ne "NULL" } {
      dict lappend leaves [[$other findITerm CLK] getNet] $other
    }
  }
  set best ""
  set best_distance -1
  dict for {leaf members} $leaves {
    if { [llength [$leaf getITerms]] - 1 >= $leaf_limit } {
      continue
    }
    set distance [leaf_driver_distance $leaf $inst]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 958 "No leaf with room for [$inst getName] among [dict size $leaves]."
  }
  [$inst findITerm CLK] connect $best

  set neighbour ""
  set neighbour_distance -1
  foreach other [dict get $leaves $best] {
    lassign [$other getLocation] other_x other_y
    lassign [$inst getLocation] x y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $neighbour_distance < 0 || $distance < $neighbour_distance } {
      set neighbour $other
      set neighbour_distance $distance
    }
  }
  set enable [$inst findITerm SE]
  if { $enable ne "NULL" } {
    $enable connect [[$neighbour findITerm SE] getNet]
  }
  puts [format "%s: leaf %s (%d sinks), driver %.1f um away" [$inst getName] [$best getName] \
    [expr { [llength [$best getITerms]] - 1 }] [ord::dbu_to_microns $best_distance]]
}
utl::info FLW 960 "Clock leaves take at most $leaf_limit sinks."

# ============================================================================
# Dead gates
# ============================================================================

# Gates whose output reaches nothing any more are removed, back from the
# end points' old nets. Registers, macros, taps and ties of the release
# are never removed here.
set removed {}
set work $old_nets
while { [llength $work] } {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if { [$net isSpecial] || [llength [$net getBTerms]] } {
    continue
  }
  set driver ""
  set loads  0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  if { $driver ne "" } {
    set master [$driver getMaster]
    if { [$master getType] ne "CORE" || [$master isSequential] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if { $input ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $work $input] < 0 } {
        lappend work $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

global_connect

# ============================================================================
# Results
# ============================================================================

set stem $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
set channel [open $stem.added w]
puts $channel [join [lsort [lmap inst $added { $inst getName }]] "\n"]
close $channel
set channel [open $stem.removed w]
puts $channel [join [lsort $removed] "\n"]
close $channel

utl::info FLW 959 "Added [llength $added] cells ([llength $new_flops] registers),\
  reconnected [llength $edited] end points, removed [llength $removed] dead gates."
odb::write_db $db $stem.odb
