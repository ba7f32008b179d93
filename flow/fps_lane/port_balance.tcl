# ============================================================================
# port_balance.tcl
# Lane port registers brought toward the mean clock arrival
# ============================================================================

# The port budgets count from the mean clock arrival over all registers,
# and sign-off holds every register on a port path within 47.15 ps of it at
# every corner. The splits and moves after the tree builder leave whole
# gated branches early or late: on run S10 the return registers of
# u_reduce were 35 ps early and a credit register 45.8 ps late, and trial
# L14 missed by 10.8 ps. A clock gate whose port registers are all early
# gets a delay buffer after it, and a port register still outside the
# target moves to a leaf of its own clock gate close by that lies nearer
# the mean. Offsets are taken on the parasitics that
# ::port_balance_parasitics names (placement at the tree stage, global
# routing after global route), the worse of both corners.

source /opt/signoff/sdc.tcl

set ::port_balance_parasitics placement

proc port_balance_estimate { } {
  estimate_parasitics -$::port_balance_parasitics
}

# Sizes of the delay buffers
set ::port_balance_count 0
set ::port_balance_sizes {
  BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}

# Register instance names on paths from data inputs and to data outputs
proc port_register_names { } {
  set test_ports {clk scan_en test_mode scan_in* scan_out*}
  set names {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set skip 0
    foreach pattern $test_ports {
      if { [string match $pattern $port_name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      set pins [get_fanout -flat -endpoints_only -from $port]
    } else {
      set pins [get_fanin -flat -startpoints_only -to $port]
    }
    foreach pin $pins {
      if { ![catch { get_cells -of_objects $pin } cell] && $cell ne "" } {
        lappend names [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $names]
}

# {register {early late dbInst}}: offsets from the mean in ps, min and max over
# the corners, for the registers named, or for all of them with *
proc port_offsets { names } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $latencies clk] } {
    utl::error FLW 890 "No clock arrivals at the registers."
  }
  set pins [dict get $latencies clk]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set offsets {}
  dict for {pin corners} $pins {
    set name [sta::get_full_name [$pin instance]]
    if { $names ne "*" && ![dict exists $wanted $name] } {
      continue
    }
    set values {}
    dict for {corner time} $corners {
      lappend values [expr { ($time - [dict get $means $corner]) * 1e12 }]
    }
    dict set offsets $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                              [sta::sta_to_db_inst [$pin instance]]]
  }
  return $offsets
}

# The buffer that drives a register's clock pin, or NULL
proc clock_driver { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]] } {
      return [$other getInst]
    }
  }
  return NULL
}

# The first cell above a tree buffer that is not a buffer: the clock gate
# or the root driver that the buffer's registers share
proc clock_root { inst } {
  while { [string match BUF* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst $driver
  }
  return [$inst getName]
}

proc max_sink_slew_ps { leaf } {
  set worst 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      set worst [expr { max($worst, [sta::time_ui_sta $slew] * 1e12) }]
    }
  }
  return $worst
}

# Largest offset from the mean, either way, of the registers named
proc group_spread { members names } {
  set offsets [port_offsets $names]
  set worst 0
  foreach name $members {
    lassign [dict get $offsets $name] early late
    set worst [expr { max($worst, -$early, $late) }]
  }
  return $worst
}

# A name not yet taken by a net (or an instance), from a base and a count
# that goes on from the count of the names already given: the balance runs
# at the tree stage and again after global route, in two sessions.
proc unused_name { base kind } {
  set block [ord::get_db_block]
  while { 1 } {
    set name "${base}[incr ::port_balance_count]"
    if { ($kind eq "net" && [$block findNet $name] eq "NULL") ||
         ($kind eq "inst" && [$block findInst $name] eq "NULL") } {
      return $name
    }
  }
}

# A buffer between a clock gate's output and its loads, of the size that
# gives its port registers the smallest offset. Returns 1 if one was kept.
proc delay_gate_output { gate members names max_slew_ps } {
  set block  [ord::get_db_block]
  set output [$gate findITerm GCLK]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return 0
  }
  set net     [$output getNet]
  set before  [group_spread $members $names]
  set delayed_name "[$net getName]_delayed"
  if { [$block findNet $delayed_name] ne "NULL" } {
    set delayed_name [unused_name "[$net getName]_delayed" net]
  }
  set delayed [odb::dbNet_create $block $delayed_name]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set buffer_name "[$gate getName]_delay"
  if { [$block findInst $buffer_name] ne "NULL" } {
    set buffer_name [unused_name "[$gate getName]_delay" inst]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::port_balance_sizes 0]] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$output getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  port_balance_estimate
  set best ""
  set best_spread $before
  foreach candidate $::port_balance_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $candidate]
    set spread [group_spread $members $names]
    if { $spread < $best_spread && [max_sink_slew_ps $buffer] <= $max_slew_ps } {
      set best $candidate
      set best_spread $spread
    }
  }
  if { $best ne "" } {
    $buffer swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 893 [format "%s: %s added, port registers %.1f ps from the mean, was %.1f." \
      [$gate getName] $best $best_spread $before]
    return 1
  }
  foreach iterm [$delayed getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  port_balance_estimate
  return 0
}

# A buffer in front of a leaf buffer's input, of the size that gives the
# leaf's port registers the smallest offset. Returns 1 if one was kept.
proc delay_leaf_input { leaf members names max_slew_ps } {
  set block  [ord::get_db_block]
  set input  [$leaf findITerm A]
  set net    [$input getNet]
  set before [group_spread $members $names]
  set delayed [odb::dbNet_create $block [unused_name "[[[$leaf findITerm Y] getNet] getName]_delayed" net]]
  $delayed setSigType CLOCK
  $input disconnect
  $input connect $delayed
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::port_balance_sizes end]] \
                [unused_name "[$leaf getName]_delay" inst]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$input getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  port_balance_estimate
  set best ""
  set best_spread $before
  foreach candidate $::port_balance_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $candidate]
    set spread [group_spread $members $names]
    if { $spread < $best_spread && [max_sink_slew_ps $buffer] <= $max_slew_ps } {
      set best $candidate
      set best_spread $spread
    }
  }
  if { $best ne "" } {
    $buffer swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 894 [format "%s: %s added, port registers %.1f ps from the mean, was %.1f." \
      [$leaf getName] $best $best_spread $before]
    return 1
  }
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  port_balance_estimate
  return 0
}

proc balance_port_registers { target_ps max_slew_ps max_move_um rounds } {
  set block [ord::get_db_block]
  set names [port_register_names]
  set moved 0
  set delayed 0
  set done {}
  for { set round 0 } { $round < $rounds } { incr round } {
    port_balance_estimate
    set all [port_offsets *]
    set offsets [dict filter $all script {name range} { expr { [lsearch -sorted -exact $names $name] >= 0 } }]
    set low 0
    set high 0
    dict for {name range} $offsets {
      lassign $range early late
      set low  [expr { min($low, $early) }]
      set high [expr { max($high, $late) }]
    }
    utl::info FLW 891 [format "Port registers, round %d: %d registers, %.1f to %+.1f ps from the mean." \
      $round [dict size $offsets] $low $high]
    if { $low >= -$target_ps && $high <= $target_ps } {
      break
    }

    # Leaves: the earliest and latest offsets of their port registers
    set leaves [dict create]
    dict for {name range} $offsets {
      lassign $range early late inst
      set leaf [clock_driver $inst]
      if { $leaf eq "NULL" } {
        continue
      }
      set key [$leaf getName]
      if { [dict exists $leaves $key] } {
        lassign [dict get $leaves $key] - was_early was_late
        set early [expr { min($early, $was_early) }]
        set late  [expr { max($late, $was_late) }]
      }
      dict set leaves $key [list $leaf $early $late]
    }

    # Leaves: the earliest and latest offsets over all their registers
    set arrivals [dict create]
    dict for {name range} $all {
      lassign $range early late inst
      set leaf [clock_driver $inst]
      if { $leaf eq "NULL" } {
        continue
      }
      set key [$leaf getName]
      if { [dict exists $arrivals $key] } {
        lassign [dict get $arrivals $key] - was_early was_late
        set early [expr { min($early, $was_early) }]
        set late  [expr { max($late, $was_late) }]
      }
      dict set arrivals $key [list $leaf $early $late]
    }

    # A clock gate whose port registers all lie early gets a buffer between
    # its output and the tree below it, of the size that brings them
    # nearest the mean. Whole gated branches, not single leaves, were
    # early on run S10.
    set changed 0
    set gates [dict create]
    dict for {name range} $offsets {
      lassign $range early late inst
      set leaf [clock_driver $inst]
      if { $leaf eq "NULL" } {
        continue
      }
      set root [clock_root $leaf]
      if { [dict exists $gates $root] } {
        lassign [dict get $gates $root] was_early was_late members
        set early [expr { min($early, $was_early) }]
        set late  [expr { max($late, $was_late) }]
        lappend members $name
      } else {
        set members [list $name]
      }
      dict set gates $root [list $early $late $members]
    }
    dict for {root entry} $gates {
      lassign $entry early late members
      set gate [$block findInst $root]
      if { $gate eq "NULL" || $root in $done || $early >= -$target_ps || $late > -$target_ps / 2.0 } {
        continue
      }
      lappend done $root
      if { [delay_gate_output $gate $members $names $max_slew_ps] } {
        incr delayed
        incr changed
      }
    }

    # A leaf whose port registers all lie early gets a delay buffer in
    # front of it. The port strip beside the clock root was 25 to 55 ps
    # early on the tree of run L17.
    dict for {key entry} $leaves {
      lassign $entry leaf early late
      if { $key in $done || $early >= -$target_ps || $late > -$target_ps / 2.0 } {
        continue
      }
      set members {}
      dict for {name range} $offsets {
        if { [clock_driver [lindex $range 2]] eq $leaf } {
          lappend members $name
        }
      }
      if { [delay_leaf_input $leaf $members $names $max_slew_ps] } {
        incr delayed
        incr changed
      } else {
        lappend done $key
      }
    }

    # A port register outside the target moves to the leaf of its own clock
    # gate nearby whose registers all lie nearest the mean
    dict for {name range} $offsets {
      lassign $range early late inst
      if { $early >= -$target_ps && $late <= $target_ps } {
        continue
      }
      set leaf [clock_driver $inst]
      if { $leaf eq "NULL" } {
        continue
      }
      set root [clock_root $leaf]
      lassign [[$inst findITerm CLK] getAvgXY] - x y
      set best ""
      set best_offset [expr { max(-$early, $late) }]
      dict for {key entry} $arrivals {
        lassign $entry other other_early other_late
        set offset [expr { max(-$other_early, $other_late) }]
        if { $other eq $leaf || $offset > $target_ps || $offset >= $best_offset || [clock_root $other] ne $root } {
          continue
        }
        lassign [[$other findITerm Y] getAvgXY] - ox oy
        if { abs($ox - $x) + abs($oy - $y) > [ord::microns_to_dbu $max_move_um] } {
          continue
        }
        set best $other
        set best_offset $offset
      }
      if { $best eq "" } {
        continue
      }
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  utl::info FLW 892 "Port registers balanced: $delayed clock gates and leaves delayed, $moved registers moved to another leaf."
}
