# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

# Run through ORFS's run target. Reads the routed and filled database,
# repairs on extracted parasitics and routes the block again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] memory_clock.tcl]
load_design $::env(ECO_INPUT).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Extraction annotates the timer only through a SPEF
proc extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
  read_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
}

proc report_slack { label } {
  puts "$label: setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps,\
    hold [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps,\
    setup TNS [format %.1f [expr { [sta::total_negative_slack_cmd max] * 1e12 }]] ps"
}

extract
report_slack "Routed"

# ============================================================================
# Edits
# ============================================================================

remove_fillers

# Memory clock buffers at full strength
set memory_buffer [[ord::get_db] findMaster $::memory_clock_buffer]
foreach inst [$block getInsts] {
  if { [string match clkbuf_memory_* [$inst getName]] && [[$inst getMaster] getName] ne $::memory_clock_buffer } {
    $inst swapMaster $memory_buffer
    puts "[$inst getName] to $::memory_clock_buffer"
  }
}

# A buffer at every output port that a flop or gate drives directly, such
# as the scan outputs, which the chains reach after the ports were buffered
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL" } {
    continue
  }
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || [string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set suffix [memory_clock_suffix [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer "output_buffer_$suffix"]
  set output [odb::dbNet_create $block "output_net_$suffix"]
  $port disconnect
  $port connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$port getName] buffered"
}
global_connect

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

# An incremental detailed route from a fresh session took guides for every
# net and rerouted them over the old wires (630,000 markers in its first
# pass), so every signal wire is removed and the block is routed again
# from a new global route.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
report_slack "After repair"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
