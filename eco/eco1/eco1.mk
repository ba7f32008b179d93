# ============================================================================
# eco1.mk
# ECO 1 stages on the released routed top
# ============================================================================

# Included by the Makefile after its own targets, whose LANE_RESULTS,
# LANE_DONT_USE and write_sum it uses. Each stage's sum holds the hashes
# of its scripts and of the previous stage's database, so a stage is
# redone only when one of them changes.

ECO1_START   ?= build/fps_top/results/asap7/fps_top/base
ECO1_WORK    ?= $(CURDIR)/build/eco1
ECO1_LANE    ?= $(LANE_RESULTS)
# Threads of every stage, pinned as in the released flow so that each build
# gives the same layout
ECO1_THREADS ?= $(FLOW_THREADS)
# Placement of the new cells: squares of ECO1_SPREAD_BIN um, filled to
# ECO1_SPREAD_DENSITY of cell area at most, searched up to
# ECO1_SPREAD_RADIUS squares away (eco/eco1/flow/place.tcl)
ECO1_SPREAD_BIN     ?= 5.0
ECO1_SPREAD_DENSITY ?= 0.62
ECO1_SPREAD_RADIUS  ?= 8
# Nets whose wires the detailed route lays again: all signal nets, or the
# touched ones alone (eco/eco1/flow/route.tcl)
ECO1_REROUTE ?= touched
# Memory that the detailed route waits for, in GB
ECO1_ROUTE_MEMORY_GB ?= 26

ECO1_DIR     := $(CURDIR)/eco/eco1
ECO1_FLOW    := $(ECO1_DIR)/flow
ECO1_TREE    := $(ECO1_WORK)/tree
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/fps_top/base
ECO1_NETLIST := $(ECO1_WORK)/synth/results/asap7/fps_top/base/1_2_yosys.v
ECO1_PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Heavy jobs go first if memory runs out
ECO1_HEAVY := choom -n 1000 --

ECO1_ORFS = $(ECO1_HEAVY) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fps_top/config.mk WORK_HOME=$(ECO1_WORK) \
  NUM_CORES=$(ECO1_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)' LANE_VIEWS=$(abspath $(ECO1_LANE)) \
  ECO1_START=$(abspath $(ECO1_START))

.PHONY: eco1 eco1-tree eco1-synth eco1-cones eco1-place eco1-scan eco1-access eco1-groute eco1-route eco1-swap eco1-final eco1-views

eco1: $(ECO1_WORK)/views.done
eco1-tree: $(ECO1_WORK)/tree.done
eco1-synth: $(ECO1_WORK)/synth.done
eco1-cones: $(ECO1_WORK)/cones.done
eco1-place: $(ECO1_WORK)/place.done
eco1-scan: $(ECO1_WORK)/scan.done
eco1-access: $(ECO1_WORK)/access.done
eco1-groute: $(ECO1_WORK)/groute.done
eco1-route: $(ECO1_WORK)/route.done
eco1-swap: $(ECO1_WORK)/swap.done
eco1-final: $(ECO1_WORK)/final.done
eco1-views: $(ECO1_WORK)/views.done

# ============================================================================
# Patched copy
# ============================================================================

ECO1_TREE_INPUTS := \
  $(wildcard $(ECO1_DIR)/*.patch) \
  $(ECO1_DIR)/apply.sh \
  $(ECO1_FLOW)/design_json.py \
  design.json \
  $(sort $(shell find rtl model tb constraints -type f 2>/dev/null))

$(ECO1_WORK)/tree.sum: FORCE
	$(call write_sum,$(ECO1_TREE_INPUTS))

# The ECO's sign-off reads design_eco1.json, the copy's design.json with
# the copy's folder in front of its paths (flow/design_json.py).
$(ECO1_WORK)/tree.done: $(ECO1_WORK)/tree.sum
	rm -rf $(ECO1_TREE)
	$(ECO1_DIR)/apply.sh $(ECO1_TREE) > $(ECO1_WORK)/apply.log
	python3 $(ECO1_FLOW)/design_json.py $(patsubst $(CURDIR)/%,%,$(abspath $(ECO1_TREE))) $(ECO1_TREE)/design_eco1.json
	touch $@

# ============================================================================
# Synthesis
# ============================================================================

$(ECO1_WORK)/synth.sum: $(ECO1_WORK)/tree.done FORCE
	$(call write_sum,$(ECO1_TREE)/rtl/common/*.sv $(ECO1_TREE)/rtl/top/*.sv $(ECO1_FLOW)/synth.sh \
	  flow/fps_top/config.mk constraints/fps_top.common.sdc constraints/fps_top.flow.sdc \
	  $(ECO1_LANE)/fps_lane.lef $(ECO1_LANE)/fps_lane_slow.lib,yosys -V;)

$(ECO1_WORK)/synth.done: $(ECO1_WORK)/synth.sum
	FLOW_HOME=$(FLOW_HOME) $(ECO1_HEAVY) $(ECO1_FLOW)/synth.sh $(ECO1_TREE) $(ECO1_WORK)/synth \
	  $(abspath $(ECO1_LANE)) $(ECO1_THREADS) '$(LANE_DONT_USE)'
	touch $@

# ============================================================================
# Cones
# ============================================================================

$(ECO1_WORK)/cones.sum: $(ECO1_WORK)/synth.done FORCE
	$(call write_sum,$(ECO1_START)/1_2_yosys.v $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.v $(ECO1_NETLIST) \
	  $(ECO1_FLOW)/cones.py $(ECO1_FLOW)/cones.tcl $(ECO1_LANE)/fps_lane_slow.lib)

$(ECO1_WORK)/cones.done: $(ECO1_WORK)/cones.sum
	mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/cec
	python3 $(ECO1_FLOW)/cones.py --work $(ECO1_WORK)/cec --old $(ECO1_START)/1_2_yosys.v --new $(ECO1_NETLIST) \
	  --liberty $(sort $(wildcard $(ECO1_PLATFORM_LIBS)/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)) \
	    $(ECO1_LANE)/fps_lane_slow.lib $(ECO1_PLATFORM_LIBS)/fakeregfile_64x64.lib \
	  --macro fps_lane fakeregfile_64x64 --present $(ECO1_START)/6_final.v \
	  --plan $(ECO1_RESULTS)/eco1_cones_plan.tcl --report $(ECO1_RESULTS)/eco1_cones.rpt
	$(ECO1_ORFS) ECO1_PLAN=$(ECO1_RESULTS)/eco1_cones_plan.tcl ECO1_OUTPUT=eco1_2_cones \
	  RUN_SCRIPT=$(ECO1_FLOW)/cones.tcl RUN_LOG_NAME_STEM=eco1_2_cones run
	touch $@

# ============================================================================
# Placement and scan
# ============================================================================

$(ECO1_WORK)/place.sum: $(ECO1_WORK)/cones.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_2_cones.odb $(ECO1_FLOW)/place.tcl $(ECO1_FLOW)/eco_util.tcl,\
	  echo $(ECO1_SPREAD_BIN) $(ECO1_SPREAD_DENSITY) $(ECO1_SPREAD_RADIUS);)

$(ECO1_WORK)/place.done: $(ECO1_WORK)/place.sum
	$(ECO1_ORFS) ECO1_INPUT=eco1_2_cones ECO1_OUTPUT=eco1_3_place ECO1_SPREAD_BIN=$(ECO1_SPREAD_BIN) \
	  ECO1_SPREAD_DENSITY=$(ECO1_SPREAD_DENSITY) ECO1_SPREAD_RADIUS=$(ECO1_SPREAD_RADIUS) \
	  RUN_SCRIPT=$(ECO1_FLOW)/place.tcl RUN_LOG_NAME_STEM=eco1_3_place run
	touch $@

$(ECO1_WORK)/scan.sum: $(ECO1_WORK)/place.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_3_place.odb $(ECO1_FLOW)/scan.tcl \
	  flow/common/scan_chains.tcl flow/common/scan_order.tcl)

$(ECO1_WORK)/scan.done: $(ECO1_WORK)/scan.sum
	$(ECO1_ORFS) ECO1_INPUT=eco1_3_place ECO1_OUTPUT=eco1_4_scan \
	  RUN_SCRIPT=$(ECO1_FLOW)/scan.tcl RUN_LOG_NAME_STEM=eco1_4_scan run
	touch $@

# ============================================================================
# Repair and routing
# ============================================================================

# Released nets whose wire meets a pin away from its access points
# (eco/eco1/flow/access.tcl); the global route reroutes them too
ECO1_OFF_ACCESS := $(ECO1_RESULTS)/eco1_off_access.txt

$(ECO1_WORK)/access.sum: $(ECO1_WORK)/scan.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_4_scan.odb $(ECO1_FLOW)/access.tcl $(ECO1_FLOW)/eco_util.tcl)

$(ECO1_WORK)/access.done: $(ECO1_WORK)/access.sum
	$(ECO1_ORFS) ECO1_INPUT=eco1_4_scan ECO1_OFF_ACCESS_FILE=$(ECO1_OFF_ACCESS) \
	  RUN_SCRIPT=$(ECO1_FLOW)/access.tcl RUN_LOG_NAME_STEM=eco1_5_access run
	touch $@

$(ECO1_WORK)/groute.sum: $(ECO1_WORK)/access.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_4_scan.odb $(ECO1_OFF_ACCESS) $(ECO1_START)/6_final.sdc $(ECO1_START)/6_final.spef \
	  $(ECO1_FLOW)/route.tcl $(ECO1_FLOW)/eco_util.tcl flow/fps_top/backend.mk constraints/fps_top.flow.sdc \
	  $(ECO1_LANE)/fps_lane_slow.lib $(ECO1_LANE)/fps_lane_fast.lib,\
	  echo ECO1_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO1_REROUTE=$(ECO1_REROUTE);)

# Pins that a detailed route found without an access point; their nets are
# rerouted when the global route runs again (eco/eco1/flow/droute.tcl)
ECO1_NO_ACCESS := $(ECO1_RESULTS)/eco1_no_access.txt

ECO1_GROUTE = $(ECO1_ORFS) ECO1_INPUT=eco1_4_scan ECO1_OUTPUT=eco1_5_groute \
  ECO1_SDC_FILE=$(CURDIR)/constraints/fps_top.flow.sdc ECO1_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO1_REROUTE=$(ECO1_REROUTE) ECO1_NO_ACCESS_FILE=$(ECO1_NO_ACCESS) ECO1_OFF_ACCESS_FILE=$(ECO1_OFF_ACCESS) \
  RUN_SCRIPT=$(ECO1_FLOW)/route.tcl RUN_LOG_NAME_STEM=eco1_5_groute run

$(ECO1_WORK)/groute.done: $(ECO1_WORK)/groute.sum
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/eco1_4_scan.sdc
	rm -f $(ECO1_NO_ACCESS)
	$(ECO1_GROUTE)
	touch $@

# The result takes the place of 5_route.odb, from which the stock finish
# writes the 6_final files and the GDS merged with the lane's.
$(ECO1_WORK)/route.sum: $(ECO1_WORK)/groute.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_5_groute.odb $(ECO1_FLOW)/droute.tcl $(ECO1_FLOW)/eco_util.tcl)

# Up to four detailed routes: after each that stops at pins without an
# access point, the global route runs again with their nets rerouted.
$(ECO1_WORK)/route.done: $(ECO1_WORK)/route.sum
	for try in 1 2 3 4; do \
	  if $(ECO1_ORFS) ECO1_INPUT=eco1_5_groute ECO1_OUTPUT=eco1_5_route ECO1_ROUTE_MEMORY_GB=$(ECO1_ROUTE_MEMORY_GB) \
	       ECO1_NO_ACCESS_FILE=$(ECO1_NO_ACCESS) RUN_SCRIPT=$(ECO1_FLOW)/droute.tcl RUN_LOG_NAME_STEM=eco1_5_route run; then \
	    touch $@; exit 0; \
	  fi; \
	  test -s $(ECO1_NO_ACCESS) || exit 1; \
	  echo "Detailed route $$try stopped at pins without access point: $$(tr '\n' ' ' < $(ECO1_NO_ACCESS))"; \
	  $(ECO1_GROUTE) || exit 1; \
	done; exit 1

# Threshold swaps on the routed ECO database with extracted parasitics, by
# the released flow's own swap stage (flow/common/eco_vt.tcl), which needs
# no routing, with 10 ps of setup margin (flow/swap_margin.sdc). The
# repair at global route reads the new paths faster than they route
# (eco/eco1/README.rst, section 5.4).
$(ECO1_WORK)/swap.sum: $(ECO1_WORK)/route.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/eco1_5_route.odb $(ECO1_START)/6_final.sdc flow/common/eco_vt.tcl \
	  $(ECO1_FLOW)/swap_margin.sdc constraints/fps_top.flow.sdc constraints/fps_top.common.sdc,\
	  echo ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN);)

$(ECO1_WORK)/swap.done: $(ECO1_WORK)/swap.sum
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) ECO_SDC_FILE=$(ECO1_FLOW)/swap_margin.sdc ECO_INPUT=eco1_5_route ECO_OUTPUT=eco1_5_swap \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=eco1_5_swap run
	cp $(ECO1_RESULTS)/eco1_5_swap.odb $(ECO1_RESULTS)/5_route.odb
	touch $@

$(ECO1_WORK)/final.sum: $(ECO1_WORK)/swap.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/5_route.odb $(ECO1_LANE)/6_final.gds)

$(ECO1_WORK)/final.done: $(ECO1_WORK)/final.sum
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) ADDITIONAL_GDS=$(abspath $(ECO1_LANE))/6_final.gds do-finish do-gds
	touch $@

# ============================================================================
# Hand-off views
# ============================================================================

ECO1_VIEW_RUN = $(ECO1_ORFS) VIEW_SDC_FILE=$(CURDIR)/constraints/fps_top.view.sdc \
  RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl

$(ECO1_WORK)/views.sum: $(ECO1_WORK)/final.done FORCE
	$(call write_sum,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef \
	  constraints/fps_top.view.sdc constraints/fps_top.common.sdc constraints/fps_top.func.sdc \
	  constraints/fps_top.shift.sdc constraints/fps_top.mbist.sdc flow/common/views.tcl flow/common/mode_sdc.tcl)

$(ECO1_WORK)/views.done: $(ECO1_WORK)/views.sum
	rm -f $(ECO1_RESULTS)/fps_top.lef $(ECO1_RESULTS)/fps_top.v $(ECO1_RESULTS)/fps_top_*.lib \
	  $(ECO1_RESULTS)/fps_top.gds $(ECO1_RESULTS)/fps_top.spef $(ECO1_RESULTS)/fps_top.*.sdc
	$(ECO1_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(ECO1_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	$(ECO1_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	$(foreach mode,func shift mbist,$(ECO1_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl MODE=$(mode) \
	  MODE_SDC_FILE=$(CURDIR)/constraints/fps_top.$(mode).sdc RUN_LOG_NAME_STEM=sdc_$(mode) run &&) true
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/fps_top.gds
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/fps_top.spef
	touch $@

# make views writes the ECO block's hand-off views beside the release's,
# and make signoff (scripts/signoff_all.sh, group eco1) signs the ECO off
# once its views are written.
views: $(ECO1_WORK)/views.done
signoff-eco1: $(ECO1_WORK)/views.done

# On the released top the ECO's stages wait for the levels that they read,
# so that make -j orders them: the synthesis reads the lane's views, the
# cones the top's final database.
ifeq ($(ECO1_START),build/fps_top/results/asap7/fps_top/base)
$(ECO1_WORK)/synth.sum: | $(LANE_WORK)/views.done
$(ECO1_WORK)/cones.sum: | $(TOP_WORK)/final.done
endif

# Picture of the ECO's cells in the center of the routed top, for the
# documents (doc/images/fps_top_eco1_cells.png)
.PHONY: eco1-images
eco1-images: $(ECO1_WORK)/final.done
	QT_QPA_PLATFORM=offscreen LAYOUT_AREA="230 0 350 143.4" LAYOUT_WIDTH=640 \
	  ODB=$(ECO1_RESULTS)/6_final.odb PNG=$(CURDIR)/doc/images/fps_top_eco1_cells.png \
	  timeout 300 $(OPENROAD_EXE) -no_init -exit $(ECO1_FLOW)/image.tcl
