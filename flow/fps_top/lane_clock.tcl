# ============================================================================
# lane_clock.tcl
# Lane clock pins fed apart from the top's register tree
# ============================================================================

# The lanes' views carry their own clock insertion (402 ps at the longest,
# 301 ps at the port registers). Left on the tree, they made the tree
# builder delay every other branch to match: on run T3 the top's registers
# sat at a mean of 750 ps behind separate delay chains, so that two
# neighbouring registers shared only the clock port, and with the 5% early
# and late derates 2,834 data inputs missed hold, the worst by 75 ps at
# global route.
#
# So the lanes' clock pins come off the clock net before the tree is built,
# the tree holds the top's registers and clock gates only, and afterwards:
#   1. each lane pin is fed from a buffer of its own, across the center from
#      a feed buffer at the clock port;
#   2. one delay chain at the root of the register tree, shared by every top
#      register, brings the registers to the lanes' port registers;
#   3. each lane pin gets delay buffers until its port registers, at
#      the lane's measured port-register insertion behind the pin (the
#      routed lane's port-skew check), meet the registers' mean.
# Arrivals are midway between early and late, at SS.

source [file join [file dirname [info script]] util.tcl]
set ::lane_measure_script [file join [file dirname [file normalize [info script]]] lane_measure.tcl]

proc detach_lane_clocks { } {
  set ::lane_clock_detached {}
  foreach lane [lane_instances] {
    set iterm [$lane findITerm clk]
    set net   [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 870 "[$lane getName]/clk has no net."
    }
    lappend ::lane_clock_detached [list $lane [$net getName]]
    $iterm disconnect
  }
  puts "Lane clock pins taken off the tree: [llength $::lane_clock_detached]"
}

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc clock_buffer { block master name input x y } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# Step 1. The clock port's net keeps two loads beside the port: the feed
# buffer and, after step 2, the delay chain.
proc feed_lane_clocks { } {
  set ::lane_clock_branch [dict create]
  if { ![info exists ::lane_clock_detached] } {
    utl::error FLW 871 "No lane clock pins were taken off before the tree."
  }
  set block [ord::get_db_block]
  set root  [$block findNet [lindex $::lane_clock_detached 0 1]]
  set port  [lindex [$root getBTerms] 0]
  if { $port eq "" } {
    utl::error FLW 872 "The lanes' clock net [$root getName] is not a port's."
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set px  [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py  [expr { [$box yMax] + [ord::microns_to_dbu 2.0] }]
  set feed [clock_buffer $block BUFx24_ASAP7_75t_L clkfeed_root $root $px $py]

  # The lanes are sorted west to east: 0 and 1 face east, 2 and 3 west.
  # A side buffer at each edge of the center drives the near lane's pin and
  # a second buffer beside it, whose wire crosses the near lane to the far
  # lane's pin. In the first try that buffer stood at the far pin, and
  # legalizing it along the crowded channel added up to 60 ps.
  lassign [lane_instances] lane0 lane1 lane2 lane3
  set gap [ord::microns_to_dbu 1.0]
  foreach {near far side} [list $lane1 $lane0 west $lane2 $lane3 east] {
    lassign [[$near findITerm clk] getAvgXY] - nx ny
    set nx [expr { $side eq "west" ? $nx + $gap : $nx - $gap - [ord::microns_to_dbu 5.0] }]
    set side_net [clock_buffer $block BUFx24_ASAP7_75t_L clkfeed_$side $feed $nx $ny]
    [$near findITerm clk] connect $side_net
    set far_net [clock_buffer $block BUFx24_ASAP7_75t_L clkfeed_[$far getName] $side_net $nx \
      [expr { $ny - [ord::microns_to_dbu 1.08] }]]
    [$far findITerm clk] connect $far_net
    # Delay buffers for either lane go on its own branch beside the side
    # buffer, in the center's rows: the channels are full.
    dict set ::lane_clock_branch [$near getName] [list [$near findITerm clk] clkfeed_$side]
    dict set ::lane_clock_branch [$far getName] [list [[$block findInst clkfeed_[$far getName]] findITerm A] clkfeed_$side]
  }
  return $root
}

# Clock arrivals are taken midway between early and late, as the lane's
# port-register insertion is (scripts/port_clock_skew.tcl). On run T23 the
# stage compared late top arrivals with that midpoint insertion, which read
# every lane about 20 ps earlier than it was.
proc clock_arrival { pin } {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" } {
    return ""
  }
  return [expr { ($late + $early) / 2.0 }]
}

# Mean arrival at the top's own core registers (lanes and memories aside)
proc mean_register_latency { } {
  set sum   0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match u_lane* $name] || [string match *u_macro* $name] } {
      continue
    }
    set clocks  [get_property $pin clocks]
    set arrival [clock_arrival $pin]
    if { $arrival eq "" || [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 873 "No core register has a clock arrival."
  }
  return [expr { $sum / $count }]
}

# Arrival at a lane's clock pin, read on legal placement. Read just after
# the pin was connected again, before legalizing, it was stale in the
# first run (318 ps where a fresh session read about 150).
#
# With ::lane_far_wire_ps set (the clock tree stage), a far lane's pin is
# its feed buffer's output plus the given delay of the wire across the near
# lane. The placement estimate reads that wire at about 90 ps, where the
# routed wire, a straight M6 run of 125 um, takes 32 to 48 ps at SS and FF
# alike. Without it (the routed check), the pin is read as it is.
proc lane_pin_arrival { lane } {
  set name [$lane getName]
  if { [info exists ::lane_far_wire_ps] && [dict exists $::lane_far_wire_ps $name] } {
    set feed [get_pins -quiet clkfeed_$name/Y]
    if { $feed eq "" } {
      utl::error FLW 877 "Far lane $name has no feed buffer clkfeed_$name."
    }
    return [expr { [clock_arrival $feed] + [dict get $::lane_far_wire_ps $name] }]
  }
  return [clock_arrival [get_pins "$name/clk"]]
}

# Step 2. Delay buffers between the clock port's net and every load it had
# from the tree. Each new buffer goes in at the port end of the chain.
proc delay_register_tree { root count } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set port   [lindex [$root getBTerms] 0]
  set box    [[lindex [$port getBPins] 0] getBBox]
  set x      [expr { ([$box xMin] + [$box xMax]) / 2 + [ord::microns_to_dbu 4.0] }]
  set y      [expr { [$box yMax] + [ord::microns_to_dbu 2.0] }]
  set stages 0
  while { [$block findInst "clkdelay_root_$stages"] ne "NULL" } {
    incr stages
  }
  for { set added 0 } { $added < $count } { incr added } {
    set loads {}
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkfeed_root" } {
        lappend loads $iterm
      }
    }
    set inst [odb::dbInst_create $block $master "clkdelay_root_$stages"]
    set net  [odb::dbNet_create $block "clkdelay_root_net_$stages"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    place_at $inst $x [expr { $y + $stages * [ord::microns_to_dbu 0.27] }]
    incr stages
  }
}

# Step 3. Delay buffers on a lane's branch, beside its side buffer in the
# center's rows. They are BUFx24 stages like the root chain's, so that the
# lane branch and the register tree scale alike across corners: a BUFx2
# stage takes 9 ps at FF against 20 ps at SS, a BUFx24 stage 15 against
# 25 ps, and the lanes' own trees 210 against 349 ps.
proc delay_lane_branch { lane count } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  lassign [dict get $::lane_clock_branch [$lane getName]] sink side
  lassign [[$block findInst $side] getLocation] x y
  set stages 0
  while { [$block findInst "clkdelay_[$lane getName]_$stages"] ne "NULL" } {
    incr stages
  }
  for { set added 0 } { $added < $count } { incr added } {
    set net    [$sink getNet]
    set buffer [odb::dbInst_create $block $master "clkdelay_[$lane getName]_$stages"]
    set output [odb::dbNet_create $block "clkdelay_net_[$lane getName]_$stages"]
    $output setSigType CLOCK
    $sink disconnect
    $sink connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer $x [expr { $y + ($stages + 1) * [ord::microns_to_dbu 0.27] }]
    incr stages
  }
}

# The registers' mean and each lane's pin arrival at SS, measured by
# lane_measure.tcl in a session of its own on the round's database
proc measure_alignment { } {
  set odb [file join $::env(RESULTS_DIR) lane_clock_round.odb]
  write_db $odb
  set ::env(LANE_MEASURE_ODB)  $odb
  set ::env(LANE_MEASURE_SDC)  $::env(TOP_SDC_FILE)
  set ::env(LANE_MEASURE_LIBS) $::env(SLOW_LIB_FILES)
  set ::env(LANE_MEASURE_FAR)  $::lane_far_wire_ps
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit $::lane_measure_script 2>@1 } output] } {
    utl::error FLW 878 "Lane clock measurement failed: [string range $output end-2000 end]"
  }
  file delete $odb
  set result [dict create pins [dict create]]
  foreach line [split $output "\n"] {
    if { [regexp {^LANE_MEASURE mean (\S+)$} $line -> mean] } {
      dict set result mean $mean
    } elseif { [regexp {^LANE_MEASURE pin (\S+) (\S+)$} $line -> lane arrival] } {
      dict set result pins $lane $arrival
    }
  }
  if { ![dict exists $result mean] || [dict size [dict get $result pins]] != [llength [lane_instances]] } {
    utl::error FLW 879 "Lane clock measurement gave no mean or not every lane: [string range $output end-2000 end]"
  }
  return $result
}

# Steps 2 and 3 in rounds, each measured on legal placement in a session
# of its own (measure_alignment). The bounds that
# scripts/lane_clock_alignment.tcl checks on the routed top are 25 ps ahead
# of the registers' mean to 8 ps after it; the rounds keep every lane's
# port registers within 22 ps ahead to 2 ps after. While a lane comes more
# than 2 ps after the mean, the root chain grows until the latest lane is
# about 10 ps ahead. A lane more than 22 ps ahead then gets the fewest
# delay buffers that bring it within the window, and the other lanes keep
# their branches, since one buffer more or less would only move them to
# the window's other end. The counts take a BUFx24 stage as about 20 ps at
# SS; each round measures what the last one gave.
proc align_lane_clocks { root insertion legalize } {
  set stage_ps    20.0
  set target_ps  -10.0
  set latest_ps    2.0
  set earliest_ps -22.0
  for { set round 0 } { $round < 6 } { incr round } {
    {*}$legalize
    set measured [measure_alignment]
    set mean [dict get $measured mean]
    set offsets {}
    foreach lane [lane_instances] {
      lappend offsets [expr { [dict get $measured pins [$lane getName]] + $insertion - $mean }]
    }
    set latest [tcl::mathfunc::max {*}$offsets]
    set root_count [expr { $latest > $latest_ps ? int(ceil(($latest - $target_ps) / $stage_ps)) : 0 }]
    set lane_counts {}
    set changed $root_count
    foreach offset $offsets {
      set moved [expr { $offset - $stage_ps * $root_count }]
      set count [expr { $moved < $earliest_ps ? int(ceil(($earliest_ps - $moved) / $stage_ps)) : 0 }]
      lappend lane_counts $count
      incr changed $count
    }
    puts [format "Round %d: registers' mean %.1f ps, lanes' port registers %s ps from it; %d root buffers, lane delay buffers %s" \
      $round $mean [lmap offset $offsets { format %+.1f $offset }] $root_count $lane_counts]
    if { $changed == 0 } {
      break
    }
    delay_register_tree $root $root_count
    foreach lane [lane_instances] count $lane_counts {
      delay_lane_branch $lane $count
    }
  }
  if { $changed != 0 } {
    utl::warn FLW 896 "Lane clock rounds ended with buffers still called for."
  }
}

proc report_lane_clocks { insertion } {
  set measured [measure_alignment]
  set mean [dict get $measured mean]
  puts [format "Core registers' mean clock arrival at SS: %.1f ps" $mean]
  foreach lane [lane_instances] {
    set arrival [dict get $measured pins [$lane getName]]
    puts [format "%s: clock pin at %.1f ps, port registers %+.1f ps from the mean" [$lane getName] $arrival \
      [expr { $arrival + $insertion - $mean }]]
  }
}
