.PHONY: cts-top route-top final-top views-top timing-top-routed

# lane views and layout
# the top is placed on the routed lane's views once they exist, and on the placed lane's before that.
# A top placed on the placed lane's views must be placed again when the routed ones appear.
export LANE_GDS ?= $(LANE_DIR)/final/bdm_lane.gds

# the lane's abstract keeps the detail of its edge, so the top reaches its pins
export LANE_ABSTRACT ?= $(LANE_VIEWS)/bdm_lane.lef
TOP_CORNER_LIBS = $(call corner_libs,$(TOP_MACROS),$(2),$(3)) $(LANE_VIEWS)/bdm_lane_$(1).lib

# top clock tree and timing repair
cts-top:
	rm -f $(TOP_RESULTS)/4_*.odb $(TOP_RESULTS)/4_cts.sdc
	$(call orfs,bdm_top,4_cts.odb)

# top global and detailed routing
route-top:
	rm -f $(TOP_RESULTS)/5_*.odb $(TOP_RESULTS)/5_*.sdc
	$(call orfs,bdm_top,5_route.odb)

# top fill, final report and the GDS with lanes and SRAMs merged
final-top:
	rm -f $(TOP_RESULTS)/6_*
	$(call orfs,bdm_top,6_final.gds)
	mkdir -p $(TOP_DIR)/final
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final/bdm_top.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/bdm_top.def

# top hand-off views: netlist, SPEF a corner, SDC a mode
# $(call top_view,LIBS,SETTINGS,LOG) runs one session of flow/top_views.tcl on the final layout.
top_view = VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_DIR)/final VIEW_LIBS="$(1)" $(2) \
  $(call layout_session,flow/top_views.tcl,$(TOP_DIR)/final/$(3).log)
TOP_RULES = VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
views-top:
	mkdir -p $(TOP_DIR)/final
	$(call top_view,$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C),VIEW_CORNER=slow $(TOP_RULES),slow)
	$(call top_view,$(call TOP_CORNER_LIBS,typ,typ_1p20V_25C,typ_1p20V_25C),VIEW_CORNER=typ $(TOP_RULES),typ)
	$(call top_view,$(call TOP_CORNER_LIBS,fast,fast_1p32V_m40C,fast_1p32V_m55C),VIEW_CORNER=fast $(TOP_RULES),fast)
	$(call top_view,$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C),VIEW_MODE=func,func)
	$(call top_view,$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C),VIEW_MODE=shift,shift)
	$(call top_view,$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C),VIEW_MODE=capture,capture)

# routed timing of the top, one session a corner, with the nominal extraction rules
timing-top-routed:
	mkdir -p $(TOP_DIR)/timing
	REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_SDC=$(CURDIR)/flow/bdm_top.func.sdc REPORT_LIBS="$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C)" \
	REPORT_CORNER=slow REPORT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_DIR=$(TOP_DIR)/timing \
	  $(call layout_session,flow/report_routed.tcl,$(TOP_DIR)/timing/routed_slow.log)
	REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_SDC=$(CURDIR)/flow/bdm_top.func.sdc REPORT_LIBS="$(call TOP_CORNER_LIBS,fast,fast_1p32V_m40C,fast_1p32V_m55C)" \
	REPORT_CORNER=fast REPORT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_DIR=$(TOP_DIR)/timing \
	  $(call layout_session,flow/report_routed.tcl,$(TOP_DIR)/timing/routed_fast.log)
	head -3 $(TOP_DIR)/timing/routed_slow.txt $(TOP_DIR)/timing/routed_fast.txt
