# ============================================================================
# lane_insertion_late.tcl
# Lane insertion 42.3 ps above the aligned one
# ============================================================================

# The top of release 1.4 was aligned to 307 ps, against the 349.3 ps of its
# lane. Given to a top aligned to 349.3 ps, this insertion shows the same
# 42.3 ps offset.
set lane_port_insertion_ps 391.6
