# ============================================================================
# place.tcl
# ECO 1 placement of the new cells
# ============================================================================

# Run through ORFS's run target. Only the new cells move: every other
# placed cell is locked around the legalizer and set back afterwards.
source [file join [file dirname [info script]] eco_util.tcl]

set stem $::env(RESULTS_DIR)/$::env(ECO1_INPUT)
read_db $stem.odb
set added [read_names $stem.added]

# The routed top is filled, so the fillers go first and come back after
# routing.
remove_fillers

set starts [dict create]
foreach name $added {
  set inst [[ord::get_db_block] findInst $name]
  dict set starts $name [$inst getLocation]
}

set locked [lock_others $added]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Two free sites beside each new cell. Packed into the sites next to the
# loop's registers, the new cells left the detailed route thousands of
# violations that it could not clear.
set added_insts [lmap name $added { sta::find_instance $name }]
set_placement_padding -instances $added_insts -left 2 -right 2
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
unlock $locked
check_placement -verbose

# ============================================================================
# Moves
# ============================================================================

set largest 0.0
set total 0.0
foreach name $added {
  lassign [dict get $starts $name] x0 y0
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  set move [ord::dbu_to_microns [expr { abs($x - $x0) + abs($y - $y0) }]]
  set total [expr { $total + $move }]
  set largest [expr { max($largest, $move) }]
}
lassign [compare_with_start $::env(ECO1_START)/6_final.odb] moved resized removed
set fillers [llength [lsearch -all -glob $removed FILLER*]]
utl::info FLW 961 [format "Placed %d new cells, mean move %.2f um, largest %.2f um;\
  released cells moved %d, resized %d, removed %d (%d of them fillers)." \
  [llength $added] [expr { $total / max(1, [llength $added]) }] $largest \
  [llength $moved] [llength $resized] [llength $removed] $fillers]
if { [llength $moved] } {
  utl::error FLW 962 "Released cells moved: [lrange $moved 0 9]."
}

set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
file copy -force $stem.added $output.added
file copy -force $stem.removed $output.removed
odb::write_db [ord::get_db] $output.odb
