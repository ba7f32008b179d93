# ============================================================================
# cts_pre.tcl
# Top: before the clock tree
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]
source [file join [file dirname [info script]] lane_clock.tcl]

set_wire_rc -clock -layer M5
detach_memory_clocks
detach_lane_clocks
