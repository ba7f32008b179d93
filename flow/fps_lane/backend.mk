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
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/groute_post.tcl
# Margins (doc/timing.rst, section 6): hold inside the lane reads 4 to
# 6 ps worse in flat timing than alone, and the routed L13 kept only
# +0.3 ps of setup and +0.9 ps of hold at sign-off with 5 and 15.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 12
# Port registers are brought within this many ps of the mean arrival
# before repair (sign-off limit 47.15 ps)
export PORT_SKEW_TARGET   = 25
# and within this many after global route, on its estimate: sign-off read
# the late leaf of lane L21 at 55.2 ps where the global route read 50.3
export PORT_SKEW_TARGET_GRT = 35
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
