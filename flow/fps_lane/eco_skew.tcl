# ============================================================================
# eco_skew.tcl
# Port registers of a late leaf brought back by faster tree buffers
# ============================================================================

# Run through ORFS's run target with both corners and the func
# constraints. Sign-off holds every register on a port path within 47.15
# ps of the mean clock arrival at each corner. The tree step balances the
# port registers on placement parasitics, and routing then moves whole
# leaves: on run S15 (lane L19) the 48 registers of clkbuf_leaf_31_clk_regs,
# among them ds_base_q[7:18], were within 0.1 ps of the mean on placement
# parasitics and 47.6 ps late at FF after routing. Here the leaf buffer of
# a port register later than ECO_SKEW_TARGET_PS at either corner takes the
# SLVT flavor, and its parent next if that is not enough; a swap is kept
# only if the leaf's port registers come nearer the mean and the worst
# setup slack stays at ECO_SKEW_SETUP_PS or above (or no lower than it
# was). On L19 the leaf and its parent, both swapped, left the routed
# setup at -5.6 ps, and the leaf alone took it from 10.8 to 2.5 ps at SS:
# registers brought to the mean lose the setup slack that their lateness
# gave the paths into them. The flavors
# share one layout, so no wire changes. The threshold swaps that follow
# mend any hold or setup that this leaves short.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_balance.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# Parasitics before the SDC, which picks its reference register by clock
# arrival (eco_trim.tcl)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

set target      [expr { double($::env(ECO_SKEW_TARGET_PS)) }]
set setup_floor [expr { double($::env(ECO_SKEW_SETUP_PS)) }]

# The router's database callbacks crash on a swap unless its incremental
# mode is open, so the swaps are made here and applied to a routed copy.
global_route -start_incremental

set db    [ord::get_db]
set names [port_register_names]

# The SLVT twin of a tree buffer, or NULL if it has none or is one
proc faster_twin { inst } {
  set cell [[$inst getMaster] getName]
  if { ![regexp {^(BUF.+)_ASAP7_75t_(L|R)$} $cell -> base] } {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# The buffer that drives a tree buffer's input, or NULL
proc parent_buffer { inst } {
  set net [[$inst findITerm A] getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc report_port_offsets { label names } {
  set low 0
  set high 0
  dict for {name range} [port_offsets $names] {
    lassign $range early late
    set low  [expr { min($low, $early) }]
    set high [expr { max($high, $late) }]
  }
  utl::info FLW 896 [format "%s: port registers %.1f to %+.1f ps from the mean." $label $low $high]
  return [list $low $high]
}

utl::info FLW 896 [format "Routed: setup %.1f ps, hold %.1f ps." \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
set swapped 0
set tried   [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  lassign [report_port_offsets "Round $round" $names] low high
  if { $high <= $target } {
    break
  }
  # Leaves of the late port registers, each with its port registers
  set offsets [port_offsets $names]
  set leaves  [dict create]
  dict for {name range} $offsets {
    lassign $range early late inst
    set leaf [clock_driver $inst]
    if { $leaf ne "NULL" } {
      dict lappend leaves [$leaf getName] $name
    }
  }
  set changed 0
  dict for {leaf_name members} $leaves {
    set worst_late 0
    foreach name $members {
      set worst_late [expr { max($worst_late, [lindex [dict get $offsets $name] 1]) }]
    }
    if { $worst_late <= $target } {
      continue
    }
    # The leaf first, then its parents, each tried once
    set inst [[ord::get_db_block] findInst $leaf_name]
    while { $inst ne "NULL" && ([dict exists $tried [$inst getName]] || [faster_twin $inst] eq "NULL") } {
      set inst [parent_buffer $inst]
    }
    if { $inst eq "NULL" } {
      continue
    }
    dict set tried [$inst getName] 1
    set before [group_spread $members $names]
    set setup_before [expr { [sta::worst_slack_cmd max] * 1e12 }]
    set master [$inst getMaster]
    $inst swapMaster [faster_twin $inst]
    set after [group_spread $members $names]
    set setup_after [expr { [sta::worst_slack_cmd max] * 1e12 }]
    if { $after < $before && $setup_after >= min($setup_before, $setup_floor) } {
      utl::info FLW 897 [format "%s to SLVT for %s: its port registers %.1f ps from the mean, was %.1f." \
        [$inst getName] $leaf_name $after $before]
      incr swapped
      incr changed
    } else {
      utl::info FLW 897 [format "%s left as it was: its port registers would be %.1f ps from the mean, setup %.1f ps, was %.1f." \
        [$inst getName] $after $setup_after $setup_before]
      $inst swapMaster $master
    }
  }
  if { $changed == 0 } {
    break
  }
}
lassign [report_port_offsets "After $swapped swaps" $names] low high
if { $high > $target || -$low > $target } {
  utl::warn FLW 898 [format "Port registers stay %.1f to %+.1f ps from the mean, target %.1f ps." $low $high $target]
}
puts [format "After skew swaps: setup %.1f ps, hold %.1f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# ============================================================================
# Swaps onto the routed copy
# ============================================================================

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set routed_block [[$routed getChip] getBlock]
foreach inst [[ord::get_db_block] getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if { $copy eq "NULL" } {
    utl::error FLW 899 "[$inst getName] is missing from the routed copy."
  }
  if { [[$copy getMaster] getName] ne [[$inst getMaster] getName] } {
    $copy swapMaster [$routed findMaster [[$inst getMaster] getName]]
  }
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
