include tools/tools.mk

SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LANE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(foreach m,$(1),$(SRAM_LIB_DIR)/$(m)_$(3).lib)

# speed grades of the one layout: core clock period and sign-off configuration suffix
GRADES = 140 150
GRADE_PERIOD_140 = 7.142
GRADE_PERIOD_150 = 6.666
GRADE_SUFFIX_140 =
GRADE_SUFFIX_150 = _150

LANE_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
LANE_DIR = $(BUILD_DIR)/bdm_lane
TOP_DIR = $(BUILD_DIR)/bdm_top

# the top stands on the routed lane's views once they exist, else on the placed lane's
LANE_VIEWS = $(if $(wildcard $(LANE_DIR)/final/views/bdm_lane.lef),$(LANE_DIR)/final/views,$(LANE_DIR)/views)
export LANE_VIEWS
LANE_RESULTS = $(call orfs_results,bdm_lane)
TOP_RESULTS = $(call orfs_results,bdm_top)
LANE_SLOW_LIBS = $(call corner_libs,$(LANE_MACROS),slow_1p08V_125C,slow_1p08V_125C)
TOP_SLOW_LIBS = $(call corner_libs,$(TOP_MACROS),slow_1p08V_125C,slow_1p08V_125C) $(LANE_VIEWS)/bdm_lane_slow.lib
CHAINS ?= stitched
lane_segment = $(shell awk '/^chain 0 /{print $$4}' $(LANE_DIR)/scan/chains.txt 2>/dev/null)

.PHONY: synth-lane place-lane check-lane equiv-lane timing-lane views-lane
.PHONY: synth-top place-top check-top equiv-top timing-top

# lane synthesis
synth-lane: $(LANE_DIR)/synth/synth.v
$(LANE_DIR)/synth/synth.v: $(LANE_RTL) flow/bdm_lane.func.sdc tools/synth.tcl
	$(call synthesize,bdm_lane,$(LANE_DIR)/synth,$(CURDIR)/flow/bdm_lane.func.sdc,$(LANE_RTL))

# lane floorplan, scan swap, grid and placement
# every later stage of the flow is redone, since it marks the copied netlist as old
place-lane: $(LANE_DIR)/synth/synth.v
	rm -rf $(LANE_RESULTS)
	$(call orfs,bdm_lane,3_place.odb)

# lane gate: constraints, macros, supplies, floorplan targets, ungated port registers and the early
# sign-off runs of both grades
check-lane:
	CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/flow/bdm_lane.func.sdc \
	CHECK_LIBS="$(LANE_SLOW_LIBS)" CHECK_DEF=$(LANE_DIR)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_session,flow/check_placed.tcl,$(LANE_DIR)/check_placed.log)
	CHECK_LEVEL=bdm_lane CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_CHAINS=$(CHAINS) LANE_SEGMENT=$(lane_segment) \
	  $(call layout_session,scripts/check_floorplan.tcl,$(LANE_DIR)/check_floorplan.log)
	CHECK_LEVEL=bdm_lane CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_LIBS="$(LANE_SLOW_LIBS)" \
	  $(call layout_session,scripts/check_port_gates.tcl,$(LANE_DIR)/check_port_gates.log)
	signoff run signoff/bdm_lane.toml --early $(LANE_DIR)/placed.def
	$(SIGNOFF) run signoff/bdm_lane_150.toml --early $(LANE_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early_lane_150

# lane netlist against the RTL
equiv-lane:
	$(call layout_netlist,$(LANE_RESULTS)/3_place.odb,$(LANE_DIR)/placed.v)
	$(call equivalence,bdm_lane,$(LANE_DIR)/equiv,$(LANE_DIR)/placed.v,$(LANE_DIR)/synth/stages,clk,$(LANE_RTL))

# lane placed timing, slow corner
timing-lane:
	mkdir -p $(LANE_DIR)/timing
	REPORT_ODB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/bdm_lane.func.sdc \
	REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DIR=$(LANE_DIR)/timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_session,flow/report_placed.tcl,$(LANE_DIR)/timing/report.log)
	cat $(LANE_DIR)/timing/placed_wns.txt

# lane abstract, one session a corner
views-lane:
	mkdir -p $(LANE_DIR)/views
	VIEW_ODB=$(LANE_RESULTS)/3_place.odb VIEW_CORNER=fast VIEW_DIR=$(LANE_DIR)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(call corner_libs,$(LANE_MACROS),fast_1p32V_m40C,fast_1p32V_m55C)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_DIR)/views/fast.log)
	VIEW_ODB=$(LANE_RESULTS)/3_place.odb VIEW_CORNER=typ VIEW_DIR=$(LANE_DIR)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(call corner_libs,$(LANE_MACROS),typ_1p20V_25C,typ_1p20V_25C)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_DIR)/views/typ.log)
	VIEW_ODB=$(LANE_RESULTS)/3_place.odb VIEW_CORNER=slow VIEW_DIR=$(LANE_DIR)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(LANE_SLOW_LIBS)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_DIR)/views/slow.log)
	ARRIVAL_ODB=$(LANE_RESULTS)/3_place.odb ARRIVAL_FILE=$(LANE_DIR)/views/bdm_lane.port_arrival $(LANE_ARRIVAL_SETTINGS) \
	  $(call layout_session,scripts/lane_port_arrival.tcl,$(LANE_DIR)/views/port_arrival.log)

# top synthesis against the lane views
synth-top: $(TOP_DIR)/synth/synth.v
$(TOP_DIR)/synth/synth.v: SYNTH_ENV = BLACKBOXES=bdm_lane LIBERTY_VIEWS=$(LANE_VIEWS)/bdm_lane_slow.lib \
  LEF_VIEWS=$(LANE_VIEWS)/bdm_lane.lef
$(TOP_DIR)/synth/synth.v: $(TOP_RTL) flow/bdm_top.func.sdc tools/synth.tcl $(LANE_VIEWS)/bdm_lane_slow.lib
	$(call synthesize,bdm_top,$(TOP_DIR)/synth,$(CURDIR)/flow/bdm_top.func.sdc,$(TOP_RTL))

# top floorplan, grid and placement
place-top: $(TOP_DIR)/synth/synth.v
	rm -rf $(TOP_RESULTS)
	$(call orfs,bdm_top,3_place.odb)

check-top:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/flow/bdm_top.func.sdc \
	CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_DEF=$(TOP_DIR)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_session,flow/check_placed.tcl,$(TOP_DIR)/check_placed.log)
	CHECK_LEVEL=bdm_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CHAINS=$(CHAINS) LANE_SEGMENT=$(lane_segment) \
	  $(call layout_session,scripts/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log)
	CHECK_LEVEL=bdm_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_LIBS="$(TOP_SLOW_LIBS)" \
	  $(call layout_session,scripts/check_port_gates.tcl,$(TOP_DIR)/check_port_gates.log)

# top netlist against the RTL, lanes compared at their pins
equiv-top:
	$(call layout_netlist,$(TOP_RESULTS)/3_place.odb,$(TOP_DIR)/placed.v)
	BLACKBOXES=bdm_lane LIBERTY_VIEWS=$(LANE_VIEWS)/bdm_lane_slow.lib \
	  $(call equivalence,bdm_top,$(TOP_DIR)/equiv,$(TOP_DIR)/placed.v,$(TOP_DIR)/synth/stages,clk pclk tck,$(TOP_RTL))

timing-top:
	mkdir -p $(TOP_DIR)/timing
	REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/bdm_top.func.sdc \
	REPORT_LIBS="$(TOP_SLOW_LIBS)" REPORT_DIR=$(TOP_DIR)/timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_session,flow/report_placed.tcl,$(TOP_DIR)/timing/report.log)
	cat $(TOP_DIR)/timing/placed_wns.txt
