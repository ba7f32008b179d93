# ============================================================================
# lane_clock_trim.tcl
# Lane clock branches slowed by threshold swaps
# ============================================================================

# Run through ORFS's run target with both corners loaded, on the swapped
# routed database (flow/common/eco_vt.tcl). A path from a lane's output pin
# to a top register may have no top cell that a swap can slow: on run T24
# four paths from u_lane0's return bus into u_join.record_key missed hold by
# up to 5.0 ps at FF in sign-off, each with one BUFx3_ASAP7_75t_R on the top
# side. Such a lane's clock branch is slowed instead, one BUFx24 of the
# branch at a time swapped to the slower flavor, which changes no wire. The
# branch's cells take the same flavor in both corners' delays, so the swap
# moves the lane about three times as far at SS as at FF. Every move must
# keep the lanes inside the clock tree's bounds at SS
# (scripts/lane_clock_alignment.tcl) and leave every lane's boundary hold
# no worse than its target.
#
# The database is read without the flow's SDC, whose wider hold
# uncertainty on some registers would stay in force under the mode file.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

set ::trim_script [file normalize [info script]]
source [file join [file dirname $::trim_script] lane_clock.tcl]

set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC_FILE)
set_propagated_clock [all_clocks]
# One read without -corner annotates the fast corner wrongly: on T25 it
# read u_lane0's return hold at FF 6.7 ps better than sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
}

source $::env(LANE_INSERTION)
set hold_target  $::env(TRIM_HOLD_PS)
set latest_ps    $::env(TRIM_LATEST_PS)
set earliest_ps  $::env(TRIM_EARLIEST_PS)
set late_derate  1.05

# A swap changes its input pin's load on the shared feed, which moves the
# other branches by a few tenths of a picosecond
set hold_tolerance 0.5

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Measures
# ============================================================================

# Both corners are loaded, so a pin's late arrival is the slow corner's.
# The mode file derates every clock cell and wire by 0.95 early and 1.05
# late, so the slow corner's midpoint, which the alignment check reads, is
# the late arrival over 1.05.
proc slow_midpoint { pin } {
  return [expr { [get_property $pin arrival_max_rise] / $::late_derate }]
}

proc register_mean { } {
  set sum   0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match u_lane* $name] || [string match *u_macro* $name] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk" } {
      continue
    }
    set sum [expr { $sum + [slow_midpoint $pin] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Offsets from the routed check's, moved by what this session measures
# since the start. This session's own figure read about 7 ps below the
# check's on run T24.
proc lane_offsets { } {
  set mean [register_mean]
  set offsets [dict create]
  foreach lane [lane_instances] {
    set name [$lane getName]
    set pin [get_pins "$name/clk"]
    set offset [expr { [slow_midpoint $pin] + $::lane_port_insertion_ps - $mean }]
    if { [info exists ::offset_bias] } {
      set offset [expr { $offset + [dict get $::offset_bias $name] }]
    }
    dict set offsets $name $offset
  }
  return $offsets
}

# The routed check in a session of its own, slow corner alone
proc alignment_check { odb } {
  set script [file join [file dirname [file dirname [file dirname $::trim_script]]] \
    scripts lane_clock_alignment.tcl]
  set ::env(ALIGN_ODB)       $odb
  set ::env(ALIGN_SPEF)      $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
  set ::env(ALIGN_INSERTION) $::env(LANE_INSERTION)
  set passed [expr { ![catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 \
    -exit $script 2>@1 } output] }]
  puts $output
  set offsets [dict create]
  foreach line [split $output "\n"] {
    if { [regexp {^(u_lane\d+)\s+\S+ ps\s+\S+ ps\s+([-+]?[0-9.]+) ps} $line -> lane offset] } {
      dict set offsets $lane $offset
    }
  }
  if { [dict size $offsets] != 4 } {
    utl::error FLW 1912 "The lane clock alignment check gave [dict size $offsets] lane offsets."
  }
  return [list $passed $offsets]
}

proc worst_slack { side pins } {
  set paths [find_timing_paths -path_delay $side -through $pins \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold through each lane's outputs (return) and inputs, both corners
proc lane_holds { } {
  set holds [dict create]
  foreach lane [lane_instances] {
    set name [$lane getName]
    dict set holds $name return \
      [worst_slack min [get_pins $name/* -filter "direction == output"]]
    set inputs {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] ne "clk" } {
        lappend inputs $pin
      }
    }
    dict set holds $name input [worst_slack min $inputs]
  }
  return $holds
}

proc report_lanes { label } {
  set offsets [lane_offsets]
  set holds   [lane_holds]
  puts "$label"
  puts [format "  %-8s %14s %12s %12s" Lane "From mean SS" "Return hold" "Input hold"]
  foreach lane [lane_instances] {
    set name [$lane getName]
    puts [format "  %-8s %+11.1f ps %9.1f ps %9.1f ps" $name [dict get $offsets $name] \
      [dict get $holds $name return] [dict get $holds $name input]]
  }
  puts [format "  worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Buffers between the clock port and a lane's clock pin, nearest first
proc branch_cells { lane } {
  set cells {}
  set net [[$lane findITerm clk] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

# A cell that also clocks top registers or gates stays as it is
proc lane_only { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [[$load getMaster] getName] eq "fps_lane" } {
      continue
    }
    if { [$load findITerm A] eq "NULL" || [$load findITerm Y] eq "NULL" || ![lane_only $load] } {
      return 0
    }
  }
  return 1
}

proc slower_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(BUFx24)_ASAP7_75t_(SL|L)$} $name -> base flavor] } {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_[expr { $flavor eq "SL" ? "L" : "R" }]]
}

# ============================================================================
# Trim
# ============================================================================

lassign [alignment_check $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb] passed_before checked
set session [lane_offsets]
set ::offset_bias [dict create]
dict for {name offset} $checked {
  dict set ::offset_bias $name [expr { $offset - [dict get $session $name] }]
}
report_lanes "Before trim"

set swaps {}
foreach lane [lane_instances] {
  set name [$lane getName]
  set holds [lane_holds]
  while { [dict get $holds $name return] < $hold_target } {
    set offsets [lane_offsets]
    set before_hold [dict get $holds $name return]
    set before_offset [dict get $offsets $name]
    set before_early  [get_property [get_pins $name/clk] arrival_min_rise]
    set best ""
    set best_ratio 0.0
    foreach inst [branch_cells $lane] {
      set master [slower_master $inst]
      if { $master eq "NULL" || ![lane_only $inst] } {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $master
      set trial_offsets [lane_offsets]
      set trial_holds   [lane_holds]
      set trial_early   [get_property [get_pins $name/clk] arrival_min_rise]
      $inst swapMaster $original

      # Bounds at SS and every lane's boundary hold
      set allowed 1
      set reasons {}
      foreach other [lane_instances] {
        set other_name [$other getName]
        set offset [dict get $trial_offsets $other_name]
        set now_offset [dict get $offsets $other_name]
        if { ($offset > $latest_ps && $offset > $now_offset) \
               || ($offset < $earliest_ps && $offset < $now_offset) } {
          set allowed 0
          lappend reasons [format "%s at %+.1f ps" $other_name $offset]
        }
        foreach side {return input} {
          set now   [dict get $holds $other_name $side]
          set trial [dict get $trial_holds $other_name $side]
          if { $trial < min($now, $hold_target) - $hold_tolerance } {
            set allowed 0
            lappend reasons [format "%s %s hold %.1f ps" $other_name $side $trial]
          }
        }
      }
      # The fast corner's early arrival at the lane's pin ranks the swaps,
      # since the worst hold of both corners can come from either, and a
      # swap moves the slow corner about three times as far.
      set gain  [expr { $trial_early - $before_early }]
      set shift [expr { [dict get $trial_offsets $name] - $before_offset }]
      puts [format "  %s %s: FF pin %+.1f ps, return hold %+.1f ps, SS %+.1f ps%s" $name [$inst getName] \
        $gain [expr { [dict get $trial_holds $name return] - $before_hold }] $shift \
        [expr { $allowed ? "" : ", refused: [join $reasons {, }]" }]]
      if { !$allowed || $gain <= 0.0 || $shift <= 0.0 } {
        continue
      }
      set ratio [expr { $gain / $shift }]
      if { $ratio > $best_ratio } {
        set best $inst
        set best_ratio $ratio
      }
    }
    if { $best eq "" } {
      utl::warn FLW 1910 [format "%s: no swap within bounds, return hold %.1f ps." $name $before_hold]
      break
    }
    set master [slower_master $best]
    puts "  $name: [$best getName] to [$master getName]"
    $best swapMaster $master
    lappend swaps [list [$best getName] [$master getName]]
    set holds [lane_holds]
  }
}

report_lanes "After trim"
utl::info FLW 1911 "Lane clock swaps: [llength $swaps]."

# ============================================================================
# Swaps onto the routed copy
# ============================================================================

# As in eco_vt.tcl, the routed database is read again and only the masters
# change, so no router sees this session's edits. The flow's SDC goes on
# unchanged.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
  lassign $swap inst_name master_name
  [$routed_block findInst $inst_name] swapMaster [$routed findMaster $master_name]
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

lassign [alignment_check $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb] passed_after checked
if { $passed_before && !$passed_after } {
  utl::error FLW 1913 "The lane clock swaps put a lane outside the clock tree's bounds."
}
