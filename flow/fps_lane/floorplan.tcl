# ============================================================================
# floorplan.tcl
# Lane floorplan hook: scan flops and pins
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] pins.tcl]
