LANE_FINAL_DIR = $(LANE_DIR)/final

.PHONY: cts-lane route-lane final-lane views-lane-final picture-lane-final

# lane clock tree, with repair on the tree
cts-lane:
	rm -f $(LANE_RESULTS)/4_*.odb $(LANE_RESULTS)/4_cts.sdc
	$(call orfs,bdm_lane,4_cts.odb 4_cts.sdc)

# lane global and detailed routing
route-lane:
	rm -f $(LANE_RESULTS)/5_*.odb $(LANE_RESULTS)/5_*.sdc
	$(call orfs,bdm_lane,5_route.odb 5_route.sdc)

# lane GDS with the SRAM layouts merged
final-lane:
	rm -f $(LANE_RESULTS)/6_*
	$(call orfs,bdm_lane,6_final.gds)
	mkdir -p $(LANE_FINAL_DIR)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL_DIR)/bdm_lane.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_DIR)/bdm_lane.gds

# lane views of the routed layout for the top, one session a corner
LANE_VIEW_DIR = $(LANE_FINAL_DIR)/views
LANE_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
views-lane-final:
	mkdir -p $(LANE_VIEW_DIR)
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=fast VIEW_DIR=$(LANE_VIEW_DIR) VIEW_RULES=$(LANE_RULES) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(call corner_libs,$(LANE_MACROS),fast_1p32V_m40C,fast_1p32V_m55C)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/fast.log)
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=typ VIEW_DIR=$(LANE_VIEW_DIR) VIEW_RULES=$(LANE_RULES) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(call corner_libs,$(LANE_MACROS),typ_1p20V_25C,typ_1p20V_25C)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/typ.log)
	VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_DIR=$(LANE_VIEW_DIR) VIEW_RULES=$(LANE_RULES) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS="$(LANE_SLOW_LIBS)" \
	  $(call layout_session,flow/lane_views.tcl,$(LANE_VIEW_DIR)/slow.log)
	cp flow/bdm_lane.func.sdc flow/bdm_lane.shift.sdc flow/bdm_lane.capture.sdc $(LANE_VIEW_DIR)/

# picture of the routed lane
picture-lane-final:
	PICTURE_DEF=$(LANE_FINAL_DIR)/bdm_lane.def PICTURE_PNG=$(LANE_FINAL_DIR)/bdm_lane_routed.png PICTURE_RESOLUTION=2.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(LANE_MACROS),$(SRAM_LEF_DIR)/$(m).lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LANE_FINAL_DIR)/picture.log 2>&1
