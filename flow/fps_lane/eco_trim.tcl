# ============================================================================
# eco_trim.tcl
# Hold buffers taken off setup-critical port paths
# ============================================================================

# Run through ORFS's run target at the slow corner with the func
# constraints, as sign-off times setup. Hold repair before routing counts
# the port budgets from a register that was near the mean before the port
# registers were balanced, and on run L17 it left nine hold buffers on the
# input path ds_end[1], which then missed setup by 12.9 ps at SS with
# 55.8 ps of hold to spare at FF. On each input or output path with less
# than ECO_TRIM_SETUP_PS of setup slack, the last hold buffer is removed,
# one per path (a BUFx2 is about 33 ps at SS and 11 ps at FF). The
# threshold swaps that follow time both corners and mend any hold that
# this leaves short.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef

set setup_margin [expr { $::env(ECO_TRIM_SETUP_PS) * 1e-12 }]
puts [format "Routed: setup %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }]]

# ============================================================================
# Hold buffers on failing port paths
# ============================================================================

set block   [ord::get_db_block]
set removed {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if { [get_ports -quiet [get_full_name $start]] eq "" && [get_ports -quiet [get_full_name $end]] eq "" } {
    continue
  }
  set last ""
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if { $inst eq "NULL" } {
      continue
    }
    set name [get_full_name $inst]
    if { [string match hold* $name] && [get_property $inst ref_name] eq "BUFx2_ASAP7_75t_R" } {
      set last $name
    }
  }
  if { $last ne "" && [lsearch -exact $removed $last] < 0 } {
    puts [format "%s: %.1f ps, %s removed" [get_full_name $end] [expr { [get_property $path slack] * 1e12 }] $last]
    lappend removed $last
  }
}

if { [llength $removed] == 0 } {
  puts "No hold buffer removed."
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  exit
}

# ============================================================================
# Removal and routing
# ============================================================================

# The router's callbacks need its incremental mode open while cells go.
# Each removed buffer's input net keeps the loads, and its wires are drawn
# again.
global_route -start_incremental
set loads {}
foreach name $removed {
  set output [[[$block findInst $name] findITerm Y] getNet]
  foreach bterm [$output getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
remove_buffers {*}$removed
foreach load $loads {
  lassign $load inst_name pin_name
  if { $inst_name eq "port" } {
    set net [[$block findBTerm $pin_name] getNet]
  } else {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_trim_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 20 -verbose 1
global_connect

estimate_parasitics -placement
puts "Hold buffers removed: [llength $removed]"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
