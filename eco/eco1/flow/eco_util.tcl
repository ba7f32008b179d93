# ============================================================================
# eco_util.tcl
# Procedures shared by the ECO 1 stages
# ============================================================================

proc read_names { path } {
  set channel [open $path r]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_names { path names } {
  set channel [open $path w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
}

# Every placed cell not named is locked; returns the cells to unlock
proc lock_others { names } {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock { insts } {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Released cells whose place, orientation or master differ from the
# start database, and released cells that are gone
proc compare_with_start { start_odb } {
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_odb
  set block [ord::get_db_block]
  set moved {}
  set resized {}
  set removed {}
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set name [$inst getName]
    set now [$block findInst $name]
    if { $now eq "NULL" } {
      lappend removed $name
      continue
    }
    if { [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient] } {
      lappend moved $name
    }
    if { [[$now getMaster] getName] ne [[$inst getMaster] getName] } {
      lappend resized $name
    }
  }
  odb::dbDatabase_destroy $start
  return [list $moved $resized $removed]
}
