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
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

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
