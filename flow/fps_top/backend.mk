# ============================================================================
# backend.mk
# ORFS settings of the top from the clock tree on (included by config.mk)
# ============================================================================

# ============================================================================
# Clock tree and routing
# ============================================================================

# The lanes' views give their own insertion delay, which the tree builder
# balances against. The bucket table's clock pins are hung on the register
# tree after it is built.
export PRE_CTS_TCL             =  $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            =  $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_SDC_FILE            =  $(SDC_FILE)
# Mean clock arrival of the lane's data-port registers at SS, measured on
# the routed lane that the top is built on (the Makefile's insertion stage)
export LANE_PORT_INSERTION_FILE ?= $(LANE_VIEWS)/port_insertion/insertion.tcl
# Margins (doc/timing.rst, section 7): run T9 kept -4.1 ps of hold at FF on
# lane-to-top paths with 10, where the lane views read those paths 9 ps
# better than flat timing.
export HOLD_SLACK_MARGIN       =  15
# Slew repair aims 35% under the limit: sign-off's extracted slew read up
# to 15% over the flow's own on the lane (run L7), and up to 26% over on
# the top's long nets across the lanes (run T4, 402 ps against 320).
export SLEW_MARGIN             =  35
# Registers of a clock leaf span at most this half perimeter (um)
export CLOCK_LEAF_SPAN         =  20
# Tree nets feeding buffers drive at most this many of them
export CLOCK_PARENT_LOADS      =  16
# Global-route parasitics read the top's setup about 60 ps worse than the
# routed database (run T9: -63.8 ps, then +4.9 ps), so no setup margin.
export SETUP_SLACK_MARGIN      =  0

export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7
# Timing is repaired once, on global-route parasitics, by the repair hook.
export SKIP_CTS_REPAIR_TIMING  =  1
export SKIP_INCREMENTAL_REPAIR =  1
export PRE_GLOBAL_ROUTE_TCL    =  $(TOP_FLOW_DIR)/global_route_repair.tcl
export TOP_REPAIR_HOLD         =  1
export POST_GLOBAL_ROUTE_TCL   =  $(TOP_FLOW_DIR)/congestion.tcl
