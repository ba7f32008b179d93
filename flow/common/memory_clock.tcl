# ============================================================================
# memory_clock.tcl
# Memory clock pins kept off the macro tree and hung on the register tree
# ============================================================================

# The tree builder puts every macro on one macro tree of its own, which
# clocks the memories well before the registers that talk to them. The
# memories' clock pins are therefore taken off the clock net before the tree
# is built and joined to the register tree afterwards.
# Hook scripts are sourced inside a procedure, so the shared list is global.

set ::memory_clock_buffer BUFx12_ASAP7_75t_L

# Clock pins by memory master
set ::memory_clock_mterms {
  fakeram_256x128     {clk}
  fakeregfile_128x64  {rclk wclk}
  fakeregfile_64x64   {rclk wclk}
}

proc memory_clock_iterms { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $::memory_clock_mterms $master] } {
      continue
    }
    foreach name [dict get $::memory_clock_mterms $master] {
      set iterm [$inst findITerm $name]
      if { $iterm eq "NULL" } {
        utl::error FLW 820 "[$inst getName] has no pin $name."
      }
      lappend found $iterm
    }
  }
  return $found
}

proc detach_memory_clocks { } {
  set ::memory_clock_detached {}
  foreach iterm [memory_clock_iterms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 821 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net."
    }
    lappend ::memory_clock_detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts "Memory clock pins taken off the tree: [llength $::memory_clock_detached]"
}

# Leaf nets of the built tree: outputs of clock buffers that reach a
# register clock pin directly and trace back through buffers only to the
# memories' own clock net, so that no leaf behind a clock gate is used. The
# tree builder splits registers from macros with a buffer of its own name,
# so buffers are found by their master.
proc tree_root_net { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return $net
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set upstream [$iterm getNet]
      }
    }
    if { $upstream eq "NULL" } {
      return $net
    }
    set net $upstream
  }
}

proc clock_leaf_drivers { root_name } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "clkbuf_*" [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set reaches_register 0
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" \
               && ![string match "clkbuf_*" [[$sink getInst] getName]] } {
          set reaches_register 1
          break
        }
      }
      if { $reaches_register && [[tree_root_net $net] getName] eq $root_name } {
        lappend leaves [list $inst $net]
      }
    }
  }
  return $leaves
}

# Plain name from an instance path such as gen_memory\[1\].u_memory.u_macro
proc memory_clock_suffix { memory } {
  return [string trim [regsub -all {_+} [regsub -all {[^A-Za-z0-9]} $memory _] _] _]
}

# Centre of the nearest vertical M5 supply strap at or beyond x, going
# away from the macro (westward when west is 1), or "" if there is none
proc nearest_strap_x { x west } {
  set block [ord::get_db_block]
  set best  ""
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX] } {
          continue
        }
        set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
        if { ($west && $center > $x) || (!$west && $center < $x) } {
          continue
        }
        if { $best eq "" || abs($center - $x) < abs($best - $x) } {
          set best $center
        }
      }
    }
  }
  return $best
}

# Each memory gets a clock buffer of its own beside its clock pins, fed
# from the net one level above the nearest leaf buffer. The memory's two
# clock pins and the wire to it load a leaf too heavily (25 fF each), which
# put the memories up to 290 ps behind the registers on the first routed
# lane; one buffer level in place of the leaf's keeps them level.
proc attach_memory_clocks { } {
  if { ![info exists ::memory_clock_detached] } {
    utl::error FLW 822 "No memory clock pins were taken off before the tree."
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::memory_clock_buffer]
  if { $master eq "NULL" } {
    utl::error FLW 824 "No clock buffer $::memory_clock_buffer."
  }

  set by_memory [dict create]
  foreach entry $::memory_clock_detached {
    lassign $entry iterm root_name
    dict lappend by_memory [[$iterm getInst] getName] $entry
  }

  dict for {memory entries} $by_memory {
    set root_name [lindex $entries 0 1]
    set leaves [clock_leaf_drivers $root_name]
    if { [llength $leaves] == 0 } {
      utl::error FLW 823 "The tree of $root_name has no leaf buffers."
    }

    lassign [[lindex $entries 0 0] getAvgXY] - x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf inst net
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    set parent "NULL"
    foreach iterm [$best getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set parent [$iterm getNet]
      }
    }

    set suffix [memory_clock_suffix $memory]
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$suffix"]
    set net    [odb::dbNet_create $block "clknet_memory_$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }

    # Beside the pins, outside the macro, on the nearest M5 supply strap
    # at least 3 um out; legalized with the rest. Three microns out puts
    # it at the rows' ends, which the straps feed from one side only: there
    # the first routed lane's memory clock buffer dropped 0.78% of the
    # supply, against a limit of 0.6%.
    set macro_box [[[lindex $entries 0 0] getInst] getBBox]
    set west   [expr { abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) }]
    set side_x [expr { $west ? [$macro_box xMin] - [ord::microns_to_dbu 3.0] : [$macro_box xMax] + [ord::microns_to_dbu 3.0] }]
    set strap  [nearest_strap_x $side_x $west]
    if { $strap ne "" } {
      set side_x [expr { $strap - [$master getWidth] / 2 }]
    }
    $buffer setLocation $side_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s from %s (leaf %s %.1f um away)" $memory [$buffer getName] [$parent getName] [$best getName] \
      [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  }
}
