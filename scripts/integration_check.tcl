# ============================================================================
# integration_check.tcl
# Read-back and port-budget timing of a block's views
# ============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc stop { message } {
  puts "error: $message"
  puts "INTEGRATION CHECK FAIL"
  exit 1
}

if { [catch {
  set block     [setting CHECK_BLOCK]
  set corner    [setting CHECK_CORNER]
  set block_lef [setting CHECK_LEF]
  set block_lib [setting CHECK_LIB]
  set sdc       [setting CHECK_SDC]
  set tech_lef  [setting CHECK_TECH_LEF]
  set cell_lef  [setting CHECK_CELL_LEF]
  set cell_libs [setting CHECK_CELL_LIBS]
  set root      [setting CHECK_ROOT]
  set out       [setting CHECK_OUT]
} message] } {
  stop $message
}
file mkdir $out

# Clock arrival at the port registers as the integration notes state it,
# in CLOCK=PS items. Without it the view's clock-tree arcs stand for it.
set stated [dict create]
if { [info exists ::env(CHECK_REFERENCE)] } {
  foreach item [split $::env(CHECK_REFERENCE) " ,"] {
    if { $item eq "" } {
      continue
    }
    if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(-?[0-9.]+)$} $item -> name value] } {
      stop "CHECK_REFERENCE item $item is not CLOCK=PS"
    }
    dict set stated $name $value
  }
}

# ============================================================================
# Views
# ============================================================================

foreach file [concat [list $block_lef $block_lib $sdc $tech_lef $cell_lef] $cell_libs] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

foreach file [list $tech_lef $cell_lef $block_lef] {
  if { [catch { read_lef $file } message] } {
    stop "read_lef $file: $message"
  }
}
foreach file [concat $cell_libs [list $block_lib]] {
  if { [catch { read_liberty $file } message] } {
    stop "read_liberty $file: $message"
  }
}

set master [[ord::get_db] findMaster $block]
if { $master eq "NULL" || $master eq "" } {
  stop "$block_lef has no macro $block"
}
if { [get_lib_cells -quiet */$block] eq "" } {
  stop "$block_lib has no cell $block"
}

# ============================================================================
# Pins of the abstract against the Liberty
# ============================================================================

set lef_pins [dict create]
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    dict set lef_pins [$term getName] supply
  } else {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}

set lib_pins [dict create]
foreach pin [get_lib_pins */$block/*] {
  if { [$pin is_bus] } {
    continue
  }
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}

set mismatches {}
dict for { name direction } $lef_pins {
  if { ![dict exists $lib_pins $name] } {
    lappend mismatches "$name is in the LEF only"
  } elseif { $direction ne "supply" && $direction ne [dict get $lib_pins $name] } {
    lappend mismatches "$name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
}
dict for { name direction } $lib_pins {
  if { ![dict exists $lef_pins $name] } {
    lappend mismatches "$name is in the Liberty only"
  }
}
foreach mismatch $mismatches {
  puts "pin mismatch: $mismatch"
}
if { [llength $mismatches] } {
  stop "[llength $mismatches] pins differ between $block_lef and $block_lib"
}

# ============================================================================
# Wrapper netlist
# ============================================================================

# One wrapper port per block port, of the same name, so that the block's
# own constraints apply at the wrapper unchanged
set ports [dict create]
dict for { name direction } $lef_pins {
  if { $direction eq "supply" } {
    continue
  }
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    dict lappend ports $base $index
    dict set port_directions $base $direction
  } else {
    dict set ports $name {}
    dict set port_directions $name $direction
  }
}

set declarations {}
set connections {}
dict for { name indices } $ports {
  set direction [dict get $port_directions $name]
  set range ""
  if { [llength $indices] } {
    set indices [lsort -integer $indices]
    set low  [lindex $indices 0]
    set high [lindex $indices end]
    if { $high - $low + 1 != [llength $indices] } {
      stop "bus $name lacks bits between $low and $high"
    }
    set range "\[$high:$low\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name ($name)"
}

set wrapper [file join $out ${block}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${block}_wrapper ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $block u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

if { [catch { read_verilog $wrapper ; link_design ${block}_wrapper } message] } {
  stop "wrapper does not link: $message"
}

# ============================================================================
# Block constraints
# ============================================================================

# The mode SDC is read by a recording interpreter and replayed at the
# wrapper. The budget helper is not sourced, because the wrapper has no
# registers of its own.
set reader [interp create]
$reader eval {
  set ::recorded {}
  proc get_ports     { args } { list ports [lindex $args end] }
  proc get_clocks    { args } { list clocks [lindex $args end] }
  proc get_lib_cells { args } { list lib_cells [lindex $args end] }
  proc all_inputs    { args } { list all_inputs {} }
  proc all_outputs   { args } { list all_outputs {} }
  proc at_mean_arrival { clock } { list -clock $clock }
  foreach command {
    create_clock set_clock_uncertainty set_timing_derate set_driving_cell
    set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_clock_groups
    set_max_transition set_max_fanout set_max_capacitance set_disable_timing
  } {
    proc $command { args } "lappend ::recorded \[list $command \$args\]"
  }
  rename source tcl_source
  proc source { file } {
    if { [string match /opt/signoff/* $file] } {
      return
    }
    uplevel #0 [list tcl_source [file join $::root $file]]
  }
}
$reader eval [list set ::root $root]
if { [catch { $reader eval [list source $sdc] } message] } {
  stop "cannot read $sdc: $message"
}
set recorded [$reader eval { set ::recorded }]
interp delete $reader

proc objects { value } {
  if { [llength $value] != 2 } {
    return [list 0 $value]
  }
  lassign $value kind names
  switch -- $kind {
    ports {
      set found {}
      foreach name $names {
        set port [get_ports -quiet $name]
        if { $port eq "" } {
          error "no block port matches $name"
        }
        lappend found {*}$port
      }
      return [list 1 $found]
    }
    clocks {
      return [list 1 [get_clocks $names]]
    }
    all_inputs {
      return [list 1 [all_inputs]]
    }
    all_outputs {
      return [list 1 [all_outputs]]
    }
    lib_cells {
      return [list -1 {}]
    }
  }
  return [list 0 $value]
}

# Position of the delay value in the arguments of a port delay
proc delay_index { arguments } {
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set argument [lindex $arguments $index]
    if { $argument in {-clock -reference_pin} } {
      incr index
    } elseif { ![string match -* $argument] } {
      return $index
    }
  }
  error "no delay value in $arguments"
}

# Clock-tree arcs of a clock pin in the block's Liberty, {min max} rise in ps
proc clock_tree { file pin } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    return {}
  }
  set group [string range $text $start [string first "pin(" $text [expr { $start + 4 }]]]
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if { ![regexp $pattern $group -> value] } {
      return {}
    }
    lappend found $value
  }
  return $found
}

# Asynchronous ports: those that the constraints bound by a maximum delay
set asynchronous {}
foreach entry $recorded {
  lassign $entry command arguments
  set from [lsearch $arguments -from]
  if { $command eq "set_max_delay" && $from >= 0 && [lindex $arguments $from+1 0] eq "ports" } {
    lappend asynchronous {*}[lindex $arguments $from+1 1]
  }
}

set skipped 0
set clock_periods [dict create]
set clock_uncertainty [dict create]
set references [dict create]
foreach entry $recorded {
  lassign $entry command arguments

  # Port budgets count from the block's clock arrival at its registers.
  # The view states it only as its clock-tree arcs, whose midpoint stands
  # for it unless CHECK_REFERENCE gives it. The delays move by that much
  # against the clock at the block's pin.
  if { $command in {set_input_delay set_output_delay} } {
    set clock [lindex $arguments [expr { [lsearch $arguments -clock] + 1 }]]
    set targets [lindex $arguments end 1]
    if { ![dict exists $references $clock] } {
      stop "$sdc: $command before create_clock $clock"
    }
    set synchronous 1
    foreach target $targets {
      if { $target in $asynchronous } {
        set synchronous 0
      }
    }
    if { $synchronous } {
      set index [delay_index $arguments]
      set shift [dict get $references $clock]
      if { $command eq "set_output_delay" } {
        set shift [expr { -$shift }]
      }
      lset arguments $index [expr { [lindex $arguments $index] + $shift }]
    }
  }

  set replay [list $command]
  set skip 0
  foreach argument $arguments {
    if { [catch { objects $argument } result] } {
      stop "$sdc: $command: $result"
    }
    lassign $result kind value
    if { $kind < 0 } {
      set skip 1
    }
    lappend replay $value
  }

  # Derates on the block's own library cells (its memories) do not apply
  # outside it
  if { $skip } {
    incr skipped
    continue
  }
  if { [catch { {*}$replay } message] } {
    stop "$sdc: $command: $message"
  }

  if { $command eq "create_clock" } {
    set name [lindex $arguments [expr { [lsearch $arguments -name] + 1 }]]
    dict set clock_periods $name [lindex $arguments [expr { [lsearch $arguments -period] + 1 }]]
    set pin [lindex $arguments end 1]
    set tree [clock_tree $block_lib $pin]
    dict set trees $name $tree
    if { [dict exists $stated $name] } {
      dict set references $name [dict get $stated $name]
    } elseif { [llength $tree] } {
      dict set references $name [expr { ([lindex $tree 0] + [lindex $tree 1]) / 2.0 }]
    } else {
      dict set references $name 0.0
    }
  }
  if { $command eq "set_clock_uncertainty" && [lsearch $arguments -setup] >= 0 } {
    set value [lindex $arguments [expr { [lsearch $arguments -setup] + 1 }]]
    foreach name [lindex $arguments end 1] {
      dict set clock_uncertainty $name $value
    }
  }
}
if { ![dict size $clock_periods] } {
  stop "$sdc creates no clock"
}
foreach name [dict keys $stated] {
  if { ![dict exists $clock_periods $name] } {
    stop "CHECK_REFERENCE names $name, which $sdc does not create"
  }
}

# The block's arcs hold its clock tree, so the wrapper's clocks propagate
set_propagated_clock [all_clocks]

# ============================================================================
# Port timing
# ============================================================================

proc picoseconds { value } {
  return [expr { [sta::time_sta_ui $value] }]
}

# Worst path of one kind through one port, or {} without a path
proc worst { direction port side } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if { ![llength $ends] } {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [$end target_clk]]
  return [list [picoseconds [$end slack]] $clock]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set direction [get_property $port direction]
  regsub {\[\d+\]$} $name {} group
  if { $group ni $groups } {
    lappend groups $group
    set bits($group) 0
    set timed($group) 0
  }
  set directions($group) $direction
  incr bits($group)

  set setup [worst $direction $port max]
  if { ![llength $setup] } {
    continue
  }
  lassign $setup slack clock
  incr timed($group)
  if { ![info exists setups($group)] || $slack < $setups($group) } {
    set setups($group) $slack
    set clocks($group) $clock
  }
  if { $direction eq "input" } {
    set hold [worst $direction $port min]
    if { [llength $hold] } {
      set slack [lindex $hold 0]
      if { ![info exists holds($group)] || $slack < $holds($group) } {
        set holds($group) $slack
      }
    }
  }
}

# Budgets as the constraints give them, for the table
set budgets [dict create]
foreach entry $recorded {
  lassign $entry command arguments
  if { $command ni {set_input_delay set_output_delay} || [lsearch $arguments -min] >= 0 } {
    continue
  }
  set value [lindex $arguments [expr { [lsearch $arguments -max] >= 0 ? [lsearch $arguments -max] + 1 : 0 }]]
  foreach name [lindex $arguments end 1] {
    regsub {\[.*\]$} $name {} group
    dict set budgets $group $value
  }
}

# ============================================================================
# Table
# ============================================================================

set failures {}
set lines {}
lappend lines [format "%-14s %-4s %-8s %5s %7s %7s %7s %7s" Port Dir Clock Bits Budget Inside Setup Hold]
set timed_total 0
set worst_setup ""
set worst_hold ""
foreach group [lsort $groups] {
  set direction $directions($group)
  incr timed_total $timed($group)
  set budget [expr { [dict exists $budgets $group] ? [dict get $budgets $group] : "--" }]
  set dir [string range $direction 0 2]
  if { !$timed($group) } {
    lappend lines [format "%-14s %-4s %-8s %5s %7s %7s %7s %7s" $group $dir -- \
      "0/$bits($group)" $budget -- "no arc" --]
    continue
  }
  set clock $clocks($group)
  set setup $setups($group)

  # Asynchronous ports have no budget. Their bound holds only inside the
  # block, whose reset synchronizers the view does not show.
  if { $group in $asynchronous } {
    lappend lines [format "%-14s %-4s %-8s %5s %7s %7s %7s %7s" $group $dir $clock \
      "$timed($group)/$bits($group)" async -- "not judged" --]
    continue
  }
  set inside --
  if { [string is double -strict $budget] } {
    set inside [format %.1f [expr { [dict get $clock_periods $clock] - [dict get $clock_uncertainty $clock] - $budget - $setup }]]
  }
  set hold --
  if { [info exists holds($group)] } {
    set hold [format %.1f $holds($group)]
    if { $worst_hold eq "" || $holds($group) < $worst_hold } {
      set worst_hold $holds($group)
    }
    if { $holds($group) < 0 } {
      lappend failures "$group misses hold by [format %.1f [expr { -$holds($group) }]] ps"
    }
  }
  if { $worst_setup eq "" || $setup < $worst_setup } {
    set worst_setup $setup
  }
  if { $setup < 0 } {
    lappend failures "$group misses its budget by [format %.1f [expr { -$setup }]] ps"
  }
  lappend lines [format "%-14s %-4s %-8s %5s %7s %7s %7.1f %7s" $group $dir $clock \
    "$timed($group)/$bits($group)" $budget $inside $setup $hold]
}

if { !$timed_total } {
  lappend failures "no port of $block has a timing arc"
}

set report [file join $out $corner.txt]
set channel [open $report w]
foreach channel_out [list stdout $channel] {
  puts $channel_out "$block, $corner corner: [file tail $block_lef], [file tail $block_lib], [file tail $sdc]"
  puts $channel_out "[llength [dict keys $lef_pins]] pins agree between the LEF and the Liberty"
  if { $skipped } {
    puts $channel_out "$skipped constraints on the block's own library cells not applied"
  }
  dict for { clock reference } $references {
    set tree [dict get $trees $clock]
    if { [dict exists $stated $clock] } {
      set arcs [expr { [llength $tree] ? [format "clock-tree arcs %.1f and %.1f ps" {*}$tree] : "no clock-tree arcs" }]
      puts $channel_out [format "budgets of %s count from %.1f ps as stated (%s)" $clock $reference $arcs]
    } elseif { [llength $tree] } {
      puts $channel_out [format "budgets of %s count from %.1f ps, midway between the clock-tree arcs (%.1f and %.1f ps)" \
        $clock $reference {*}$tree]
    } else {
      puts $channel_out "budgets of $clock count from the clock pin: the view has no clock-tree arcs"
    }
  }
  puts $channel_out [join $lines "\n"]
  puts $channel_out "worst setup slack [format %.1f $worst_setup] ps, worst input hold slack [format %.1f $worst_hold] ps"
}
close $channel

foreach failure $failures {
  puts "fail: $failure"
}
if { [llength $failures] } {
  puts "INTEGRATION CHECK FAIL"
  exit 1
}
puts "INTEGRATION CHECK PASS"
exit 0
