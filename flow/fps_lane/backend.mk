# ============================================================================
# backend.mk
# ORFS settings of the lane from the clock tree on (included by config.mk)
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets follow the tree, so the flow's own repair after the tree
# is skipped and cts_post.tcl reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(LANE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL     = $(LANE_FLOW_DIR)/cts_post.tcl
# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5
# Registers of a clock leaf span at most this half perimeter (um)
export CLOCK_LEAF_SPAN    = 20
# Tree nets with more leaf buffers than this are split
export CLOCK_PARENT_LOADS = 8

# Slew repair aims 20% under the limit: sign-off's extracted slew read up
# to 15% over the flow's own on run L7 (367 ps against 320). A margin of
# 30% (run L10, first attempt) left global routing with 965 overflowing
# cells in the corridor between the memories after hold repair. A fanout
# limit of 64 (run L10) made the repair hang 64 loads on a BUFx2, which
# read 381 ps at SS in sign-off (run S4): neither is used.
export SLEW_MARGIN        = 20
