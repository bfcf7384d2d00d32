.PHONY: cts-top route-top hold-top final-top views-top timing-top-routed

# lane views and layout
# the top is placed on the routed lane's views once they exist, and on the placed lane's before that.
# A top placed on the placed lane's views must be placed again when the routed ones appear.
export LANE_GDS ?= $(LANE_DIR)/final/bdm_lane.gds

# the lane's abstract keeps the detail of its edge, so the top reaches its pins
export LANE_ABSTRACT = $(LANE_VIEWS)/bdm_lane.lef
TOP_CORNER_LIBS = $(call corner_libs,$(TOP_MACROS),$(2),$(3)) $(LANE_VIEWS)/bdm_lane_$(1).lib

# top clock tree and timing repair, then the lane boundary flat and through the lane's view
# the boundary timing reports and does not stop the flow: the repair sees the lanes only through their
# views, so it cannot mend a path that a view misjudges, and the layout is still needed to sign off both
# grades. own-boundary holds the limit on the final layout.
cts-top:
	rm -f $(TOP_RESULTS)/4_*.odb $(TOP_RESULTS)/4_cts.sdc
	$(call orfs,bdm_top,4_cts.odb)
	@$(call top_boundary,4_cts,top_boundary_estimate)

# top global and detailed routing
route-top:
	rm -f $(TOP_RESULTS)/5_*.odb $(TOP_RESULTS)/5_*.sdc
	$(call orfs,bdm_top,5_2_route.odb)

# top hold repair on the routed database, with the hand-off extraction, then the lane boundary on the
# repaired database
hold-top:
	rm -f $(TOP_RESULTS)/5_2_hold.odb $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(call orfs,bdm_top,5_2_hold.odb)
	grep -E '^hold stage|^worst slack|^tns|RSZ-00(32|46|39|40|51)|^Design area' $(TOP_DIR)/logs/ihp-sg13g2/bdm_top/base/5_2_hold.log
	@$(call top_boundary,5_2_hold,top_boundary_extract)

# top fill, final report and the GDS with lanes and SRAMs merged
# row fill runs on the hold stage's database, and its result takes the stock names that the final stage
# reads. The final stage then runs twice: its first GDS is the metal fill's input, and the second
# carries the fill. The final GDS holds each cell once, and then takes the front-end fill.
final-top:
	rm -f $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(call orfs,bdm_top,5_3_fillcell_hold.odb)
	cp $(TOP_RESULTS)/5_3_fillcell_hold.odb $(TOP_RESULTS)/5_3_fillcell.odb
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
	$(call orfs,bdm_top,6_final.gds)
	$(call metal_fill,bdm_top,$(TOP_RESULTS),$(TOP_DIR)/fill,$(TOP_FILL_LAYERS),$(TOP_FILL_OUTSIDE_LANES),$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_4_metal_fill.odb)
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_4_metal_fill.odb $(TOP_RESULTS)/5_route.odb
	$(call orfs,bdm_top,6_final.gds)
	mkdir -p $(TOP_DIR)/final
	$(call merge_gds,$(TOP_RESULTS)/6_final.gds,$(TOP_DIR)/final/bdm_top.gds,bdm_top,$(TOP_GDS_SOURCES))
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/bdm_top.def
	$(call frontend_fill,$(TOP_DIR)/final/bdm_top.gds,bdm_top)

# top hand-off views: parasitics of each corner from the final DEF, then a timing view a corner, the
# netlist and the abstract, and the constraints of each mode, corner and grade
# $(call top_view,SETTINGS,LOG) runs one session of flow/top_views.tcl on the final layout.
TOP_VIEW_DIR = $(TOP_DIR)/final
top_view = VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEW_DIR) $(1) \
  $(call layout_session,flow/top_views.tcl,$(TOP_VIEW_DIR)/$(2).log)
TOP_LIBS_slow = $(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C)
TOP_LIBS_typ = $(call TOP_CORNER_LIBS,typ,typ_1p20V_25C,typ_1p20V_25C)
TOP_LIBS_fast = $(call TOP_CORNER_LIBS,fast,fast_1p32V_m40C,fast_1p32V_m55C)
top_corner_view = VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_LIBS_$(1))" VIEW_SPEF=$(TOP_VIEW_DIR)/bdm_top_$(1).spef
top_mode_view = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_GRADE=$(3) CORE_PERIOD=$(GRADE_PERIOD_$(3)) VIEW_LIBS="$(TOP_LIBS_$(2))"
views-top:
	mkdir -p $(TOP_VIEW_DIR)
	EXTRACT_DEF=$(TOP_DIR)/final/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(TOP_VIEW_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(TOP_VIEW_DIR)/parasitics.log 2>&1 \
	  || { tail -5 $(TOP_VIEW_DIR)/parasitics.log; exit 1; }
	$(call top_view,$(call top_corner_view,slow),slow)
	$(call top_view,$(call top_corner_view,typ),typ)
	$(call top_view,$(call top_corner_view,fast),fast)
	$(foreach grade,$(GRADES),$(foreach corner,slow typ fast,$(foreach mode,func shift capture, \
	  ( $(call top_view,$(call top_mode_view,$(mode),$(corner),$(grade)),$(mode).$(corner).$(grade)) ) || exit 1;)))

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
