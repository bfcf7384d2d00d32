# revision 3 of the top, the configuration interlock, as a metal-only change of revision 2's routed top;
# included after flow/eco.mk
ECO3_VARIANT = rev3
ECO3_PATCH = eco/revision_3.patch
ECO3_DIR = $(BUILD_DIR)/eco/$(ECO3_VARIANT)
ECO3_RESULTS = $(BUILD_DIR)/bdm_top/results/ihp-sg13g2/bdm_top/$(ECO3_VARIANT)
ECO3_FINAL = $(ECO3_DIR)/final
ECO3_TOP_RTL = $(addprefix $(ECO3_DIR)/,$(TOP_RTL))
ECO3_ROOT_PATH = $(patsubst $(CURDIR)/%,%,$(ECO3_DIR))

# new wires stay on Metal1 to Metal5 with their vias, and fill is cleared and refilled on those alone.
# Metal5 is in the set because the lane 0 idle flag's net, rerouted with its new load, runs on it.
ECO3_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
ECO3_REPEAT_UM = 500

.PHONY: eco3 eco3-sources eco3-synth eco3-top eco3-views eco3-paths eco3-gate

eco3:
	$(MAKE) eco3-sources
	$(MAKE) eco3-synth eco3-top
	$(MAKE) eco3-views
	$(MAKE) eco3-paths
	$(MAKE) eco3-gate

# patched copy of the sources, as for revision 2
eco3-sources:
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $(ECO3_DIR)/tests
	mkdir -p $(ECO3_DIR)/tests
	cp -r rtl tb $(ECO3_DIR)/
	cp -r tests/gate $(ECO3_DIR)/tests/
	patch -d $(ECO3_DIR) -p1 --forward --no-backup-if-mismatch < $(ECO3_PATCH)
	sed -e 's|"rtl/|"$(ECO3_ROOT_PATH)/rtl/|' -e 's|"tb/|"$(ECO3_ROOT_PATH)/tb/|' design.json > $(ECO3_DIR)/design.json
	sed -e 's|"rtl/|"$(ECO3_ROOT_PATH)/rtl/|' -e 's|"tb/|"$(ECO3_ROOT_PATH)/tb/|' designs/bdm_top_150.json > $(ECO3_DIR)/design_150.json

eco3-synth: $(ECO3_DIR)/synth/synth.v
$(ECO3_DIR)/synth/synth.v: SYNTH_ENV = BLACKBOXES=bdm_lane LIBERTY_VIEWS=$(LANE_VIEWS)/bdm_lane_slow.lib \
  LEF_VIEWS=$(LANE_VIEWS)/bdm_lane.lef
$(ECO3_DIR)/synth/synth.v: $(ECO3_TOP_RTL) flow/bdm_top.func.sdc tools/synth.tcl $(LANE_VIEWS)/bdm_lane_slow.lib
	$(call synthesize,bdm_top,$(ECO3_DIR)/synth,$(CURDIR)/flow/bdm_top.func.sdc,$(ECO3_TOP_RTL))

# spare cells rewired on a copy of revision 2's routed top, then the stock final report and GDS merge
# the revision loads come from the base, whose tie cells still drive them there. The windows along the
# route guides are filled again on the declared layers alone, and the final stage runs once more. Its
# GDS then holds each cell once, as the base's does.
eco3-top:
	rm -rf $(ECO3_RESULTS) $(BUILD_DIR)/bdm_top/logs/ihp-sg13g2/bdm_top/$(ECO3_VARIANT) \
	  $(BUILD_DIR)/bdm_top/objects/ihp-sg13g2/bdm_top/$(ECO3_VARIANT) $(BUILD_DIR)/bdm_top/reports/ihp-sg13g2/bdm_top/$(ECO3_VARIANT)
	mkdir -p $(ECO3_RESULTS) $(ECO3_FINAL)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	LOADS_ODB=$(TOP_RESULTS)/6_final.odb LOADS_FILE=$(ECO3_DIR)/revision_loads.txt \
	  $(call layout_session,flow/revision_loads.tcl,$(ECO3_DIR)/revision_loads.log)
	revision=$$(sed -n "s/.*REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" $(ECO3_DIR)/rtl/common/bdm_revision.sv); \
	test -n "$$revision" || { echo "no revision constant in the patched copy"; exit 1; }; \
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_REVISION=$$revision ECO_REVISION_LOADS=$(ECO3_DIR)/revision_loads.txt \
	ECO_LAYERS="$(ECO3_LAYERS)" ECO_REPEAT_UM=$(ECO3_REPEAT_UM) ECO_RESULTS=$(ECO3_RESULTS) \
	ECO_REPORT=$(ECO3_DIR)/eco_interlock.txt ECO_THREADS=$(FLOW_THREADS) ECO_FILL_WINDOWS=$(ECO3_DIR)/fill_windows.txt \
	MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER) \
	  $(call layout_session,flow/eco_interlock.tcl,$(ECO3_DIR)/eco_interlock.log)
	cat $(ECO3_DIR)/eco_interlock.txt
	$(call orfs_variant,bdm_top,$(ECO3_VARIANT),do-6_report do-gds)
	$(call metal_fill,bdm_top,$(ECO3_RESULTS),$(ECO3_DIR)/fill,,$(ECO3_LAYERS),$(ECO3_RESULTS)/6_1_fill.odb,$(ECO3_RESULTS)/6_1_fill.odb,$(ECO3_DIR)/fill_windows.txt)
	$(call orfs_variant,bdm_top,$(ECO3_VARIANT),do-6_report do-gds)
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_FINAL)/bdm_top.def
	$(call merge_gds,$(ECO3_RESULTS)/6_final.gds,$(ECO3_FINAL)/bdm_top.gds,bdm_top,$(TOP_GDS_SOURCES))
	$(call frontend_fill,$(ECO3_FINAL)/bdm_top.gds,bdm_top)

# views of revision 3, as for revision 2
eco3_view = VIEW_ODB=$(ECO3_RESULTS)/6_final.odb VIEW_DIR=$(ECO3_FINAL) $(1) \
  $(call layout_session,flow/top_views.tcl,$(ECO3_FINAL)/$(2).log)
eco3_corner_view = VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_LIBS_$(1))" VIEW_SPEF=$(ECO3_FINAL)/bdm_top_$(1).spef
eco3-views:
	EXTRACT_DEF=$(ECO3_FINAL)/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(ECO3_FINAL) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(ECO3_FINAL)/parasitics.log 2>&1 \
	  || { tail -5 $(ECO3_FINAL)/parasitics.log; exit 1; }
	$(call eco3_view,$(call eco3_corner_view,slow),slow)
	$(call eco3_view,$(call eco3_corner_view,typ),typ)
	$(call eco3_view,$(call eco3_corner_view,fast),fast)
	$(foreach grade,$(GRADES),$(foreach corner,slow typ fast,$(foreach mode,func shift capture, \
	  ( $(call eco3_view,$(call top_mode_view,$(mode),$(corner),$(grade)),$(mode).$(corner).$(grade)) ) || exit 1;)))

# the nets that the ECO rewired, for the picture of its region
ECO3_PICTURE_NETS = revision_3_* u_port?.core_lane_idle $$(sed -n 's/^net \([^ ]*\) .*/\1/p' $(ECO3_DIR)/eco_interlock.txt)

# worst setup and hold path through each new net, in function mode at both corners and grades
ECO3_NETS = $(addprefix revision_3_,idle_01 idle_23 lanes_idle busy_write config_allowed)
eco3-paths:
	rm -f $(ECO3_DIR)/paths.txt
	$(foreach grade,$(GRADES),$(foreach corner,slow fast, \
	  PATHS_NETLIST=$(ECO3_FINAL)/bdm_top.v PATHS_LIBS="$(TOP_LIBS_$(corner))" PATHS_SPEF=$(ECO3_FINAL)/bdm_top_$(corner).spef \
	  PATHS_SDC=$(ECO3_FINAL)/bdm_top.func.$(corner).$(grade).sdc PATHS_NETS="$(ECO3_NETS)" PATHS_LABEL=$(grade)/$(corner) \
	    $(STA) -no_init -no_splash -exit scripts/eco_paths.tcl > $(ECO3_DIR)/paths.$(grade).$(corner).log 2>&1 \
	    && grep '^eco paths' $(ECO3_DIR)/paths.$(grade).$(corner).log >> $(ECO3_DIR)/paths.txt \
	    || { tail -5 $(ECO3_DIR)/paths.$(grade).$(corner).log; exit 1; };))
	grep 'worst' $(ECO3_DIR)/paths.txt

# revision 3 read through APB and the TAP on its netlist; the same test fails on revision 2's netlist
ECO3_GATE = GATE_BENCH=$(ECO3_DIR)/tests/gate/bdm_gate_tb.sv GATE_LANE_NETLIST=$(LANE_VIEW_DIR)/bdm_lane.v
eco3-gate:
	$(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist $(ECO3_GATE) GATE_DIR=$(ECO3_DIR)/gate_sim \
	  GATE_TOP_NETLIST=$(ECO3_FINAL)/bdm_top.v
	! $(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist $(ECO3_GATE) GATE_DIR=$(ECO3_DIR)/gate_sim_rev2 \
	  GATE_TOP_NETLIST=$(ECO_FINAL)/bdm_top.v
	grep -q '^ERROR ID read 42444d02' $(ECO3_DIR)/gate_sim_rev2/mbist.log
	grep -q '^ERROR IDCODE read 2bd01001' $(ECO3_DIR)/gate_sim_rev2/mbist.log
	@echo "revision 3 gate-level test fails on revision 2's netlist, as it must"

# own checks of revision 3's layout
# flat timing and timing with the fill on revision 3's netlist, parasitics and hand-off constraints, with
# the lane as in the base; and the front-end comparison of the base and revision 3
ECO3_OWN_CHECKS = $(addprefix own-flat-rev3-,$(GRADES)) $(addprefix own-fill-timing-rev3-,$(GRADES)) own-frontend-rev3
OWN_CHECKS += $(ECO3_OWN_CHECKS)
ECO3_FILL_SPEF_DIR = $(OWN_DIR)/fill_parasitics_rev3
eco3_flat = FLAT_SDC_DIR=$(ECO3_FINAL) FLAT_TOP_NETLIST=$(ECO3_FINAL)/bdm_top.v
.PHONY: $(ECO3_OWN_CHECKS) own-fill-parasitics-rev3

$(addprefix own-flat-rev3-,$(GRADES)): own-flat-rev3-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flat-$* FLAT_NAME=flat_rev3 $(eco3_flat) \
	  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(ECO3_FINAL)/bdm_top_$(corner).spef)

own-fill-parasitics-rev3:
	mkdir -p $(ECO3_FILL_SPEF_DIR)
	EXTRACT_FILL=1 EXTRACT_DEF=$(ECO3_FINAL)/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(ECO3_FILL_SPEF_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(ECO3_FILL_SPEF_DIR)/bdm_top.log 2>&1 \
	  || { tail -5 $(ECO3_FILL_SPEF_DIR)/bdm_top.log; exit 1; }
	grep -h 'fill shapes' $(ECO3_FILL_SPEF_DIR)/bdm_top.log

# the lane's parasitics with its fill come from the base's run of own-fill-parasitics
$(addprefix own-fill-timing-rev3-,$(GRADES)): own-fill-timing-rev3-%: own-fill-parasitics-rev3
	test -f $(FILL_SPEF_DIR)/bdm_lane_slow.spef && test -f $(FILL_SPEF_DIR)/bdm_lane_fast.spef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flat-$* FLAT_NAME=fill_flat_rev3 $(eco3_flat) \
	  FLAT_SETUP_LIMIT=$(FILL_SETUP_LIMIT_$*) $(foreach corner,slow fast, \
	  FLAT_TOP_SPEF_$(corner)=$(ECO3_FILL_SPEF_DIR)/bdm_top_$(corner).spef FLAT_LANE_SPEF_$(corner)=$(FILL_SPEF_DIR)/bdm_lane_$(corner).spef)

own-frontend-rev3:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-frontend FRONTEND_ECO_GDS=$(ECO3_FINAL)/bdm_top.gds \
	  FRONTEND_DIR=$(OWN_DIR)/frontend_rev3 FRONTEND_REVISION="revision 3"
