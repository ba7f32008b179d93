# ============================================================================
# config.mk
# ORFS settings of the sampler top level
# ============================================================================

export DESIGN_NAME             =  fps_top
export DESIGN_NICKNAME         =  fps_top
export PLATFORM                =  asap7

TOP_FLOW_DIR                   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR                    := $(abspath $(TOP_FLOW_DIR)/../..)

# ============================================================================
# Lane partition views
# ============================================================================

export LANE_VIEWS              ?= $(PROJECT_DIR)/build/fps_lane/results/asap7/fps_lane/base
export LANE_LEF                ?= $(LANE_VIEWS)/fps_lane.lef
export LANE_SLOW_LIB           ?= $(LANE_VIEWS)/fps_lane_slow.lib
export LANE_FAST_LIB           ?= $(LANE_VIEWS)/fps_lane_fast.lib
export LANE_TYPICAL_LIB        ?= $(LANE_VIEWS)/fps_lane_typical.lib

TABLE_LEF                      =  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TABLE_LIB                      =  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS         =  $(LANE_LEF) $(TABLE_LEF)
export ADDITIONAL_LIBS         =  $(LANE_SLOW_LIB) $(TABLE_LIB)

# ============================================================================
# Synthesis
# ============================================================================

# The lanes are black boxes here, taken from their Liberty view.
export SYNTH_HDL_FRONTEND      =  slang
export VERILOG_FILES           ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                                  $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))

# The flow SDC leaves scan_en and test_mode free, so that shift paths get
# hold repair.
export SDC_FILE                ?= $(PROJECT_DIR)/constraints/fps_top.flow.sdc
export GDS_ALLOW_EMPTY         =  fake.*

export ASAP7_USE_VT            =  LVT RVT SLVT
export CORNER                  =  WC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              =  -noabc
export ABC_AREA                =  0
export ABC_CLOCK_PERIOD_IN_PS  =  943

export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(TABLE_LIB)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(TABLE_LIB)
# Typical libraries for the top's typical timing view only
export TYPICAL_LIB_FILES       =  $(TC_NLDM_LIB_FILES) $(LANE_TYPICAL_LIB) $(TABLE_LIB)

# ============================================================================
# Floorplan
# ============================================================================

# The core holds four lanes, two channels and the center side by side, and
# is one lane high. Both sizes are rounded up to whole sites (0.054 um by
# 0.27 um), because the macro placer rejects a block that reaches beyond the
# row-snapped core. The die adds one row above and below, which keeps the
# edge rows' rails and vias inside it. The lane outline is read from the
# lane's own LEF.
export CHANNEL_WIDTH           =  10
# The center of 104 um makes the block 4.05:1, within 2% of 4:1. At
# 96.8 um (4.00:1, run T11) the first global route of the center ended
# with congestion (GRT-0116) after 87 minutes.
export CENTER_WIDTH            =  104
export TABLE_GAP_X             =  20
export TABLE_GAP_Y             =  4

ifeq ($(wildcard $(LANE_LEF)),)
  $(error No lane LEF at $(LANE_LEF). Build the lane views first)
endif

LANE_SIZE                      := $(shell sed -n 's/^ *SIZE *\([0-9.]*\) *BY *\([0-9.]*\).*/\1 \2/p' $(LANE_LEF) | head -n 1)
CORE_SIZE                      := $(shell echo $(LANE_SIZE) | awk '{ \
                                  sites = int((4 * $$1 + 2 * $(CHANNEL_WIDTH) + $(CENTER_WIDTH)) / 0.054 + 0.999); \
                                  rows = int(($$2 + 0.048) / 0.27 + 0.999); \
                                  printf "%.3f %.3f", sites * 0.054, rows * 0.27 }')
LANE_REACH                     := $(shell echo $(LANE_SIZE) | awk '{ printf "%d", $$1 + $(CHANNEL_WIDTH) + 10 }')
export DIE_AREA                =  0 0 $(word 1,$(CORE_SIZE)) $(shell echo $(CORE_SIZE) | awk '{ printf "%.3f", $$2 + 0.54 }')
export CORE_AREA               =  0 0.27 $(word 1,$(CORE_SIZE)) $(shell echo $(CORE_SIZE) | awk '{ printf "%.3f", $$2 + 0.27 }')

# Synchronizer flops stay off the chains, so that no chain ends on a first
# stage and the shift path never crosses a synchronizer.
export POST_FLOORPLAN_TCL      =  $(TOP_FLOW_DIR)/floorplan.tcl
export SCAN_KEEP_OFF           =  *_sync.*

export MACRO_PLACEMENT_TCL     =  $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL    =  $(TOP_FLOW_DIR)/check_macros.tcl
# The macro placer only checks the fixed macros here, and a halo would make
# a lane taller than the core.
export MACRO_PLACE_HALO        =  0 0
export MACRO_ROWS_HALO_X       =  2
export MACRO_ROWS_HALO_Y       =  2
export POST_TAPCELL_TCL        =  $(TOP_FLOW_DIR)/channels.tcl

export PDN_TCL                 =  $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            =  $(TOP_FLOW_DIR)/post_pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL    =  $(TOP_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL   =  $(TOP_FLOW_DIR)/scan_stitch.tcl
export IO_PLACER_H             =  M4
export IO_PLACER_V             =  M5
export PLACE_DENSITY           =  0.60
export POST_DETAIL_PLACE_TCL   =  $(TOP_FLOW_DIR)/check_place.tcl

# Repeaters on the far lanes' nets can land over a near lane or in a
# channel, neither of which has rows, so the legalizer may move a cell
# across a lane and a channel into the center.
export LANE_REACH
export DETAIL_PLACEMENT_ARGS   =  -max_displacement {$(LANE_REACH) 30}

# Settings of the clock tree and the later stages, kept apart so that a
# change there does not count as a change of the earlier stages' inputs.
include $(TOP_FLOW_DIR)/backend.mk
