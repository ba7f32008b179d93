# ============================================================================
# config.mk
# ORFS settings of the lane partition
# ============================================================================

export DESIGN_NAME      = fps_lane
export DESIGN_NICKNAME  = fps_lane
export PLATFORM         = asap7

LANE_FLOW_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR            := $(abspath $(LANE_FLOW_DIR)/../..)

# ============================================================================
# Sources, constraints and memories
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))

# The flow SDC leaves scan_en and test_mode free, so that shift paths get
# hold repair.
export SDC_FILE         = $(PROJECT_DIR)/constraints/fps_lane.flow.sdc
export LANE_SDC_FILE    = $(SDC_FILE)

LANE_MEMORIES           = fakeram_256x128 fakeregfile_128x64
LANE_MEMORY_LIBS        = $(foreach name,$(LANE_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS  = $(foreach name,$(LANE_MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(LANE_MEMORY_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ============================================================================
# Synthesis
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT and SLVT stays a
# repair option. The stock adder map and Yosys's own ABC pass both cost
# delay at this size.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# Repair at both corners, with the memories' typical views in each.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(LANE_MEMORY_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(LANE_MEMORY_LIBS)
# Typical libraries for the lane's typical timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_MEMORY_LIBS)

export POST_SYNTH_TCL   = $(LANE_FLOW_DIR)/synth_checks.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline at 54% utilization of the routed lane (doc/floorplan.rst,
# section 2): 2,074 sites by 524 rows of core.
export DIE_AREA         = 0 0 114.156 142.560
export CORE_AREA        = 1.080 0.540 113.076 142.020

export LANE_PIN_EDGE    = right
export LANE_SCAN_CHAINS = 4

export POST_FLOORPLAN_TCL  = $(LANE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LANE_FLOW_DIR)/pdn_checks.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY    = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/place_checks.tcl

# Settings of the clock tree and the later stages, kept apart so that a
# change there does not count as a change of the earlier stages' inputs.
include $(LANE_FLOW_DIR)/backend.mk
