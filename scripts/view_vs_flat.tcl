# ============================================================================
# view_vs_flat.tcl
# Lane-boundary slack through the views against flat timing
# ============================================================================

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Inputs, final files unless the environment names others
set corner       [setting VIEW_FLAT_CORNER fast]
set lane_results build/fps_lane/results/asap7/fps_lane/base
set top_results  build/fps_top/results/asap7/fps_top/base

set lane_view    [setting VIEW_FLAT_LANE_VIEW    $lane_results/fps_lane_$corner.lib]
set top_netlist  [setting VIEW_FLAT_TOP_NETLIST  $top_results/6_final.v]
set lane_netlist [setting VIEW_FLAT_LANE_NETLIST $lane_results/6_final.v]
set top_spef     [setting VIEW_FLAT_TOP_SPEF     $top_results/6_final.spef]
set lane_spef    [setting VIEW_FLAT_LANE_SPEF    $lane_results/6_final.spef]
set mode         [setting VIEW_FLAT_MODE      func]
set checks       [setting VIEW_FLAT_CHECKS    "hold setup"]
set count        [setting VIEW_FLAT_COUNT     20]
set out          [setting VIEW_FLAT_OUT       build/own_checks/view_vs_flat]

# Boundary paths compared: out of the lanes (lane-to-top), into them
# (top-to-lane), or both, the worst $count of each check over the set
set direction    [setting VIEW_FLAT_DIRECTION both]

# A view may read worse than flat timing, not better: a path fails where
# the view's slack exceeds the flat one by more than the check's
# tolerance. The default covers the interpolation between the views'
# table points. Where the views are known to read better, the caller
# gives the stated correction (Integration Notes, section 2).
set tolerances [dict create \
  setup [setting VIEW_FLAT_TOLERANCE_SETUP 0.5] \
  hold  [setting VIEW_FLAT_TOLERANCE_HOLD  0.5]]

# ============================================================================
# Session helpers
# ============================================================================

proc read_inputs { kind } {
  global corner lane_view top_netlist lane_netlist top_spef lane_spef mode

  # Shift mode needs the ICG case-analysis workaround of flat_timing.tcl,
  # which the views cannot take, so only func and mbist are compared.
  if { $mode ni {func mbist} } {
    error "mode $mode is not compared, only func and mbist"
  }
  set libraries [setting VIEW_FLAT_LIBS ""]
  if { $libraries eq "" } {
    error "VIEW_FLAT_LIBS is empty; run scripts/view_vs_flat.sh"
  }
  set files [concat $libraries [list $top_netlist $top_spef]]
  if { $kind eq "view" } {
    lappend files $lane_view
  } else {
    lappend files $lane_netlist $lane_spef
  }
  foreach file $files {
    if { ![file readable $file] } {
      error "missing input $file"
    }
  }

  # Netlists
  suppress_msg 1212
  sta::set_thread_count 1
  foreach library $libraries {
    read_liberty $library
  }
  if { $kind eq "view" } {
    read_liberty $lane_view
  }
  read_verilog $top_netlist
  if { $kind eq "flat" } {
    read_verilog $lane_netlist
  }
  if { ![link_design fps_top] } {
    error "fps_top did not link"
  }
  set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == fps_lane" *] { get_full_name $cell }]]
  if { [llength $lanes] != 4 } {
    error "expected four fps_lane instances, found [llength $lanes]: $lanes"
  }
  foreach lane $lanes {
    set hierarchical [get_property [get_cells $lane] is_hierarchical]
    if { $kind eq "view" && ($hierarchical || [get_property [get_cells $lane] liberty_cell] eq "") } {
      error "$lane is not bound to the lane view"
    }
    if { $kind eq "flat" && !$hierarchical } {
      error "$lane is not linked to the lane netlist"
    }
  }

  # Parasitics, read again after the SDC, whose output loads OpenSTA
  # would otherwise time wrongly. The first read stays, since the mean
  # clock arrival needs the wires.
  set ::clock_tree_built 1
  read_parasitics $kind $lanes
  read_sdc constraints/fps_top.$mode.sdc
  read_parasitics $kind $lanes

  # The lane memories' derates of the lane SDC, as in flat_timing.tcl.
  # write_timing_model sets every derate aside, so the views carry none.
  if { $kind eq "flat" } {
    foreach memory {fakeram_256x128 fakeregfile_128x64} {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
      set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
    }
  }
  return $lanes
}

proc read_parasitics { kind lanes } {
  global top_spef lane_spef
  read_spef $top_spef
  if { $kind eq "flat" } {
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }
}

proc lane_pin { name lanes } {
  foreach lane $lanes {
    if { [string first "$lane/" $name] == 0 } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# View session: the worst boundary paths and their slack
# ============================================================================

proc view_session { folder } {
  global count checks direction
  set sides [dict get {both {-from -to} out {-from} in {-to}} $direction]
  set lanes [read_inputs view]
  set cells [get_cells $lanes]
  set paths {}
  foreach {check side} {hold min setup max} {
    if { $check ni $checks } {
      continue
    }
    set found {}
    foreach side_flag $sides {
      foreach end [find_timing_paths $side_flag $cells -path_delay $side \
                     -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start  [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set through {}
        foreach point [get_property $end points] {
          set name [get_full_name [get_property $point pin]]
          if { [lane_pin $name $lanes] && $name ni $through } {
            lappend through $name
          }
        }
        dict set found [list $start $finish] [list $check $side $start $finish $through \
          [get_property $end slack]]
      }
    }
    set ranked [lsort -real -index 5 [dict values $found]]
    set ranked [lrange $ranked 0 [expr { $count - 1 }]]
    if { [llength $ranked] } {
      report_checks -path_delay $side -through [get_pins [lindex $ranked 0 4 0]] \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 2 \
        > [file join $folder view_${check}_worst.rpt]
    }
    lappend paths {*}$ranked
  }
  return [dict create lanes $lanes paths $paths]
}

# ============================================================================
# Flat session: the same paths through the lanes' netlists
# ============================================================================

# Each path keeps its boundary pins, which are hierarchical pins here, and
# its start and end where they lie outside the lanes. The start goes in as
# a through pin, since the view names a register's output as the start.
proc flat_session { folder paths } {
  set lanes [read_inputs flat]
  set slacks {}
  set first {}
  foreach path $paths {
    lassign $path check side start finish through
    set arguments [list -path_delay $side]
    set pins [list $start]
    foreach pin $through {
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if { ![llength $object] } {
        set object [get_ports $pin]
      }
      lappend arguments -through $object
    }
    if { ![lane_pin $finish $lanes] } {
      set object [get_pins -quiet $finish]
      if { ![llength $object] } {
        set object [get_ports $finish]
      }
      lappend arguments -to $object
    }
    set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } {
      lappend slacks [get_property [lindex $ends 0] slack]
    } else {
      lappend slacks none
    }
    if { $check ni $first } {
      lappend first $check
      report_checks {*}$arguments -format full_clock_expanded -fields {slew cap input_pin} \
        -digits 2 > [file join $folder flat_${check}_worst.rpt]
    }
  }
  return [dict create lanes $lanes slacks $slacks]
}

# ============================================================================
# Sessions
# ============================================================================

# Each analysis runs in an sta session of its own, one corner loaded, which
# the code below starts by running this script again with VIEW_FLAT_SESSION.
if { $direction ni {both out in} } {
  puts "VIEW_FLAT_DIRECTION must be both, out or in, not $direction"
  puts "VIEW VS FLAT FAIL"
  exit 1
}
if { [info exists ::env(VIEW_FLAT_SESSION)] } {
  set kind $::env(VIEW_FLAT_SESSION)
  set folder [file join $out $corner]
  set file [file join $folder $kind.tcl]
  file delete -force $file
  if { $kind eq "view" } {
    set status [catch { view_session $folder } result]
  } else {
    set channel [open [file join $folder view.tcl]]
    eval [read $channel]
    close $channel
    set status [catch { flat_session $folder [dict get $result paths] } result]
  }
  if { $status } {
    puts "error: $result"
    exit 1
  }
  set channel [open $file w]
  puts $channel [list set result $result]
  close $channel
  exit 0
}

set started [clock seconds]
set folder [file join $out $corner]
file mkdir $folder
set failures {}
foreach kind {view flat} {
  set log [file join $folder $kind.log]
  file delete -force [file join $folder $kind.tcl]
  set ::env(VIEW_FLAT_SESSION) $kind
  catch { exec sta -no_init -exit $script >& $log }
  unset ::env(VIEW_FLAT_SESSION)
  if { ![file readable [file join $folder $kind.tcl]] } {
    set channel [open $log]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    lappend failures "$kind session: [lindex $lines end]"
    break
  }
}

# ============================================================================
# Results
# ============================================================================

if { ![llength $failures] } {
  source [file join $folder view.tcl]
  set paths [dict get $result paths]
  set lanes [dict get $result lanes]
  source [file join $folder flat.tcl]
  set slacks [dict get $result slacks]
  if { ![llength $paths] } {
    lappend failures "no boundary paths through the lanes"
  }
  foreach check $checks {
    if { $check ni {hold setup} } {
      lappend failures "unknown check $check in VIEW_FLAT_CHECKS"
    } elseif { ![llength [lsearch -all -index 0 $paths $check]] } {
      lappend failures "no $check paths through the lanes"
    }
  }

  puts ""
  puts [format "%-5s %-22s %-48s %7s %7s %6s" Check "Lane pin" "Top start or end" View Flat Diff]
  puts [string repeat - 100]
  set worst -1e9
  set pessimism 1e9
  foreach path $paths flat $slacks {
    lassign $path check side start finish through view
    set pin [lindex $through 0]
    set outside [expr { [lane_pin $start $lanes] ? $finish : $start }]
    if { $flat eq "none" } {
      puts [format "%-5s %-22s %-48s %7.1f %7s %6s" $check $pin $outside $view none -]
      lappend failures "$check $start -> $finish has no flat path"
      continue
    }
    set difference [expr { $view - $flat }]
    set tolerance [dict get $tolerances $check]
    set mark [expr { $difference > $tolerance ? "  optimistic" : "" }]
    puts [format "%-5s %-22s %-48s %7.1f %7.1f %6.1f%s" $check $pin $outside $view $flat $difference $mark]
    if { $difference > $worst } {
      set worst $difference
    }
    if { $difference < $pessimism } {
      set pessimism $difference
    }
    if { $difference > $tolerance } {
      lappend failures [format "%s %s -> %s: view %.1f ps, flat %.1f ps" $check $start $finish $view $flat]
    }
  }
  puts ""
  puts "Slack in ps; Diff is view minus flat, positive where the view is optimistic."
  if { [llength $paths] } {
    puts [format "View minus flat from %.1f to %.1f ps over %d paths; at most %.1f ps allowed on setup, %.1f on hold" \
            $pessimism $worst [llength $paths] [dict get $tolerances setup] [dict get $tolerances hold]]
  }
}
puts "Corner $corner, mode $mode, worst $count paths through the lanes ([dict get {both {in and out} out {lane-to-top} in {top-to-lane}} $direction]) for each of: $checks"
puts "View: $lane_view"
puts "Top: $top_netlist, $top_spef"
puts "Lane: $lane_netlist, $lane_spef"
puts "Paths: $folder/view_*_worst.rpt and flat_*_worst.rpt"
foreach failure $failures {
  puts "Failed: $failure"
}
puts "Run time: [expr { [clock seconds] - $started }] s"
if { [llength $failures] } {
  puts "VIEW VS FLAT FAIL"
  exit 1
}
puts "VIEW VS FLAT PASS"
exit 0
