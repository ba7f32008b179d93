# ============================================================================
# eco_ir.tcl
# Named clock buffers moved onto their nearest strap pair, routed again
# ============================================================================

# Run through ORFS's run target on the routed database with fill. Each
# cell named in ECO_IR_MOVES is centred on the nearest M5 strap pair that
# lies over its own row segment, and held there (FIRM). The legalizer
# moves the cells in its way, every net on a moved cell loses its wires,
# and those nets are routed again globally and in detail.
#
# The cause: the follow-pin rails are 18 nm wide on M1 and M2 (about
# 28 ohm/um together), so a cell's current flows along its rail to the
# nearest strap pair, up to 2.7 um away. A large clock buffer at the end
# of a row segment, beside a memory's halo, is fed from one side only. On
# run S14 (lane L17e) the register tree's root buffer clkbuf_0_clk_regs
# (BUFx24, 28 uW at the workload) stood 2.5 um from the strap pair at
# x = 98.68 um, at the start of a segment, among four other BUFx24, and
# its VDD pin read the lane's worst drop, 0.602% against 0.6%.
# In a trial on the same database and workload power, with the buffer
# centred at x = 98.87 um and the cells in its way left in place, the
# lane's worst VDD drop fell to 0.447%, elsewhere.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

set block [ord::get_db_block]
set names $::env(ECO_IR_MOVES)
if { [llength $names] == 0 } {
  utl::error FLW 870 "ECO_IR_MOVES names no cell."
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Moves
# ============================================================================

set centers [m5_strap_centers]
set middles {}
for { set i 0 } { $i + 1 < [llength $centers] } { incr i 2 } {
  set here [lindex $centers $i]
  set next [lindex $centers [expr { $i + 1 }]]
  if { $next - $here > [ord::microns_to_dbu 0.5] } {
    utl::error FLW 871 "M5 straps at $here and $next are no VDD-VSS pair."
  }
  lappend middles [expr { ($here + $next) / 2 }]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set held {}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 872 "ECO_IR_MOVES names $name, which the database does not hold."
  }
  set master [$inst getMaster]
  set width  [$master getWidth]
  lassign [$inst getLocation] x y
  set middle [expr { $x + $width / 2 }]
  set row    [row_at [expr { $x + 1 }] [expr { $y + [$master getHeight] / 2 }]]
  if { $row eq "NULL" } {
    utl::error FLW 873 "$name stands on no row."
  }
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set best ""
  foreach candidate $middles {
    set left [expr { [$box xMin] + round(double($candidate - $width / 2 - [$box xMin]) / $site) * $site }]
    if { $left < [$box xMin] || $left + $width > [$box xMax] } {
      continue
    }
    if { $best eq "" || abs($candidate - $middle) < abs([lindex $best 0] - $middle) } {
      set best [list $candidate $left]
    }
  }
  if { $best eq "" } {
    utl::error FLW 874 "No strap pair lies over the row segment of $name."
  }
  lassign $best candidate left
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  lappend held $inst
  utl::info FLW 875 [format "%s: %.3f um to %.3f um, centred on the strap pair at %.3f um" \
    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $left] [ord::dbu_to_microns $candidate]]
}

# ============================================================================
# Legalization
# ============================================================================

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

set moved {}
set farthest 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  lassign $old ox oy
  lassign [$inst getLocation] nx ny
  if { $ox != $nx || $oy != $ny } {
    lappend moved $inst
    utl::info FLW 881 [format "Moved: %s to %.3f %.3f um" [$inst getName] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
    set distance [expr { abs($nx - $ox) + abs($ny - $oy) }]
    if { [lsearch -exact $held $inst] < 0 && $distance > $farthest } {
      set farthest $distance
    }
  }
}
utl::info FLW 876 [format "Cells moved: %d, the farthest pushed aside by %.3f um" \
  [llength $moved] [ord::dbu_to_microns $farthest]]
set limit [expr { $::env(ECO_IR_MAX_MOVED) }]
if { [llength $moved] > $limit } {
  utl::error FLW 877 "The moves pushed [llength $moved] cells aside, more than $limit."
}

# Every signal net on a moved cell is routed again
set nets [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 878 "Nets routed again: [dict size $nets]"
global_route -end_incremental

# ============================================================================
# Detailed route, fill
# ============================================================================

set_propagated_clock [all_clocks]
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# On a routed database the router can find no access point for a pin of
# a net that the ECO did not touch, where that net's own wires stand in the
# way (DRT-1231). Those nets lose their wires too, and the route runs
# again, at most three times.
for { set round 1 } { 1 } { incr round } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_ir_drc.rpt \
                        -output_maze $::env(RESULTS_DIR)/maze_ir.log {*}$arguments -verbose 1 } message]
  set text [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { $round >= 3 || [llength $pins] == 0 } {
    utl::error FLW 882 "Detailed route failed in round $round: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 883 "DRT-1231 names $pin, whose cell the database does not hold."
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 884 "Round $round: no access point for $pin; net [$net getName] routed again."
  }
}

if { ![design_is_routed] } {
  utl::error FLW 879 "The ECO left unrouted nets."
}
set violations [detailed_route_num_drvs]
if { $violations != 0 } {
  utl::error FLW 880 "The ECO's detailed route left $violations violations."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
