# ============================================================================
# eco_hold.tcl
# Hold buffers on the routed top, after the threshold swaps
# ============================================================================

# Not a stage of the build. Its one run, on top T24 at commit e6599c9
# (ECO_INPUT=5_5_eco, ECO_SPEF=5_5_eco, ECO_OUTPUT=5_6_hold,
# ECO_HOLD_MARGIN=5, ECO_SDC_FILE=constraints/fps_top.flow.sdc), added 23
# buffers, which legalizing moved by up to 68 um among the locked cells,
# and rerouted 46 nets; its detailed route read 850 violations after the
# first iteration and 808 at 90% of the second, 18 minutes each, and was
# stopped.

# Run through ORFS's run target with both corners loaded, on the swapped
# routed database (flow/common/eco_vt.tcl). The swaps slow the cells of a
# short path, but a path from a lane's output pin to a top register may
# have no top cell to slow: on run T24 four such paths from u_lane0's
# return bus into u_join.record_key missed hold by up to 5.0 ps at FF in
# sign-off after the swaps. Here hold repair adds delay buffers where the
# swaps left any hold slack below ECO_HOLD_MARGIN in the flow's
# constraints. Released cells stay where they are; the new buffers are
# legalized around them, and only the nets whose pins changed are routed
# again, globally and in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_time [clock seconds]

proc report_slack { label } {
  puts [format "%s: setup %.1f ps, hold %.1f ps (TNS %.1f ps)" $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [expr { [sta::total_negative_slack_cmd min] * 1e12 }]]
}

# Each net's pins, to find the nets that the repair changes
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      lappend names [$port getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The routed database's own extraction (written by the swap stage from
# the same wires) for the released nets, placement estimates for the rest
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
report_slack "Swapped, routed"

set hold_margin $::env(ECO_HOLD_MARGIN)
set before [net_pins]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
report_slack "After hold repair (placement estimates on new nets)"

# ============================================================================
# Placement of the new buffers
# ============================================================================

set added {}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $names [$inst getName]] } {
    lappend added $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 1897 "Hold buffers added on the routed top: [llength $added]."

# ============================================================================
# Routing of the changed nets
# ============================================================================

set after [net_pins]
set changed {}
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
    lappend changed $name
  }
}
utl::info FLW 1898 "Nets routed again: [llength $changed]."
global_route -end_incremental

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_drc.rpt -verbose 1 {*}$arguments
set violations [detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
utl::info FLW 1899 [format "Stage %.1f min, %d routing violations." \
  [expr { ([clock seconds] - $start_time) / 60.0 }] $violations]
if { $violations > 0 } {
  utl::error FLW 1900 "Detailed route left $violations violations."
}
