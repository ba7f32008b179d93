# ============================================================================
# Makefile
# Build targets of the sampler
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
OPENROAD_EXE ?= openroad

# Every flow stage of both levels runs on this many threads, whatever
# NUM_CORES says, so that CI, make views and make signoff build the same
# database. Two builds of lane L15 on seven threads were identical at
# every stage; the placement was also identical on four. Detailed routing
# splits its work by thread and was not compared.
FLOW_THREADS := 7

.PHONY: FORCE

# A stage reruns when the content of its inputs changes, not their dates.
# Each sum file is rewritten only when its hashes differ, so its date moves
# only then and make compares stamps as usual.
write_sum = @mkdir -p $(@D); { sha256sum $(1); $(2) } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Lane partition
# ============================================================================

LANE_WORK    := $(CURDIR)/build/fps_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/fps_lane/base

# The platform assigns DONT_USE_CELLS outright, so the list is given on the
# command line. DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

LANE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fps_lane/config.mk WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_SYNTH_INPUTS := \
  $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)) \
  constraints/fps_lane.common.sdc \
  constraints/fps_lane.flow.sdc \
  flow/fps_lane/config.mk \
  flow/fps_lane/checks.tcl \
  flow/fps_lane/synth_checks.tcl

LANE_FLOORPLAN_INPUTS := \
  flow/fps_lane/config.mk \
  flow/fps_lane/checks.tcl \
  flow/fps_lane/floorplan.tcl \
  flow/common/scan_swap.tcl \
  flow/fps_lane/pins.tcl \
  flow/fps_lane/macros.tcl \
  flow/fps_lane/pdn.tcl \
  flow/fps_lane/pdn_checks.tcl

LANE_PLACE_INPUTS := \
  flow/fps_lane/config.mk \
  flow/fps_lane/checks.tcl \
  flow/fps_lane/scan_stitch.tcl \
  flow/common/scan_chains.tcl \
  flow/fps_lane/place_checks.tcl

.PHONY: lane-synth lane-floorplan lane-place check-floorplan

lane-synth: $(LANE_WORK)/synth.done
lane-floorplan: $(LANE_WORK)/floorplan.done
lane-place: $(LANE_WORK)/place.done

$(LANE_WORK)/synth.sum: FORCE
	$(call write_sum,$(LANE_SYNTH_INPUTS),yosys -V; $(OPENROAD_EXE) -version;)

$(LANE_WORK)/floorplan.sum: FORCE
	$(call write_sum,$(LANE_FLOORPLAN_INPUTS))

$(LANE_WORK)/place.sum: FORCE
	$(call write_sum,$(LANE_PLACE_INPUTS))

$(LANE_WORK)/synth.done: $(LANE_WORK)/synth.sum
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	touch $@

$(LANE_WORK)/floorplan.done: $(LANE_WORK)/synth.done $(LANE_WORK)/floorplan.sum
	$(LANE_ORFS) do-floorplan
	touch $@

$(LANE_WORK)/place.done: $(LANE_WORK)/floorplan.done $(LANE_WORK)/place.sum
	$(LANE_ORFS) do-place
	touch $@

# ============================================================================
# Checks
# ============================================================================

LANE_PLACED ?= $(LANE_RESULTS)/3_place.odb

check-floorplan: $(LANE_WORK)/place.done
	LANE_ODB=$(LANE_PLACED) LANE_CONFIG=flow/fps_lane/config.mk TOP_CONFIG=flow/fps_top/config.mk \
	  $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# ============================================================================
# Lane views
# ============================================================================

.PHONY: lane-cts lane-route lane-eco lane-final lane-views

LANE_CTS_INPUTS := \
  flow/fps_lane/config.mk \
  flow/fps_lane/backend.mk \
  flow/fps_lane/checks.tcl \
  flow/fps_lane/cts_pre.tcl \
  flow/fps_lane/cts_post.tcl \
  flow/fps_lane/port_balance.tcl \
  flow/fps_lane/clock_straps.tcl \
  flow/fps_lane/hold_padding.tcl \
  flow/common/memory_clock.tcl \
  flow/common/clock_leaves.tcl \
  flow/common/scan_order.tcl

lane-cts: $(LANE_WORK)/cts.done
lane-route: $(LANE_WORK)/route.done
lane-eco: $(LANE_WORK)/eco.done
lane-final: $(LANE_WORK)/final.done
lane-views: $(LANE_WORK)/views.done

$(LANE_WORK)/cts.sum: FORCE
	$(call write_sum,$(LANE_CTS_INPUTS))

$(LANE_WORK)/cts.done: $(LANE_WORK)/place.done $(LANE_WORK)/cts.sum
	$(LANE_ORFS) do-cts
	touch $@

# The global route's hooks have a stamp of their own, so that a change
# to them reruns the lane from global route and not from the tree.
LANE_ROUTE_INPUTS := \
  flow/fps_lane/groute_pre.tcl \
  flow/fps_lane/groute_post.tcl \
  flow/fps_lane/hold_padding.tcl \
  flow/fps_lane/port_balance.tcl

$(LANE_WORK)/route.sum: FORCE
	$(call write_sum,$(LANE_ROUTE_INPUTS))

$(LANE_WORK)/route.done: $(LANE_WORK)/cts.done $(LANE_WORK)/route.sum
	$(LANE_ORFS) do-route
	touch $@

# Last repairs on the routed database: hold buffers off port paths short
# of setup at SS, faster tree buffers for port registers that routing
# left late, the hold buffers again for the port paths that those swaps
# shortened, then threshold swaps. None of them moves a wire. The result
# takes the place of 5_route.odb, from which the stock finish continues.
# The skew target leaves 7 ps under sign-off's 47.15 ps, and a skew swap
# may take setup down to 0 ps. On run L20, without the second trim,
# sign-off read setup -1.5 ps on the input path ds_bucket[15] into the
# leaf that the skew swap had made faster; the trim reads the port paths
# as sign-off does (-1.5 ps) and took the path to +7.5 ps on that run.
$(LANE_WORK)/eco.sum: FORCE
	$(call write_sum,flow/common/eco_vt.tcl flow/fps_lane/eco_trim.tcl flow/fps_lane/eco_skew.tcl flow/fps_lane/port_balance.tcl constraints/fps_lane.flow.sdc constraints/fps_lane.func.sdc constraints/fps_lane.common.sdc)

LANE_ECO_TRIM = $(LANE_ORFS) CORNERS=slow ECO_SDC_FILE=$(CURDIR)/constraints/fps_lane.func.sdc \
  ECO_TRIM_SETUP_PS=5 RUN_SCRIPT=$(CURDIR)/flow/fps_lane/eco_trim.tcl

$(LANE_WORK)/eco.done: $(LANE_WORK)/route.done $(LANE_WORK)/eco.sum
	$(LANE_ECO_TRIM) ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_trim RUN_LOG_NAME_STEM=5_4_trim run
	$(LANE_ORFS) ECO_SDC_FILE=$(CURDIR)/constraints/fps_lane.func.sdc ECO_INPUT=5_4_trim \
	  ECO_OUTPUT=5_4_skew ECO_SKEW_TARGET_PS=40 ECO_SKEW_SETUP_PS=0 RUN_SCRIPT=$(CURDIR)/flow/fps_lane/eco_skew.tcl \
	  RUN_LOG_NAME_STEM=5_4_skew run
	$(LANE_ECO_TRIM) ECO_INPUT=5_4_skew ECO_OUTPUT=5_4_trim2 RUN_LOG_NAME_STEM=5_4_trim2 run
	$(LANE_ORFS) ECO_SDC_FILE=$(CURDIR)/constraints/fps_lane.flow.sdc ECO_INPUT=5_4_trim2 ECO_OUTPUT=5_5_eco \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco run
	cp $(LANE_RESULTS)/5_5_eco.odb $(LANE_RESULTS)/5_route.odb
	cp $(LANE_RESULTS)/5_5_eco.sdc $(LANE_RESULTS)/5_route.sdc
	touch $@

$(LANE_WORK)/final.done: $(LANE_WORK)/eco.done
	$(LANE_ORFS) do-finish do-gds
	touch $@

# Each corner is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output delays.
LANE_MODE_SDC_RUN = $(LANE_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl

LANE_VIEW_RUN = $(LANE_ORFS) VIEW_SDC_FILE=$(CURDIR)/constraints/fps_lane.view.sdc \
  VIEW_CHECK_SDC_FILE=$(CURDIR)/constraints/fps_lane.view_checks.sdc \
  RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  ABSTRACT_PIN_TCL=$(CURDIR)/flow/fps_lane/abstract_pins.tcl

$(LANE_WORK)/views.sum: FORCE
	$(call write_sum,constraints/fps_lane.view.sdc constraints/fps_lane.view_ports.sdc constraints/fps_lane.view_checks.sdc constraints/fps_lane.func.sdc constraints/fps_lane.common.sdc constraints/fps_lane.shift.sdc constraints/fps_lane.mbist.sdc flow/common/views.tcl flow/common/view_checks.tcl flow/common/mode_sdc.tcl flow/fps_lane/abstract_pins.tcl)

# Views of the placed lane, written to the same files, let the top be
# synthesized and checked early before the lane is routed (CI).
$(LANE_WORK)/place_views.done: $(LANE_WORK)/place.done $(LANE_WORK)/views.sum
	rm -f $(LANE_RESULTS)/fps_lane.lef $(LANE_RESULTS)/fps_lane.v $(LANE_RESULTS)/fps_lane_*.lib
	$(LANE_VIEW_RUN) VIEW_SOURCE=3_place CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(LANE_VIEW_RUN) VIEW_SOURCE=3_place CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	$(LANE_VIEW_RUN) VIEW_SOURCE=3_place CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	touch $@

# The routed views retime the lane at 15 pairs of port slews each, so the
# three corners run side by side, each in its own session.
$(LANE_WORK)/views.done: $(LANE_WORK)/final.done $(LANE_WORK)/views.sum
	rm -f $(LANE_RESULTS)/fps_lane.lef $(LANE_RESULTS)/fps_lane.v $(LANE_RESULTS)/fps_lane_*.lib \
	  $(LANE_RESULTS)/fps_lane.gds $(LANE_RESULTS)/fps_lane.spef $(LANE_RESULTS)/fps_lane.*.sdc
	$(LANE_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run & slow=$$!; \
	$(LANE_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run & fast=$$!; \
	$(LANE_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run & typical=$$!; \
	status=0; for job in $$slow $$fast $$typical; do wait $$job || status=1; done; exit $$status
	$(foreach mode,func shift mbist,$(LANE_MODE_SDC_RUN) MODE=$(mode) \
	  MODE_SDC_FILE=$(CURDIR)/constraints/fps_lane.$(mode).sdc RUN_LOG_NAME_STEM=sdc_$(mode) run &&) true
	cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/fps_lane.gds
	cp $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/fps_lane.spef
	touch $@

# The top aligns its lane clock pins to the mean clock arrival of the
# routed lane's data-port registers at SS, which the lane's port-skew check
# measures and writes to port_insertion/insertion.tcl.
LANE_INSERTION := $(LANE_RESULTS)/port_insertion/insertion.tcl

$(LANE_WORK)/insertion.sum: FORCE
	$(call write_sum,scripts/port_clock_skew.tcl constraints/fps_lane.func.sdc constraints/fps_lane.common.sdc)

$(LANE_WORK)/insertion.done: $(LANE_WORK)/final.done $(LANE_WORK)/insertion.sum
	SKEW_ODB=$(LANE_RESULTS)/6_final.odb SKEW_SPEF=$(LANE_RESULTS)/6_final.spef SKEW_OUT=$(LANE_RESULTS)/port_insertion \
	  $(OPENROAD_EXE) -no_init -exit scripts/port_clock_skew.tcl > $(LANE_WORK)/insertion.log 2>&1 \
	  || { tail -n 20 $(LANE_WORK)/insertion.log; exit 1; }
	grep "mean arrival at SS" $(LANE_WORK)/insertion.log
	touch $@

# ============================================================================
# Top level
# ============================================================================

TOP_WORK    ?= $(CURDIR)/build/fps_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fps_top/base

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fps_top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)'

TOP_SYNTH_INPUTS := \
  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
  constraints/fps_top.common.sdc \
  constraints/fps_top.flow.sdc \
  flow/fps_top/config.mk

TOP_FLOORPLAN_INPUTS := \
  flow/fps_top/config.mk \
  flow/fps_top/util.tcl \
  flow/fps_top/floorplan.tcl \
  flow/common/scan_swap.tcl \
  flow/fps_top/macros.tcl \
  flow/fps_top/check_macros.tcl \
  flow/fps_top/channels.tcl \
  flow/fps_top/pdn.tcl \
  flow/fps_top/post_pdn.tcl

TOP_PLACE_INPUTS := \
  flow/fps_top/config.mk \
  flow/fps_top/util.tcl \
  flow/fps_top/pins.tcl \
  flow/fps_top/scan_stitch.tcl \
  flow/common/scan_chains.tcl \
  flow/fps_top/check_place.tcl

TOP_CTS_INPUTS := \
  flow/fps_top/backend.mk \
  flow/fps_top/cts_pre.tcl \
  flow/fps_top/cts_post.tcl \
  flow/fps_top/lane_clock.tcl \
  flow/fps_top/lane_measure.tcl \
  flow/fps_top/util.tcl \
  flow/common/memory_clock.tcl \
  flow/common/clock_leaves.tcl \
  flow/common/scan_order.tcl

TOP_ROUTE_INPUTS := \
  flow/fps_top/backend.mk \
  flow/fps_top/util.tcl \
  flow/fps_top/global_route_repair.tcl \
  flow/fps_top/congestion.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-views

top-synth: $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place: $(TOP_WORK)/place.done
top-cts: $(TOP_WORK)/cts.done
top-groute: $(TOP_WORK)/groute.done
top-route: $(TOP_WORK)/route.done
top-eco: $(TOP_WORK)/eco.done
top-final: $(TOP_WORK)/final.done
top-views: $(TOP_WORK)/views.done

# The routed lane's views by default; CI gives the placed lane's.
TOP_LANE_VIEWS ?= $(LANE_WORK)/views.done

# The top's layout rests on the lane's abstract, so the lane's LEF is an
# input of the top's synthesis by content. A lane run that leaves the
# abstract as it was reruns the top from placement (the lane's timing
# views, below) and its finish (the lane's GDS), not from synthesis.
$(TOP_WORK)/synth.sum: $(TOP_LANE_VIEWS) FORCE
	$(call write_sum,$(TOP_SYNTH_INPUTS) $(LANE_RESULTS)/fps_lane.lef,yosys -V; $(OPENROAD_EXE) -version;)

$(TOP_WORK)/floorplan.sum: FORCE
	$(call write_sum,$(TOP_FLOORPLAN_INPUTS))

# Placement is the first stage that times through the lane's views, and
# every stage after it repairs against them, so new lane views rerun the
# top from placement. Lane L22 changed no abstract but moved the lane's
# clock-to-output: run T16, placed and routed on L21's views with only its
# ECO stage on L22's, read -5.7 ps of hold at FF on lane-to-top paths in
# flat timing, and a clean build would not have made that database.
$(TOP_WORK)/place.sum: $(TOP_LANE_VIEWS) FORCE
	$(call write_sum,$(TOP_PLACE_INPUTS) $(LANE_RESULTS)/fps_lane_slow.lib $(LANE_RESULTS)/fps_lane_fast.lib $(LANE_RESULTS)/fps_lane_typical.lib)

$(TOP_WORK)/cts.sum: $(LANE_WORK)/insertion.done FORCE
	$(call write_sum,$(TOP_CTS_INPUTS) $(LANE_INSERTION))

$(TOP_WORK)/route.sum: FORCE
	$(call write_sum,$(TOP_ROUTE_INPUTS))

$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done $(TOP_WORK)/floorplan.sum
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.sum
	$(TOP_ORFS) do-place
	touch $@

$(TOP_WORK)/cts.done: $(TOP_WORK)/place.done $(TOP_WORK)/cts.sum
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_WORK)/groute.done: $(TOP_WORK)/cts.done $(TOP_WORK)/route.sum
	$(TOP_ORFS) do-grt
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/groute.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Threshold swaps on the routed database, as in the lane. Hold paths are
# taken up to 5 ps of slack: sign-off read hold 2.8 ps worse than the
# flow's finish stage on run T7 (-2.7 against +0.1 ps).
TOP_ECO_HOLD_MARGIN := 5

# Lane clock trim after the swaps (flow/fps_top/lane_clock_trim.tcl): hold
# through each lane's pins in sign-off's functional mode file, up to
# TOP_TRIM_HOLD_PS, with the lanes kept 1 ps inside the alignment check's
# bounds of -25 and +8 ps at SS
TOP_TRIM_HOLD_PS     := 10
TOP_TRIM_LATEST_PS   := 7
TOP_TRIM_EARLIEST_PS := -24
TOP_TRIM_INPUTS := flow/fps_top/lane_clock_trim.tcl flow/fps_top/lane_clock.tcl flow/fps_top/util.tcl \
  scripts/lane_clock_alignment.tcl constraints/fps_top.func.sdc constraints/fps_top.common.sdc $(LANE_INSERTION)

$(TOP_WORK)/eco.sum: $(TOP_LANE_VIEWS) FORCE
	$(call write_sum,flow/common/eco_vt.tcl constraints/fps_top.flow.sdc $(TOP_TRIM_INPUTS) \
	  $(LANE_RESULTS)/fps_lane_slow.lib $(LANE_RESULTS)/fps_lane_fast.lib $(LANE_RESULTS)/fps_lane_typical.lib,\
	  echo ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(TOP_TRIM_HOLD_PS) $(TOP_TRIM_LATEST_PS) $(TOP_TRIM_EARLIEST_PS);)

$(TOP_WORK)/eco.done: $(TOP_WORK)/route.done $(TOP_WORK)/eco.sum
	$(TOP_ORFS) ECO_SDC_FILE=$(CURDIR)/constraints/fps_top.flow.sdc ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_5_eco \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco run
	$(TOP_ORFS) ECO_INPUT=5_5_eco ECO_OUTPUT=5_5_trim ECO_SPEF=5_5_eco \
	  TRIM_SDC_FILE=$(CURDIR)/constraints/fps_top.func.sdc LANE_INSERTION=$(abspath $(LANE_INSERTION)) \
	  TRIM_HOLD_PS=$(TOP_TRIM_HOLD_PS) TRIM_LATEST_PS=$(TOP_TRIM_LATEST_PS) TRIM_EARLIEST_PS=$(TOP_TRIM_EARLIEST_PS) \
	  RUN_SCRIPT=$(CURDIR)/flow/fps_top/lane_clock_trim.tcl RUN_LOG_NAME_STEM=5_5_trim run
	cp $(TOP_RESULTS)/5_5_trim.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_5_trim.sdc $(TOP_RESULTS)/5_route.sdc
	touch $@

# The lane's own layout is merged into the top's GDS. LANE_VIEWS and
# LANE_GDS may point at a saved copy of a lane run's views.
LANE_GDS ?= $(LANE_RESULTS)/6_final.gds

$(TOP_WORK)/final.sum: $(TOP_LANE_VIEWS) FORCE
	$(call write_sum,$(LANE_GDS))

$(TOP_WORK)/final.done: $(TOP_WORK)/eco.done $(TOP_WORK)/final.sum
	$(TOP_ORFS) ADDITIONAL_GDS=$(LANE_GDS) do-finish do-gds
	touch $@

TOP_VIEW_RUN = $(TOP_ORFS) VIEW_SDC_FILE=$(CURDIR)/constraints/fps_top.view.sdc \
  RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl

$(TOP_WORK)/views.sum: FORCE
	$(call write_sum,constraints/fps_top.view.sdc constraints/fps_top.common.sdc constraints/fps_top.func.sdc constraints/fps_top.shift.sdc constraints/fps_top.mbist.sdc flow/common/views.tcl flow/common/mode_sdc.tcl)

$(TOP_WORK)/views.done: $(TOP_WORK)/final.done $(TOP_WORK)/views.sum
	rm -f $(TOP_RESULTS)/fps_top.lef $(TOP_RESULTS)/fps_top.v $(TOP_RESULTS)/fps_top_*.lib \
	  $(TOP_RESULTS)/fps_top.gds $(TOP_RESULTS)/fps_top.spef $(TOP_RESULTS)/fps_top.*.sdc
	$(TOP_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(TOP_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	$(TOP_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	$(foreach mode,func shift mbist,$(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl MODE=$(mode) \
	  MODE_SDC_FILE=$(CURDIR)/constraints/fps_top.$(mode).sdc RUN_LOG_NAME_STEM=sdc_$(mode) run &&) true
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/fps_top.gds
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/fps_top.spef
	touch $@

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: views signoff check-scan check-four-state check-flat-timing check-physical check-port-skew
.PHONY: signoff-lane signoff-top signoff-sweep signoff-eco1 signoff-eco1-worst

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist,
# SPEF and SDC, under each level's results folder
views: $(LANE_WORK)/views.done $(TOP_WORK)/views.done

# The groups of scripts/signoff_all.sh, each once the databases it reads
# are built, so that with make -j a level's sign-off runs beside the flow
# of the next: the lane's beside the top's flow, the top's and the sweep
# beside the ECO's stages. A group that fails lets the others run (the
# leading -), and the tally of all of them decides. The sweep waits for
# the top's sign-off, whose cores it would share. The ECO group's wait for
# the ECO top is in eco/eco1/eco1.mk.
SIGNOFF_GROUP = NUM_CORES=$(NUM_CORES) bash scripts/signoff_all.sh

signoff-lane: $(LANE_WORK)/views.done
	-$(SIGNOFF_GROUP) lane
signoff-top: $(LANE_WORK)/views.done $(TOP_WORK)/views.done signoff-lane
	-$(SIGNOFF_GROUP) top
signoff-sweep: $(TOP_WORK)/views.done signoff-top
	-$(SIGNOFF_GROUP) sweep
signoff-eco1: signoff-lane
	-$(SIGNOFF_GROUP) eco1
signoff-eco1-worst: signoff-eco1 signoff-sweep
	-$(SIGNOFF_GROUP) eco1_worst

signoff: views signoff-lane signoff-top signoff-sweep signoff-eco1 signoff-eco1-worst
	$(SIGNOFF_GROUP) summary

check-scan: $(LANE_WORK)/final.done $(TOP_WORK)/final.done
	python3 scripts/scan/scan_flush.py $(LANE_RESULTS)/6_final.v --top fps_lane
	python3 scripts/scan/scan_flush.py $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v --top fps_top

check-four-state:
	python3 scripts/scan/four_state.py

check-flat-timing: $(LANE_WORK)/final.done $(TOP_WORK)/final.done
	scripts/flat_timing.sh

check-physical: $(LANE_WORK)/final.done $(TOP_WORK)/final.done
	$(OPENROAD_EXE) -no_init -exit scripts/physical_checks.tcl

check-port-skew: $(LANE_WORK)/final.done
	$(OPENROAD_EXE) -no_init -exit scripts/port_clock_skew.tcl

# ============================================================================
# Simulation
# ============================================================================

SIM_WORK    := build/sim
SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_BENCH   := tb/models/asap7_cells.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_RUNS    := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ':') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim model-test cases ci

$(SIM_WORK)/obj/Vfps_tb: $(SIM_RTL) $(SIM_BENCH)
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module fps_tb \
	  -Mdir $(SIM_WORK)/obj $(SIM_RTL) $(SIM_BENCH) > $(SIM_WORK).build.log 2>&1

sim: $(SIM_WORK)/obj/Vfps_tb
	@for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  $(SIM_WORK)/obj/Vfps_tb $$args +period_ns=0.943 > $(SIM_WORK).$$(echo $$run | tr ':=+' '__.').log 2>&1; \
	  printf '%-32s %s\n' "$$args" "$$(grep -E 'BENCH (PASS|FAIL)' $(SIM_WORK).$$(echo $$run | tr ':=+' '__.').log | tail -1)"; \
	done

model-test:
	python3 tests/test_model.py

cases:
	python3 tests/cases/gen_cases.py

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

# ============================================================================
# Pictures
# ============================================================================

.PHONY: images

LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD_EXE) -no_init -exit scripts/layout_image.tcl

# The top's picture of the placement shows the center only, where the
# cells are large enough to be drawn, with the upper grid hidden.
images: $(LANE_WORK)/place.done $(LANE_WORK)/final.done $(TOP_WORK)/place.done $(TOP_WORK)/final.done
	ODB=$(LANE_PLACED) PNG=$(CURDIR)/doc/images/fps_lane_place.png $(LAYOUT_IMAGE)
	ODB=$(LANE_RESULTS)/6_final.odb PNG=$(CURDIR)/doc/images/fps_lane_final.png $(LAYOUT_IMAGE)
	LAYOUT_HIDDEN_LAYERS="M1 M2 M6 M7 M8 M9" LAYOUT_WIDTH=960 \
	  ODB=$(TOP_RESULTS)/2_floorplan.odb PNG=$(CURDIR)/doc/images/fps_top_floorplan.png $(LAYOUT_IMAGE)
	LAYOUT_AREA="230 0 350 143.4" LAYOUT_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9" LAYOUT_WIDTH=640 \
	  ODB=$(TOP_RESULTS)/3_place.odb PNG=$(CURDIR)/doc/images/fps_top_placement.png $(LAYOUT_IMAGE)
	LAYOUT_HIDDEN_LAYERS="M8 M9" LAYOUT_WIDTH=1200 \
	  ODB=$(TOP_RESULTS)/6_final.odb PNG=$(CURDIR)/doc/images/fps_top_final.png $(LAYOUT_IMAGE)

# ============================================================================
# ECO 1 on the released routed top (eco/eco1/README.rst)
# ============================================================================

include eco/eco1/eco1.mk
