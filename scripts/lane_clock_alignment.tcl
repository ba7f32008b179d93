# ============================================================================
# lane_clock_alignment.tcl
# Lane port registers against the top's registers' mean
# ============================================================================

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set top_results  build/fps_top/results/asap7/fps_top/base
set lane_results build/fps_lane/results/asap7/fps_lane/base
set odb          [setting ALIGN_ODB       $top_results/6_final.odb]
set spef         [setting ALIGN_SPEF      $top_results/6_final.spef]
set insertion    [setting ALIGN_INSERTION $lane_results/port_insertion/insertion.tcl]

# The clock tree's own bounds (flow/fps_top/lane_clock.tcl): no lane's port
# registers after the mean by more than 8 ps, and none ahead of it by more
# than one BUFx24 stage
set latest_ps    8.0
set earliest_ps  -25.0

proc fail { message } {
  puts "Failed: $message"
  puts "LANE CLOCK ALIGNMENT FAIL"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set libraries {}
catch {
  set printed [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[pwd]/flow/fps_top/config.mk WORK_HOME=build/own_checks/make print-SLOW_LIB_FILES]
  set libraries [lindex [regexp -inline -line {^SLOW_LIB_FILES: (.*)$} $printed] 1]
}
if { [llength $libraries] < 3 } {
  fail "no Liberty list for the slow corner"
}
# ALIGN_SPEF=estimate takes placement parasitics, for a development run on
# a database before routing, which never passes
set development [expr { $spef eq "estimate" }]
foreach file [concat $libraries [list $odb $insertion] [expr { $development ? {} : [list $spef] }]] {
  if { ![file readable $file] } {
    fail "missing input $file"
  }
}

source $insertion
if { ![info exists lane_port_insertion_ps] || ![string is double -strict $lane_port_insertion_ps] } {
  fail "$insertion sets no lane_port_insertion_ps"
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb
if { $development } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/fps_top.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Alignment
# ============================================================================

source flow/fps_top/lane_clock.tcl

set mean [mean_register_latency]
puts [format "Lane port-register insertion at SS: %.1f ps (%s)" $lane_port_insertion_ps $insertion]
puts [format "Top registers' mean clock arrival at SS: %.1f ps" $mean]
puts "Arrivals midway between early and late, as the lane's insertion is."
puts ""
puts [format "%-10s %12s %16s %12s" Lane "Clock pin" "Port registers" "From mean"]
set failures {}
set lanes [lane_instances]
if { [llength $lanes] != 4 } {
  fail "[llength $lanes] lane instances, expected 4"
}
foreach lane $lanes {
  set pin [lane_pin_arrival $lane]
  if { ![string is double -strict $pin] } {
    fail "[$lane getName]/clk has no clock arrival"
  }
  set registers [expr { $pin + $lane_port_insertion_ps }]
  set offset [expr { $registers - $mean }]
  puts [format "%-10s %9.1f ps %13.1f ps %+9.1f ps" [$lane getName] $pin $registers $offset]
  if { $offset > $latest_ps || $offset < $earliest_ps } {
    lappend failures [format "%s port registers %+.1f ps from the mean, outside %+.1f to %+.1f ps" \
      [$lane getName] $offset $earliest_ps $latest_ps]
  }
}

puts ""
puts "Database: $odb"
puts "Parasitics: [expr { $development ? "placement estimate" : $spef }]"
foreach failure $failures {
  puts "Failed: $failure"
}
if { [llength $failures] } {
  puts "LANE CLOCK ALIGNMENT FAIL"
  exit 1
}
if { $development } {
  puts "Development run on placement parasitics: not a final result."
  puts "LANE CLOCK ALIGNMENT PARTIAL"
  exit 2
}
puts "LANE CLOCK ALIGNMENT PASS"
exit 0
