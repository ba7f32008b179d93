# ============================================================================
# views.tcl
# Timing view and abstract of a level, one corner
# ============================================================================

# Run through ORFS's run target with CORNERS set to one corner, so that the
# view holds that corner's delays only. The constraints are the view SDC,
# which leaves the ports without a driving cell because write_timing_model
# would count the driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set script_dir [file dirname [file normalize [info script]]]
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 860 "Write one corner per session, not $::env(CORNERS)."
}

# The placed database serves the top's synthesis and early checks before
# the level is routed; its views carry the unbuffered clock net's delay.
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_sdc $::env(VIEW_SDC_FILE)
if { $source eq "6_final" } {
  set_propagated_clock [all_clocks]
}

# The SDC's mean clock arrival computes delays before the view SDC clears
# the output loads, and OpenSTA keeps the loads of that first calculation
# in each reduced net. The SPEF is read again, since write_timing_model
# would otherwise add the stale 10 fF into every clock-to-output arc. The
# placed views need no second estimate, which would also drop the clock
# net's delay.
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
set view_lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view_lib

# ============================================================================
# Corrections of the written view
# ============================================================================

# write_timing_model leaves out what the level's own netlist times:
# - it sets the derates aside, so each setup and hold value lacks the 5%
#   on the level's data and clock paths, which the parent cannot add to a
#   check arc;
# - it takes each value at one slew, the clock pin's included, while the
#   first buffers inside the level slow down with the slew that the parent
#   brings (on top T19, 61 to 153 ps at the lanes' clock pins);
# - it writes one clock-to-output arc from the latest path, which the
#   parent also times hold with, and leaves the parent's load off the
#   level's own wire to the pin;
# - it gives an input pin no slew limit, so the parent is not held to the
#   slews that the view covers.
# With VIEW_CHECK_SDC_FILE set, view_checks.tcl times the level again in
# a session of its own. Each setup and hold value becomes a table of the
# derated value over the data pin's and the clock pin's slew, each
# clock-to-output arc a late and an early table over the clock pin's slew
# and the load, and each input pin takes the view SDC's slew as its
# max_transition. Each check value that write_timing_model wrote must
# first equal the one timed again at the same slews without derates,
# within 0.05 ps, so that both read the same paths.
proc view_slew_limit { name } {
  if { ![info exists ::$name] } {
    utl::error FLW 923 "The view SDC sets no $name."
  }
  return [set ::$name]
}

# Load axis of the written view's first table template
proc view_load_axis { lib } {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  if { ![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text -> axis] } {
    utl::error FLW 938 "View $lib has no load axis in its first table template."
  }
  return [lmap load [split $axis ","] { string trim $load }]
}

proc table_row { values } {
  return [join [lmap value $values { format %.5f $value }] ", "]
}

proc correct_view { lib checks clock_slew data_slew } {
  set channel [open $lib r]
  set lines [split [read $channel] "\n"]
  close $channel

  set data_index [table_row [dict get $checks data_slews]]
  set clock_index [table_row [dict get $checks clock_slews]]
  set load_index [table_row [dict get $checks loads]]
  set out {}
  set pin ""
  set block {}
  set depth 0
  set templates 0
  set counts [dict create check 0 output 0 limit 0]
  set used {}
  set spread 0.0
  set spread_pin ""
  foreach line $lines {
    if { $depth > 0 } {
      lappend block $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        lassign [correct_arc $pin $block $checks] arcs kind count pin_spread
        lappend out {*}$arcs
        if { $kind ne "" } {
          dict incr counts $kind $count
          lappend used $pin
        }
        if { $pin_spread > $spread } {
          set spread $pin_spread
          set spread_pin $pin
        }
      }
      continue
    }
    if { !$templates && [regexp {^\s*cell\s*\(} $line] } {
      lappend out "  lu_table_template(view_check) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    variable_2 : related_pin_transition;" \
        "    index_1(\"$data_index\");" \
        "    index_2(\"$clock_index\");" \
        "  \}" \
        "  lu_table_template(view_clock_to_output) \{" \
        "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" \
        "    index_1(\"$clock_index\");" \
        "    index_2(\"$load_index\");" \
        "  \}"
      set templates 1
    }
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
      set block [list $line]
      set depth 1
      continue
    }
    lappend out $line
    if { $pin ne "" && $pin ni {VDD VSS} && [regexp {^(\s*)direction : input;\s*$} $line -> indent] } {
      set limit [expr { $pin eq "clk" ? $clock_slew : $data_slew }]
      lappend out "${indent}max_transition : [format %.5f $limit];"
      dict incr counts limit
    }
  }
  if { $depth != 0 || !$templates } {
    utl::error FLW 924 "View $lib ends inside a timing group or has no cell."
  }
  foreach {kind what} {check "a setup or hold arc" output "a clock-to-output arc"} {
    set expected 0
    dict for {name by_rf} [dict get $checks $kind] {
      if { $name ni $used } {
        utl::error FLW 925 "View $lib has no $what of $name, which was timed again."
      }
      if { $kind eq "check" } {
        dict for {check rfs} $by_rf {
          incr expected [dict size $rfs]
        }
      } else {
        incr expected [dict size $by_rf]
      }
    }
    if { [dict get $counts $kind] != $expected } {
      utl::error FLW 926 "View $lib: [dict get $counts $kind] $kind tables replaced, $expected timed."
    }
  }

  set channel [open $lib w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  utl::info FLW 927 "View $lib: [dict get $counts check] setup and hold tables,\
 [dict get $counts output] clock-to-output delay tables, [dict get $counts limit] pin slew limits;\
 the earliest clock-to-output path is at most [format %.2f $spread] ps before the latest\
 (${spread_pin})."
}

# One timing group: its lines, what it holds (check, output or ""), the
# number of tables replaced and, for a clock-to-output arc, the largest
# gap between the latest and earliest path at one clock slew
proc correct_arc { pin block checks } {
  set text [join $block "\n"]
  if { ![regexp {timing_type : (\w+);} $text -> type] } {
    utl::error FLW 928 "Timing group of $pin without a timing_type."
  }
  switch -- $type {
    setup_rising - hold_rising {
      set check [lindex [split $type _] 0]
      set out {}
      set count 0
      set rf ""
      foreach line $block {
        if { [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent side rest] } {
          set rf $side
          set line "${indent}${side}_constraint(view_check)$rest"
        } elseif { $rf ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value] } {
          if { ![dict exists $checks check $pin $check $rf] } {
            utl::error FLW 929 "View check $check $rf of $pin was not timed again."
          }
          lassign [dict get $checks check $pin $check $rf] matrix undrated
          if { abs($value - $undrated) > 0.05 } {
            utl::error FLW 930 "View check $check $rf of $pin: write_timing_model $value ps,\
 timed again $undrated ps."
          }
          set rows [lmap row $matrix { string cat "\"" [table_row $row] "\"" }]
          set line "${indent}values([join $rows {, }]);"
          set rf ""
          incr count
        }
        lappend out $line
      }
      return [list $out check $count 0.0]
    }
    rising_edge {
      set late_arc [clock_to_output_arc $pin $block $checks late]
      set early_arc [clock_to_output_arc $pin $block $checks early]
      return [list [concat [lindex $late_arc 0] [lindex $early_arc 0]] output \
                [lindex $late_arc 1] [lindex $late_arc 2]]
    }
    default {
      return [list $block "" 0 0.0]
    }
  }
}

# A clock-to-output timing group as a table over the clock pin's slew and
# the load: the latest (late) or earliest (early) arrival at the pin,
# timed again with the load on the pin, so that the level's own wire to
# the pin carries the parent's load too. The transition tables stay as
# written, the same for every clock slew. OpenSTA keeps one of two groups
# that join the same pins in the same role unless their conditions
# differ, and takes a group without a condition beside one with a
# condition as a default arc, which it may leave out. Each group therefore
# carries a condition of its own that holds in every mode, and the parent
# times late arrivals on the larger of the two and early ones on the
# smaller. Returns the lines, the number of delay tables and the largest
# gap between the latest and earliest arrival at one point.
proc clock_to_output_arc { pin block checks which } {
  set clock_slews [dict get $checks clock_slews]
  set loads [dict get $checks loads]
  set out {}
  set count 0
  set spread 0.0
  set table ""
  foreach line $block {
    if { [regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\((\w+)\)(.*)$} $line -> indent first second template rest] } {
      set table [expr { $first eq "cell" ? "cell_$second" : "${first}_transition" }]
      set line "${indent}${table}(view_clock_to_output)$rest"
    } elseif { $table ne "" && [regexp {^(\s*)index_1\("([^"]+)"\);\s*$} $line -> indent axis] } {
      lappend out "${indent}index_1(\"[table_row $clock_slews]\");"
      if { [string match cell_* $table] } {
        set axis [table_row $loads]
      }
      set line "${indent}index_2(\"$axis\");"
    } elseif { $table ne "" && [regexp {^(\s*)values\("([^"]+)"\);\s*$} $line -> indent values] } {
      set rows {}
      if { [string match cell_* $table] } {
        set rf [string range $table 5 end]
        if { ![dict exists $checks output $pin $rf] } {
          utl::error FLW 931 "Clock-to-output $rf arc of $pin was not timed again."
        }
        lassign [dict get $checks output $pin $rf] late early
        foreach late_row $late early_row $early {
          foreach high $late_row low $early_row {
            if { $low > $high + 0.05 } {
              utl::error FLW 933 "Clock-to-output $rf of $pin: earliest $low after latest $high."
            }
            set spread [expr { max($spread, $high - $low) }]
          }
        }
        set rows [expr { $which eq "late" ? $late : $early }]
        incr count
      } else {
        set values [lmap value [split $values ","] { string trim $value }]
        foreach clock_slew $clock_slews {
          lappend rows $values
        }
      }
      set rows [lmap row $rows { string cat "\"" [table_row $row] "\"" }]
      set line "${indent}values([join $rows {, }]);"
      set table ""
    }
    lappend out $line
    if { [regexp {^(\s*)timing_type : rising_edge;\s*$} $line -> indent] } {
      if { $which eq "early" } {
        lappend out "${indent}/* earliest paths, for early (hold) analysis; the condition holds in every mode */"
        lappend out "${indent}when : \"scan_en | !scan_en\";"
      } else {
        lappend out "${indent}/* latest paths, for late (setup) analysis; the condition holds in every mode */"
        lappend out "${indent}when : \"test_mode | !test_mode\";"
      }
    }
  }
  return [list $out $count $spread]
}

# The placed views, which serve the top's synthesis and early checks only,
# are left as written.
if { [info exists ::env(VIEW_CHECK_SDC_FILE)] && $source eq "6_final" } {
  set clock_slew [view_slew_limit view_clock_slew]
  set data_slew [view_slew_limit view_data_slew]
  set checks_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_checks.tcl
  set checks_log $::env(LOG_DIR)/views_${corner}_checks.log
  file delete -force $checks_file
  set ::env(VIEW_CHECK_OUT) $checks_file
  set ::env(VIEW_CHECK_LOADS) [view_load_axis $view_lib]
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
                  [file join $script_dir view_checks.tcl] >& $checks_log } failure] } {
    utl::error FLW 934 "View checks failed ($checks_log): $failure"
  }
  if { ![file readable $checks_file] } {
    utl::error FLW 935 "View checks wrote no $checks_file ($checks_log)."
  }
  source $checks_file
  correct_view $view_lib $::view_checks $clock_slew $data_slew
}

# write_abstract_lef draws each occupied layer's obstruction over the
# bounding box of its shapes, whose vertical extent follows the routing
# near the level's lower and upper edges and so moves from run to run
# (lane L17e: 0.235 to 142.304 um; L21: 0.037 to 142.421 um). The top's
# synthesis takes the abstract by content, so each such move rebuilt the
# top from synthesis. Each obstruction is drawn over the level's full
# height instead, which covers every shape that the bounding box did.
proc full_height_obstructions { lef } {
  set f [open $lef r]
  set lines [split [read $f] "\n"]
  close $f
  set height ""
  set in_obs 0
  set changed 0
  set out {}
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;} $line -> h] } {
      set height $h
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+\S+\s+(\S+)\s+\S+\s*;\s*$} $line -> lead x_lo x_hi] } {
      if { $height eq "" } {
        utl::error FLW 905 "Abstract $lef: obstruction before the SIZE line."
      }
      set line "${lead}$x_lo 0 $x_hi $height ;"
      incr changed
    } elseif { $in_obs && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line] } {
      utl::error FLW 906 "Abstract $lef: unparsed obstruction line '$line'."
    }
    lappend out $line
  }
  if { $changed == 0 } {
    utl::error FLW 907 "Abstract $lef: no obstruction found."
  }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  utl::info FLW 908 "Abstract obstructions drawn over the full height $height um: $changed."
}

if { $corner eq "slow" } {
  # A level may give its abstract's pins a shape of their own
  if { [info exists ::env(ABSTRACT_PIN_TCL)] } {
    source $::env(ABSTRACT_PIN_TCL)
  }
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  full_height_obstructions $lef
  write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
}
