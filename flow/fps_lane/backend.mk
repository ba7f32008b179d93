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
# Tree nets feeding buffers drive at most this many of them
export CLOCK_PARENT_LOADS = 16

# Slew repair aims 20% under the limit: sign-off's extracted slew read up
# to 15% over the flow's own on run L7 (367 ps against 320). A margin of
# 30% (run L10, first attempt) left global routing with 965 overflowing
# cells in the corridor between the memories after hold repair.
export SLEW_MARGIN        = 20
# Signal nets drive at most this many inputs (set in cts_post.tcl, so that
# global routing's repair sees it). On run L9 the only signal pins over
# the slew limit were the 109 loads of one repair buffer's net (334 ps at
# FF against 320); 14 nets had more than 64 loads.
export MAX_SIGNAL_FANOUT  = 64
