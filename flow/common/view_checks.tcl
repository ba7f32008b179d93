# ============================================================================
# view_checks.tcl
# Setup, hold and clock-to-output tables of a timing view
# ============================================================================

# Started by views.tcl in a session of its own, one corner loaded, on the
# routed level and its SPEF, under VIEW_CHECK_SDC_FILE, which sources the
# view's port slews. It writes VIEW_CHECK_OUT, a Tcl file that sets
# ::view_checks to a dict:
#
#   data_slews, clock_slews, loads
#                                 the table indices, in ps and fF
#   check PIN setup|hold rise|fall {matrix undrated}
#                                 the check value with derates, one row a
#                                 data slew and one column a clock slew,
#                                 and the value at the view SDC's slews
#                                 without derates, as write_timing_model
#                                 computes it
#   output PIN rise|fall {late early}
#                                 the latest and earliest clock-to-output
#                                 arrival at the pin, one row a clock slew
#                                 and one column a load, without derates
#
# A check value is the data path from the pin less the clock path to the
# capturing register plus the register's own setup time (setup), or the
# clock path plus the hold time less the data path (hold), the larger over
# the pin's endpoints, as write_timing_model defines it. With an input
# delay of 0 at the ideal edge, no uncertainty and no reconvergence
# (the launch has no clock path), setup slack is the period less the value
# and hold slack is the value negated.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_CHECK_SDC_FILE)

set clocks [get_clocks *]
if { [llength $clocks] != 1 } {
  utl::error FLW 920 "View checks expect one clock, not [llength $clocks]."
}
set period [get_property [lindex $clocks 0] period]
foreach name {view_data_slew view_clock_slew view_data_inputs view_data_names view_constant_inputs} {
  if { ![info exists ::$name] } {
    utl::error FLW 936 "View check SDC sets no $name."
  }
}

# Table indices from an ideal edge to the view's slew limit, in nine
# steps, and the view's own load axis for the clock-to-output delays
proc slew_steps { limit count } {
  return [lmap step [lsearch -all [lrepeat $count x] x] { expr { $limit * $step / double($count - 1) } }]
}
set data_slews  [slew_steps $::view_data_slew 9]
set clock_slews [slew_steps $::view_clock_slew 9]
set loads       $::env(VIEW_CHECK_LOADS)

proc set_slews { data_min data_max clock_min clock_max } {
  set_input_transition -min $data_min  $::view_data_inputs
  set_input_transition -max $data_max  $::view_data_inputs
  set_input_transition -min $clock_min [get_ports clk]
  set_input_transition -max $clock_max [get_ports clk]
}

# Each input and output has a delay of 0 at the ideal edge, so a port's
# own slack gives its values after one update of the timing: setup is the
# period less the input's late slack, hold the input's early slack
# negated, and the output's latest and earliest arrival the period less
# its late slack and its early slack. A port that reaches no endpoint has
# no value.
proc port_slack { port side rf } {
  set slack [get_property $port slack_${side}_$rf]
  return [expr { abs($slack) > 1e6 ? "" : $slack }]
}

# Ports held by case analysis have no values. Their slack reads 0 rather
# than none after some updates, so they are left out by name.
proc check_values { period } {
  set values {}
  foreach port [get_ports $::view_data_names] {
    set name [get_full_name $port]
    if { $name in $::view_constant_inputs } {
      continue
    }
    foreach rf {rise fall} {
      set setup [port_slack $port max $rf]
      set hold [port_slack $port min $rf]
      if { $setup ne "" } {
        dict set values $name setup $rf [expr { $period - $setup }]
      }
      if { $hold ne "" } {
        dict set values $name hold $rf [expr { -$hold }]
      }
    }
  }
  return $values
}

proc output_arrivals { period } {
  set values {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set late [port_slack $port max $rf]
      set early [port_slack $port min $rf]
      if { $late ne "" && $early ne "" } {
        dict set values $name $rf [list [expr { $period - $late }] $early]
      }
    }
  }
  return $values
}

# Derated check values over the grid of slews
set grid {}
foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    set_slews $data_slew $data_slew $clock_slew $clock_slew
    dict set grid $data_slew $clock_slew [check_values $period]
  }
}

# Without derates: the check values at the view SDC's slews, which must
# equal write_timing_model's, then the clock-to-output arrivals over the
# grid of clock slews and loads
unset_timing_derate
set_slews 0 $::view_data_slew 0 $::view_clock_slew
set undrated [check_values $period]
set arrivals {}
foreach clock_slew $clock_slews {
  set_slews 0 0 $clock_slew $clock_slew
  foreach load $loads {
    set_load $load [all_outputs]
    dict set arrivals $clock_slew $load [output_arrivals $period]
  }
}

set result [dict create data_slews $data_slews clock_slews $clock_slews loads $loads \
              check {} output {}]
# The grid's first point names the pins and checks that have values, and
# each must have a value without derates.
set first [dict get $grid [lindex $data_slews 0] [lindex $clock_slews 0]]
dict for {pin checks} $first {
  dict for {check rfs} $checks {
    dict for {rf first_value} $rfs {
      if { ![dict exists $undrated $pin $check $rf] } {
        utl::error FLW 939 "View checks: no $check $rf value of $pin without derates."
      }
      set value [dict get $undrated $pin $check $rf]
      set matrix {}
      foreach data_slew $data_slews {
        set row {}
        foreach clock_slew $clock_slews {
          if { ![dict exists $grid $data_slew $clock_slew $pin $check $rf] } {
            utl::error FLW 921 "View checks: no $check $rf value of $pin at data slew\
 $data_slew ps and clock slew $clock_slew ps."
          }
          lappend row [dict get $grid $data_slew $clock_slew $pin $check $rf]
        }
        lappend matrix $row
      }
      dict set result check $pin $check $rf [list $matrix $value]
    }
  }
}
foreach port [get_ports -filter "direction == output" *] {
  set pin [get_full_name $port]
  foreach rf {rise fall} {
    set late {}
    set early {}
    foreach clock_slew $clock_slews {
      set late_row {}
      set early_row {}
      foreach load $loads {
        if { ![dict exists $arrivals $clock_slew $load $pin $rf] } {
          break
        }
        lassign [dict get $arrivals $clock_slew $load $pin $rf] high low
        lappend late_row $high
        lappend early_row $low
      }
      lappend late $late_row
      lappend early $early_row
    }
    set count [llength [concat {*}$late]]
    if { $count == [llength $clock_slews] * [llength $loads] } {
      dict set result output $pin $rf [list $late $early]
    } elseif { $count } {
      utl::error FLW 937 "View checks: $pin has $rf arrivals at only $count of the grid's points."
    }
  }
}

set channel [open $::env(VIEW_CHECK_OUT) w]
puts $channel [list set ::view_checks $result]
close $channel
utl::info FLW 922 "View checks: [dict size [dict get $result check]] inputs,\
 [dict size [dict get $result output]] outputs, period $period, [llength $data_slews] data slews,\
 [llength $clock_slews] clock slews, [llength $loads] loads."
