# ============================================================================
# cts_pre.tcl
# Lane: before the clock tree
# ============================================================================

source [file join [file dirname [info script]] .. common memory_clock.tcl]

# The tree is estimated with the platform's clock wire (51 ohm/um), not
# with M5's 19 ohm/um. Clock nets route on M4 and M5, and the extracted
# parent nets of run L15 read about 3 kohm each: the port registers of one
# leaf, balanced to +0.5 ps on the M5 estimate, were 71.5 ps late after
# routing.

detach_memory_clocks
