# ============================================================================
# port_clock_skew.tcl
# Clock arrival at the lane's port registers
# ============================================================================

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Inputs, final files unless the environment names others. SKEW_DEV=1
# marks a development run, which never passes and may take placement
# parasitics (SKEW_SPEF=estimate) in place of a SPEF.
set lane_results build/fps_lane/results/asap7/fps_lane/base
set odb          [setting SKEW_ODB  $lane_results/6_final.odb]
set spef         [setting SKEW_SPEF $lane_results/6_final.spef]
set out          [setting SKEW_OUT  build/own_checks/skew]
set development  [expr { [setting SKEW_DEV 0] eq "1" }]
set corners      {slow fast}

# The kit's rule for port registers: within 5% of the period or 30 ps of
# the mean, whichever is wider (47.15 ps at 943 ps)
set limit        [expr { max(0.05 * 943.0, 30.0) }]

# Ports that reach registers only through the scan and clock-gate test paths
set test_ports {scan_en test_mode scan_in* scan_out*}

proc is_test_port { name } {
  foreach pattern $::test_ports {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# One corner
# ============================================================================

# Loaded drivers without parasitics, as report_parasitic_annotation lists them
proc unannotated_loaded { } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded 0
  set listed 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) unannotated} $line] } {
      set listed 1
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated} $line -> partial] } {
      incr loaded $partial
      set listed 0
      continue
    }
    set name [string trim $line]
    if { !$listed || $name eq "" } {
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
      incr loaded
    }
  }
  if { ![info exists partial] } {
    error "report_parasitic_annotation gave no count"
  }
  return $loaded
}

proc run_corner { corner } {
  global odb spef development
  set result [dict create corner $corner]
  set libraries [setting SKEW_LIBS ""]
  if { $libraries eq "" } {
    error "no Liberty list for the $corner corner"
  }
  if { $spef eq "estimate" && !$development } {
    error "placement parasitics outside a development run (SKEW_DEV=1)"
  }
  foreach file [concat $libraries [list $odb] [expr { $spef eq "estimate" ? {} : [list $spef] }]] {
    if { ![file readable $file] } {
      error "missing input $file"
    }
  }

  # Database and parasitics
  suppress_message STA 1212
  read_db $odb
  foreach library $libraries {
    read_liberty $library
  }
  if { $spef eq "estimate" } {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    dict set result unannotated -
  } else {
    read_spef $spef
    dict set result unannotated [unannotated_loaded]
  }

  # Constraints, with the clock propagated through the built tree
  set ::clock_tree_built 1
  read_sdc constraints/fps_lane.func.sdc
  dict set result mean [mean_clock_arrival clk]

  # Clock arrival of every register, midway between early and late as for
  # the port budgets. Memories are no sinks of the register tree.
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        lappend macros [$master getName]
      }
    }
  }
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] in $macros } {
      continue
    }
    set name [get_full_name $cell]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || [string match -nocase *inf* $late] } {
      dict set arrivals $name untimed
    } else {
      dict set arrivals $name [expr { ($late + $early) / 2.0 }]
    }
  }
  dict set result arrivals $arrivals

  # Registers on paths from the inputs and to the outputs
  set data {}
  set test {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if { $port_name eq "clk" } {
      continue
    }
    foreach pin [get_fanout -flat -endpoints_only -from $port] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $arrivals $name] } {
        lappend [expr { [is_test_port $port_name] ? "test" : "data" }] $name
      }
    }
  }
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach pin [get_fanin -flat -startpoints_only -to $port] {
      if { [catch { get_full_name [get_cells -of_objects $pin] } name] } {
        continue
      }
      if { [dict exists $arrivals $name] } {
        lappend [expr { [is_test_port $port_name] ? "test" : "data" }] $name
      }
    }
  }
  dict set result data [lsort -unique $data]
  dict set result test [lsort -unique $test]
  return $result
}

# Each corner is timed in an openroad session of its own, which the loop
# below starts by running this script again with SKEW_CORNER set.
if { [info exists ::env(SKEW_CORNER)] } {
  set corner $::env(SKEW_CORNER)
  set file [file join $out $corner.result.tcl]
  file delete -force $file
  if { [catch { run_corner $corner } result] } {
    puts "error: $result"
    exit 1
  }
  set channel [open $file w]
  puts $channel [list set result $result]
  close $channel
  puts "corner $corner done"
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

set started [clock seconds]
file mkdir $out
file delete -force [file join $out insertion.tcl]
if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# Liberty lists of the lane flow, memories included
set running {}
foreach corner $corners {
  set list [expr { $corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES" }]
  set ::env(SKEW_LIBS) ""
  catch {
    set printed [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
      DESIGN_CONFIG=[pwd]/flow/fps_lane/config.mk WORK_HOME=build/own_checks/make print-$list]
    set ::env(SKEW_LIBS) [lindex [regexp -inline -line "^$list: (.*)\$" $printed] 1]
  }
  set ::env(SKEW_CORNER) $corner
  file delete -force [file join $out $corner.result.tcl]
  lappend running [open "|openroad -no_init -exit -threads 2 $script >& [file join $out $corner.log]" w]
  unset ::env(SKEW_CORNER)
}
foreach channel $running {
  catch { close $channel }
}

# ============================================================================
# Results
# ============================================================================

set failures {}
set results [dict create]
foreach corner $corners {
  set file [file join $out $corner.result.tcl]
  if { ![file readable $file] } {
    set channel [open [file join $out $corner.log]]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    lappend failures "$corner: [lindex $lines end]"
    continue
  }
  source $file
  dict set results $corner $result
}

proc statistics { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [expr { $sum / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if { [dict size $results] == [llength $corners] } {
  set slow [dict get $results slow]
  set data [dict get $slow data]
  set test [lmap name [dict get $slow test] { expr { $name in $data ? [continue] : $name } }]
  set port_registers [lsort -unique [concat $data $test]]
  if { ![llength $port_registers] } {
    lappend failures "no register on a port path"
  }

  puts ""
  puts "Insertion delay from the clk port, every register (ps)"
  puts [format "%-7s %10s %10s %10s %10s %10s %10s" Corner Registers "SDC mean" Mean Min Max Spread]
  puts [string repeat - 73]
  foreach corner $corners {
    set result [dict get $results $corner]
    set timed {}
    dict for {name arrival} [dict get $result arrivals] {
      if { $arrival ne "untimed" } {
        lappend timed $arrival
      }
    }
    set untimed [expr { [dict size [dict get $result arrivals]] - [llength $timed] }]
    if { $untimed } {
      lappend failures "$corner: $untimed registers without a clock arrival"
    }
    if { ![llength $timed] } {
      lappend failures "$corner: no register with a clock arrival"
      continue
    }
    lassign [statistics $timed] mean minimum maximum
    puts [format "%-7s %10d %10.1f %10.1f %10.1f %10.1f %10.1f" $corner [llength $timed] \
      [dict get $result mean] $mean $minimum $maximum [expr { $maximum - $minimum }]]
    set unannotated [dict get $result unannotated]
    if { $unannotated ne "-" && $unannotated > 0 } {
      lappend failures "$corner: $unannotated loaded nets unannotated"
    }
  }

  # Each port register against the SDC mean of its corner
  set listing [open [file join $out port_registers.txt] w]
  puts $listing [format "%-60s %-5s %10s %8s %10s %8s" Register Group Slow Offset Fast Offset]
  set offenders {}
  set summary [dict create]
  foreach name $port_registers {
    set group [expr { $name in $data ? "data" : "test" }]
    set row [list $name $group]
    set worst 0.0
    foreach corner $corners {
      set result  [dict get $results $corner]
      set arrival [dict get $result arrivals $name]
      if { $arrival eq "untimed" } {
        lappend row untimed -
        set worst inf
        continue
      }
      set offset [expr { $arrival - [dict get $result mean] }]
      lappend row [format %.1f $arrival] [format %+.1f $offset]
      dict lappend summary $corner,$group $arrival
      dict lappend summary $corner,offset $offset
      if { $worst ne "inf" && abs($offset) > abs($worst) } {
        set worst $offset
      }
    }
    puts $listing [format "%-60s %-5s %10s %8s %10s %8s" {*}$row]
    if { $worst eq "inf" } {
      lappend offenders [list $name $group 1e9 untimed]
    } elseif { abs($worst) > $limit } {
      lappend offenders [list $name $group [expr { abs($worst) }] [format %+.1f $worst]]
    }
  }
  close $listing

  puts ""
  puts "Port registers against the SDC mean, limit $limit ps (ps)"
  puts [format "%-7s %-5s %10s %10s %10s %10s %12s" Corner Group Registers Min Max Spread "Worst offset"]
  puts [string repeat - 71]
  foreach corner $corners {
    foreach group {data test} {
      if { ![dict exists $summary $corner,$group] } {
        continue
      }
      set values [dict get $summary $corner,$group]
      lassign [statistics $values] mean minimum maximum
      set mean_sdc [dict get $results $corner mean]
      set worst [expr { abs($minimum - $mean_sdc) > abs($maximum - $mean_sdc) ? $minimum - $mean_sdc : $maximum - $mean_sdc }]
      puts [format "%-7s %-5s %10d %10.1f %10.1f %10.1f %+12.1f" $corner $group [llength $values] \
        $minimum $maximum [expr { $maximum - $minimum }] $worst]
    }
  }
  puts ""
  puts "Port registers: [llength $data] on data-port paths and [llength $test] more on test-port paths only"

  # The mean arrival of the data-port registers at SS, which the top's
  # clock tree aligns its own registers to (flow/fps_top/lane_clock.tcl)
  if { [dict exists $summary slow,data] } {
    set insertion [lindex [statistics [dict get $summary slow,data]] 0]
    set channel [open [file join $out insertion.tcl] w]
    puts $channel "# Written by scripts/port_clock_skew.tcl from [file tail $odb]"
    puts $channel "# Mean clock arrival of the lane's data-port registers at SS (ps)"
    puts $channel [list set lane_port_insertion_ps [format %.1f $insertion]]
    close $channel
    puts [format "Data-port registers' mean arrival at SS: %.1f ps, written to %s" $insertion \
      [file join $out insertion.tcl]]
  } else {
    lappend failures "no data-port register at SS for the insertion"
  }
  puts "Listing: [file join $out port_registers.txt]"
  if { [llength $offenders] } {
    puts "Worst registers beyond $limit ps:"
    foreach offender [lrange [lsort -real -decreasing -index 2 $offenders] 0 9] {
      lassign $offender name group magnitude offset
      puts [format "  %-60s %-5s %8s" $name $group $offset]
    }
    lappend failures "[llength $offenders] port registers more than $limit ps from the mean"
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts ""
puts "Database: $odb"
puts "Parasitics: [expr { $spef eq "estimate" ? "placement estimate" : $spef }]"
puts "Run time: [expr { [clock seconds] - $started }] s"
foreach failure $failures {
  puts "Failed: $failure"
}
if { [llength $failures] } {
  if { $development } {
    puts "Development run on non-final inputs: not a final result."
  }
  puts "PORT CLOCK SKEW FAIL"
  exit 1
}
if { $development } {
  puts "Development run on non-final inputs: not a final result."
  puts "PORT CLOCK SKEW PARTIAL"
  exit 2
}
puts "PORT CLOCK SKEW PASS"
exit 0
