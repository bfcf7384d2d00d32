LANE_FINAL_DIR = $(LANE_DIR)/final

.PHONY: cts-lane route-lane hold-lane final-lane views-lane-final picture-lane-final

# lane clock tree, with repair on the tree
cts-lane:
	rm -f $(LANE_RESULTS)/4_*.odb $(LANE_RESULTS)/4_cts.sdc
	$(call orfs,bdm_lane,4_cts.odb 4_cts.sdc)

# lane global and detailed routing
route-lane:
	rm -f $(LANE_RESULTS)/5_*.odb $(LANE_RESULTS)/5_*.sdc
	$(call orfs,bdm_lane,5_2_route.odb)

# lane hold repair on the routed database, with the hand-off extraction
hold-lane:
	rm -f $(LANE_RESULTS)/5_2_hold.odb $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.*
	$(call orfs,bdm_lane,5_2_hold.odb)
	grep -E '^hold stage|^worst slack|^tns|^Design area' $(LANE_DIR)/logs/ihp-sg13g2/bdm_lane/base/5_2_hold.log

# lane GDS with the SRAM layouts merged
# row fill runs on the hold stage's database, and its result takes the stock names that the final stage
# reads. The final stage then runs twice: its first GDS is the metal fill's input, and the second
# carries the fill.
final-lane:
	rm -f $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_4_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_*
	$(call orfs,bdm_lane,5_3_fillcell_hold.odb)
	cp $(LANE_RESULTS)/5_3_fillcell_hold.odb $(LANE_RESULTS)/5_3_fillcell.odb
	cp $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_RESULTS)/5_route.odb
	cp $(LANE_RESULTS)/5_1_grt.sdc $(LANE_RESULTS)/5_route.sdc
	$(call orfs,bdm_lane,6_final.gds)
	$(call metal_fill,bdm_lane,$(LANE_RESULTS),$(LANE_DIR)/fill,$(LANE_FILL_LAYERS),,$(LANE_RESULTS)/5_route.odb,$(LANE_RESULTS)/5_4_metal_fill.odb)
	rm -f $(LANE_RESULTS)/6_*
	cp $(LANE_RESULTS)/5_4_metal_fill.odb $(LANE_RESULTS)/5_route.odb
	$(call orfs,bdm_lane,6_final.gds)
	mkdir -p $(LANE_FINAL_DIR)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL_DIR)/bdm_lane.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_DIR)/bdm_lane.gds
	$(call frontend_fill,$(LANE_FINAL_DIR)/bdm_lane.gds,bdm_lane)

# lane views of the routed layout: parasitics of each corner from the final DEF, a timing view a
# corner in a session of its own, then the constraints of each mode at each corner and grade, again a
# session each
LANE_VIEW_DIR = $(LANE_FINAL_DIR)/views
LANE_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
macro_lefs = $(foreach m,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
OPENROAD ?= openroad
VIEW_THREADS ?= 4
LANE_LIBS_typ = $(call corner_libs,$(LANE_MACROS),typ_1p20V_25C,typ_1p20V_25C)
LANE_LIBS_fast = $(call corner_libs,$(LANE_MACROS),fast_1p32V_m40C,fast_1p32V_m55C)
LANE_LIBS_slow = $(LANE_SLOW_LIBS)

# port-register clock arrival, the reference of the top's balance step
# the top's branch buffers reach the lane pins with a 42 to 44 ps edge at the slow corner, so the arrival
# is taken at a 40 ps transition on clk. It moves by about 0.5 ps for each ps of transition.
LANE_CLOCK_TRANSITION = 0.040
LANE_ARRIVAL_SETTINGS = ARRIVAL_LIBS="$(LANE_SLOW_LIBS)" ARRIVAL_SDC=$(CURDIR)/flow/bdm_lane.view.sdc \
  ARRIVAL_TRANSITION=$(LANE_CLOCK_TRANSITION) PLATFORM_DIR=$(PLATFORM_DIR)
views-lane-final:
	mkdir -p $(LANE_VIEW_DIR)
	EXTRACT_DEF=$(LANE_FINAL_DIR)/bdm_lane.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	EXTRACT_RULES=$(LANE_RULES) EXTRACT_NAME=bdm_lane EXTRACT_DIR=$(LANE_VIEW_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(LANE_VIEW_DIR)/parasitics.log 2>&1 \
	  || { tail -5 $(LANE_VIEW_DIR)/parasitics.log; exit 1; }
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=fast VIEW_DIR=$(LANE_VIEW_DIR) VIEW_SPEF=$(LANE_VIEW_DIR)/bdm_lane_fast.spef \
	VIEW_LIBS="$(LANE_LIBS_fast)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/fast.log)
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=typ VIEW_DIR=$(LANE_VIEW_DIR) VIEW_SPEF=$(LANE_VIEW_DIR)/bdm_lane_typ.spef \
	VIEW_LIBS="$(LANE_LIBS_typ)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/typ.log)
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_DIR=$(LANE_VIEW_DIR) VIEW_SPEF=$(LANE_VIEW_DIR)/bdm_lane_slow.spef \
	VIEW_LIBS="$(LANE_SLOW_LIBS)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/slow.log)
	$(foreach grade,$(GRADES),$(foreach corner,slow typ fast,$(foreach mode,func shift capture, \
	( VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_DIR=$(LANE_VIEW_DIR) \
	  VIEW_GRADE=$(grade) CORE_PERIOD=$(GRADE_PERIOD_$(grade)) VIEW_LIBS="$(LANE_LIBS_$(corner))" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/$(mode).$(corner).$(grade).log) ) || exit 1;)))
	ARRIVAL_ODB=$(LANE_RESULTS)/6_final.odb ARRIVAL_SPEF=$(LANE_VIEW_DIR)/bdm_lane_slow.spef \
	ARRIVAL_FILE=$(LANE_VIEW_DIR)/bdm_lane.port_arrival $(LANE_ARRIVAL_SETTINGS) \
	  $(call layout_session,scripts/lane_port_arrival.tcl,$(LANE_VIEW_DIR)/port_arrival.log)

# picture of the routed lane
picture-lane-final:
	PICTURE_DEF=$(LANE_FINAL_DIR)/bdm_lane.def PICTURE_PNG=$(LANE_FINAL_DIR)/bdm_lane_routed.png PICTURE_RESOLUTION=2.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(LANE_MACROS),$(SRAM_LEF_DIR)/$(m).lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LANE_FINAL_DIR)/picture.log 2>&1
