# setup timing record: the routed layouts of both levels and the flat design timed at one grade's period,
# every mode and both corners, with the endpoints under a threshold grouped by unit and by cause
# (scripts/timing_groups.tcl). The speed-grade section of the specification asks for it at 6.666 ns
# before and after the changes for the 150 MHz grade.
RECORD_PERIOD ?= 6.666
RECORD_THRESHOLD ?= 0.0
RECORD_DIR ?= $(OWN_DIR)/timing_record_$(RECORD_PERIOD)
RECORD_MODES = func shift capture
RECORD_CORNERS = slow fast
RECORD_LIBS_bdm_lane = $(OWN_LIBS_$(1))
RECORD_LIBS_bdm_top = $(OWN_LIBS_$(1)) $(LANE_VIEW_DIR)/bdm_lane_$(1).lib
RECORD_ODB_bdm_lane = $(LANE_ODB)
RECORD_ODB_bdm_top = $(TOP_ODB)
RECORD_SPEF_bdm_lane = $(LANE_VIEW_DIR)/bdm_lane_$(1).spef
RECORD_SPEF_bdm_top = $(TOP_VIEW_DIR)/bdm_top_$(1).spef

.PHONY: timing-record
# $(call record_level,LEVEL,MODE,CORNER)
record_level = ( CORE_PERIOD=$(RECORD_PERIOD) GROUP_THRESHOLD=$(RECORD_THRESHOLD) GROUP_LIBS="$(call RECORD_LIBS_$(1),$(3))" \
  GROUP_SDC=$(CURDIR)/flow/$(1).$(2).sdc GROUP_ODB=$(RECORD_ODB_$(1)) GROUP_SPEF=$(call RECORD_SPEF_$(1),$(3)) \
  GROUP_OUT=$(RECORD_DIR)/$(1).$(2).$(3).txt \
  $(call own_session,scripts/timing_groups.tcl,$(RECORD_DIR)/$(1).$(2).$(3).log) ) || failed=1;
record_flat = ( CORE_PERIOD=$(RECORD_PERIOD) GROUP_THRESHOLD=$(RECORD_THRESHOLD) GROUP_LIBS="$(OWN_LIBS_$(2))" \
  GROUP_SDC=$(CURDIR)/flow/bdm_top.$(1).sdc GROUP_TOP_NETLIST=$(FLAT_TOP_NETLIST) GROUP_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  GROUP_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) GROUP_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) GROUP_OUT=$(RECORD_DIR)/flat.$(1).$(2).txt \
  $(call own_session,scripts/timing_groups.tcl,$(RECORD_DIR)/flat.$(1).$(2).log) ) || failed=1;
timing-record: own-views
	rm -rf $(RECORD_DIR)
	mkdir -p $(RECORD_DIR)
	@failed=0; \
	$(foreach level,bdm_lane bdm_top,$(foreach mode,$(RECORD_MODES),$(foreach corner,$(RECORD_CORNERS), \
	  $(call record_level,$(level),$(mode),$(corner))))) \
	$(foreach mode,$(RECORD_MODES),$(foreach corner,$(RECORD_CORNERS),$(call record_flat,$(mode),$(corner)))) \
	for report in $(RECORD_DIR)/*.txt; do echo "$$(basename $$report): $$(head -n 1 $$report)"; done; exit $$failed
