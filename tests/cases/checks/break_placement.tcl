# ============================================================================
# break_placement.tcl
# Lane and top databases that the physical checks reject
# ============================================================================

# Every RVT cell of the lane becomes SLVT.
read_db $::env(LANE_ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} faster] } {
    set master [[ord::get_db] findMaster $faster]
    if { $master ne "NULL" && [$inst swapMaster $master] } {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT)/lane_slvt.odb

# u_lane1 moves 5 um east, and u_lane3 loses its mirror.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_ODB)
set block [[$db getChip] getBlock]
set step  [expr { 5 * [$block getDefUnits] }]
set lane1 [$block findInst u_lane1]
set lane3 [$block findInst u_lane3]
foreach inst [list $lane1 $lane3] {
  $inst setPlacementStatus PLACED
}
lassign [$lane1 getLocation] x y
$lane1 setLocation [expr { $x + $step }] $y
set west [[$lane3 getBBox] xMin]
$lane3 setOrient R0
lassign [$lane3 getLocation] x y
$lane3 setLocation [expr { $x + $west - [[$lane3 getBBox] xMin] }] $y
odb::write_db $db $::env(OUT)/top_moved.odb
puts "moved u_lane1 by 5 um and set u_lane3 to R0"
