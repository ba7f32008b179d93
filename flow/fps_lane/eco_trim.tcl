# ============================================================================
# eco_trim.tcl
# Faster hold buffers on setup-critical port paths
# ============================================================================

# Run through ORFS's run target at the slow corner with the func
# constraints, as sign-off times setup. Hold repair before routing counts
# the port budgets from a register that was near the mean before the port
# registers were balanced, and on run L17 it left nine hold buffers on the
# input path ds_end[1], which then missed setup by 12.9 ps at SS with
# 55.8 ps of hold to spare at FF. On each input or output path with less
# than ECO_TRIM_SETUP_PS of setup slack, hold buffers (BUFx2 RVT) take the
# LVT flavor, the one nearest the register first, until the path meets it.
# The flavors share one layout, so no wire changes. The threshold swaps
# that follow time both corners and mend any hold that this leaves short.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The database is read without the flow's written SDC, whose port delays
# carry -add_delay and a reference pin of their own.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# The SDC chooses the register that the port budgets count from by its
# clock arrival, so the parasitics come first, as in sign-off. Read before
# them, it chose a register 28 ps earlier than sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

set margin [expr { $::env(ECO_TRIM_SETUP_PS) }]
puts [format "Routed: setup %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }]]

# The router's database callbacks crash on a swap unless its incremental
# mode is open, so the swaps are made here and applied to a routed copy.
global_route -start_incremental

# ============================================================================
# Swaps
# ============================================================================

set db      [ord::get_db]
set faster  [$db findMaster BUFx2_ASAP7_75t_L]
set swapped 0
for { set round 0 } { $round < 20 } { incr round } {
  # Paths are read out first, since a swap invalidates them
  set chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr { $margin * 1e-12 }]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if { [get_ports -quiet [get_full_name $start]] eq "" && [get_ports -quiet [get_full_name $end]] eq "" } {
      continue
    }
    set last ""
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if { $inst ne "NULL" && [string match hold* [get_full_name $inst]] \
             && [get_property $inst ref_name] eq "BUFx2_ASAP7_75t_R" } {
        set last $inst
      }
    }
    if { $last eq "" } {
      continue
    }
    puts [format "%s: %.1f ps, %s to LVT" [get_full_name $end] [get_property $path slack] [get_full_name $last]]
    lappend chosen [sta::sta_to_db_inst $last]
  }
  if { [llength $chosen] == 0 } {
    break
  }
  foreach inst [lsort -unique $chosen] {
    $inst swapMaster $faster
    incr swapped
  }
}
puts "Hold buffers made faster: $swapped"
puts [format "After swaps: setup %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }]]

# ============================================================================
# Swaps onto the routed copy
# ============================================================================

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set routed_block [[$routed getChip] getBlock]
foreach inst [[ord::get_db_block] getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if { $copy eq "NULL" } {
    utl::error FLW 895 "[$inst getName] is missing from the routed copy."
  }
  if { [[$copy getMaster] getName] ne [[$inst getMaster] getName] } {
    $copy swapMaster [$routed findMaster [[$inst getMaster] getName]]
  }
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
