# ============================================================================
# floorplan.tcl
# Top floorplan hook: scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]
