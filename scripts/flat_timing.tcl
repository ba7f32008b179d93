# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four lanes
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
set lane_results build/fps_lane/results/asap7/fps_lane/base
set top_results  build/fps_top/results/asap7/fps_top/base

set top_netlist  [setting FLAT_TOP_NETLIST  $top_results/6_final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $lane_results/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF     $top_results/6_final.spef]
set lane_spef    [setting FLAT_LANE_SPEF    $lane_results/6_final.spef]
set modes        [setting FLAT_MODES   "func shift mbist"]
set corners      [setting FLAT_CORNERS "slow fast"]
set out          [setting FLAT_OUT     build/own_checks/flat]
set jobs         [expr { min([setting FLAT_JOBS 3], 4) }]

# FLAT_DEV=1 marks a run on other inputs, which may then skip the SPEF
# (FLAT_TOP_SPEF=none FLAT_LANE_SPEF=none) and never passes.
set development  [expr { [setting FLAT_DEV 0] eq "1" }]

# ============================================================================
# One session: a mode at a corner
# ============================================================================

proc time_ui { value } {
  if { abs($value) > 1e20 } {
    return [expr { $value > 0 ? "inf" : "-inf" }]
  }
  return [format %.1f [sta::time_sta_ui $value]]
}

proc finite { value } {
  return [expr { $value ne "inf" && $value ne "-inf" && $value ne "" }]
}

# Drivers that report_parasitic_annotation lists, split by whether their
# net reaches any other pin or port.
proc unannotated_drivers { report } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set floating {}
  set listed 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
      set listed 1
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated} $line -> partial] } {
      set listed 2
      continue
    }
    set name [string trim $line]
    if { $name eq "" || $listed == 0 } {
      continue
    }
    if { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
      set others [expr { [llength [get_ports -quiet -of_objects $net]] - 1 }]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set others -1
    }
    if { $net ne "" && $net ne "NULL" } {
      incr others [llength [get_pins -quiet -of_objects $net]]
    }
    if { $others > 0 } {
      lappend loaded $name
    } else {
      lappend floating $name
    }
  }
  if { ![info exists count] || ![info exists partial] } {
    error "report_parasitic_annotation gave no count"
  }
  set file [open $report w]
  puts $file "unannotated drivers $count, partially $partial"
  foreach name $loaded {
    puts $file "loaded   $name"
  }
  foreach name $floating {
    puts $file "floating $name"
  }
  close $file
  return [list [expr { [llength $loaded] + $partial }] [llength $floating]]
}

# Register clock pins that no clock edge reaches
proc untimed_registers { report } {
  set untimed {}
  foreach pin [all_registers -clock_pins] {
    set timed 0
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if { [string is double -strict $arrival] && ![string match -nocase *inf* $arrival] } {
        set timed 1
      }
    }
    if { !$timed } {
      lappend untimed [get_full_name $pin]
    }
  }
  set file [open $report w]
  foreach name $untimed {
    puts $file $name
  }
  close $file
  return [llength $untimed]
}

proc run_session { mode corner } {
  global top_netlist lane_netlist top_spef lane_spef out development
  set started [clock milliseconds]
  set folder  [file join $out ${mode}_$corner]
  file mkdir $folder
  set result  [dict create mode $mode corner $corner notes {}]

  # Inputs
  set libraries [setting FLAT_[string toupper $corner]_LIBS ""]
  if { $libraries eq "" } {
    error "FLAT_[string toupper $corner]_LIBS is empty; run scripts/flat_timing.sh"
  }
  set spefs [list $top_spef $lane_spef]
  if { $development && "none" in $spefs } {
    set spefs {}
    dict lappend result notes "no SPEF read"
  } elseif { "none" in $spefs } {
    error "SPEF set to none outside a development run (FLAT_DEV=1)"
  }
  foreach file [concat $libraries [list $top_netlist $lane_netlist] $spefs] {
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
  read_verilog $top_netlist
  read_verilog $lane_netlist
  if { ![link_design fps_top] } {
    error "fps_top did not link"
  }
  set lanes {}
  foreach cell [get_cells -quiet -filter "ref_name == fps_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  set lanes [lsort -dictionary $lanes]
  if { [llength $lanes] != 4 } {
    error "expected four fps_lane instances, found [llength $lanes]: $lanes"
  }
  foreach lane $lanes {
    if { ![get_property [get_cells $lane] is_hierarchical] } {
      error "$lane is not linked to the lane netlist"
    }
  }
  dict set result lanes $lanes
  set black_boxes 0
  foreach cell [get_cells -hierarchical *] {
    if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "" } {
      incr black_boxes
    }
  }

  # Parasitics
  if { [llength $spefs] } {
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
    lassign [unannotated_drivers [file join $folder unannotated.rpt]] loaded floating
    dict set result unannotated $loaded
    dict set result floating $floating
  } else {
    dict set result unannotated -
    dict set result floating -
  }

  # Constraints
  set ::clock_tree_built 1
  read_sdc constraints/fps_top.$mode.sdc

  # The SDC's output loads come after the first read of the parasitics,
  # and OpenSTA times such a load wrongly until the SPEF is read again.
  # The first read stays, since the mean clock arrival needs the wires.
  if { [llength $spefs] } {
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }

  # The lane memories have a typical view only. The lane's own SDC derates
  # them, which the top's SDC cannot, since it never sees the lane's cells.
  foreach memory {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
  # in shift mode every gated register would go untimed. test_mode reaches
  # only ICG test enables, so its case analysis is lifted after the SDC is
  # read, and its paths are cut, since the port stays static in shift. The
  # gates pass the clock either way. The trace crosses the constant arcs,
  # which a plain get_fanout stops at.
  if { $mode eq "shift" } {
    set enables [get_fanout -flat -endpoints_only -trace_arcs all -from [get_ports test_mode]]
    if { ![llength $enables] } {
      error "test_mode reaches no clock gate"
    }
    set other {}
    foreach pin $enables {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if { ![string match ICG* $cell] || [get_property $pin lib_pin_name] ne "SE" } {
        lappend other [get_full_name $pin]
      }
    }
    if { [llength $other] } {
      error "test_mode reaches [llength $other] pins other than ICG test enables, first [lindex $other 0]"
    }
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    dict lappend result notes "test_mode case analysis lifted at [llength $enables] ICG test enables"
  }

  # Slack
  foreach {check side} {setup max hold min} {
    dict set result ${check}_worst [time_ui [sta::worst_slack_cmd $side]]
    dict set result ${check}_total [time_ui [sta::total_negative_slack_cmd $side]]
    dict set result ${check}_violators [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin fanout} \
      -digits 1 > [file join $folder ${check}_paths.rpt]
  }
  dict set result untimed [untimed_registers [file join $folder untimed.rpt]]
  dict set result black_boxes $black_boxes
  dict set result seconds [expr { ([clock milliseconds] - $started) / 1000 }]
  return $result
}

# ============================================================================
# Judgement of one session's figures
# ============================================================================

proc session_faults { result } {
  global development
  set faults {}
  foreach check {setup hold} {
    set worst [dict get $result ${check}_worst]
    if { ![finite $worst] } {
      lappend faults "no $check paths"
    } elseif { $worst < 0 } {
      lappend faults "$check slack $worst ps"
    }
  }
  if { [dict get $result unannotated] eq "-" } {
    if { !$development } {
      lappend faults "no parasitics"
    }
  } elseif { [dict get $result unannotated] > 0 } {
    lappend faults "[dict get $result unannotated] loaded nets unannotated"
  }
  if { [dict get $result untimed] > 0 } {
    lappend faults "[dict get $result untimed] register clock pins untimed"
  }
  if { [dict get $result black_boxes] > 0 } {
    lappend faults "[dict get $result black_boxes] cells without Liberty"
  }
  return $faults
}

# Each mode and corner runs in an sta session of its own, which the loop
# below starts by running this script again with FLAT_SESSION set.
if { [info exists ::env(FLAT_SESSION)] } {
  lassign [split $::env(FLAT_SESSION) /] mode corner
  set file [file join $out ${mode}_$corner result.tcl]
  file delete -force $file
  if { [catch { run_session $mode $corner } result] } {
    puts "error: $result"
    exit 1
  }
  set channel [open $file w]
  puts $channel [list set result $result]
  close $channel
  set faults [session_faults $result]
  puts "session $mode/$corner: $result"
  puts "session $mode/$corner [expr { [llength $faults] ? "FAIL: [join $faults {, }]" : "clean" }]"
  exit [expr { [llength $faults] ? 1 : 0 }]
}

# ============================================================================
# Sessions
# ============================================================================

set started [clock seconds]
file mkdir $out
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}

set pending $sessions
set running {}
while { [llength $pending] || [llength $running] } {
  while { [llength $pending] && [llength $running] < $jobs } {
    set pending [lassign $pending session]
    lassign $session mode corner
    file mkdir [file join $out ${mode}_$corner]
    file delete -force [file join $out ${mode}_$corner result.tcl]
    set ::env(FLAT_SESSION) "$mode/$corner"
    set log [file join $out ${mode}_$corner session.log]
    lappend running [open "|sta -no_init -exit $script >& $log" w]
    unset ::env(FLAT_SESSION)
  }
  set running [lassign $running channel]
  catch { close $channel }
}

# ============================================================================
# Results
# ============================================================================

set failures {}
set notes {}
puts ""
puts [format "%-6s %-6s %10s %12s %6s %10s %12s %6s %11s %8s %6s" \
  Mode Corner "Setup WNS" "Setup TNS" Viol "Hold WNS" "Hold TNS" Viol Unannotated Untimed Time]
puts [string repeat - 101]
foreach session $sessions {
  lassign $session mode corner
  set file [file join $out ${mode}_$corner result.tcl]
  if { ![file readable $file] } {
    set log [file join $out ${mode}_$corner session.log]
    set reason "no result"
    if { [file readable $log] } {
      set channel [open $log]
      set lines [split [string trim [read $channel]] "\n"]
      close $channel
      set reason [lindex $lines end]
    }
    puts [format "%-6s %-6s %s" $mode $corner "no result ($reason)"]
    lappend failures "$mode/$corner: $reason"
    continue
  }
  source $file
  puts [format "%-6s %-6s %10s %12s %6s %10s %12s %6s %11s %8s %5ss" $mode $corner \
    [dict get $result setup_worst] [dict get $result setup_total] [dict get $result setup_violators] \
    [dict get $result hold_worst] [dict get $result hold_total] [dict get $result hold_violators] \
    [dict get $result unannotated] [dict get $result untimed] [dict get $result seconds]]
  foreach fault [session_faults $result] {
    lappend failures "$mode/$corner: $fault"
  }
  foreach note [dict get $result notes] {
    lappend notes "$mode/$corner: $note"
  }
}
puts ""
puts "Slack in ps. Unannotated counts loaded nets without parasitics."
puts "Paths: $out/MODE_CORNER/setup_paths.rpt and hold_paths.rpt"
puts "Lanes: [expr { [info exists result] ? [dict get $result lanes] : "unknown" }]"
puts "Top: $top_netlist, $top_spef"
puts "Lane: $lane_netlist, $lane_spef"
foreach note [lsort -unique $notes] {
  puts "Note: $note"
}
foreach failure $failures {
  puts "Failed: $failure"
}
puts "Run time: [expr { [clock seconds] - $started }] s, [llength $sessions] sessions, at most $jobs at a time"

if { [llength $failures] } {
  if { $development } {
    puts "Development run on non-final inputs: not a final result."
  }
  puts "FLAT TIMING FAIL"
  exit 1
}
if { $development } {
  puts "Development run on non-final inputs: not a final result."
  puts "FLAT TIMING PARTIAL"
  exit 2
}
if { [lsort $modes] ne {func mbist shift} || [lsort $corners] ne {fast slow} } {
  puts "Only $modes at $corners were timed: not a final result."
  puts "FLAT TIMING PARTIAL"
  exit 2
}
puts "FLAT TIMING PASS"
exit 0
