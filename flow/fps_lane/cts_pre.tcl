# ============================================================================
# cts_pre.tcl
# Lane: before the clock tree
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5, which has 19.
set_wire_rc -clock -layer M5

detach_memory_clocks
