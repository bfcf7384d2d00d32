# revision 2 of the top as a metal-only change of the routed base; included after flow/top_backend.mk
ECO_VARIANT = rev2
ECO_PATCH = eco/revision_2.patch
ECO_DIR = $(BUILD_DIR)/eco/$(ECO_VARIANT)
ECO_RESULTS = $(BUILD_DIR)/bdm_top/results/ihp-sg13g2/bdm_top/$(ECO_VARIANT)
ECO_FINAL = $(ECO_DIR)/final
ECO_TOP_RTL = $(addprefix $(ECO_DIR)/,$(TOP_RTL))

# sign-off reads the paths of a design file from the project's root
ECO_ROOT_PATH = $(patsubst $(CURDIR)/%,%,$(ECO_DIR))

.PHONY: eco eco-sources eco-synth eco-top eco-views eco-gate eco-gate-base

# each step reads the files that the one before it wrote
eco:
	$(MAKE) eco-sources
	$(MAKE) eco-synth eco-top
	$(MAKE) eco-views
	$(MAKE) eco-gate

# patched copy of the sources
# the testbench and the gate-level test are patched in the copy alone, and the copy's design files,
# one a grade, name the copied RTL and testbench.
eco-sources:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb $(ECO_DIR)/
	cp -r tests/gate $(ECO_DIR)/tests/
	patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's|"rtl/|"$(ECO_ROOT_PATH)/rtl/|' -e 's|"tb/|"$(ECO_ROOT_PATH)/tb/|' design.json > $(ECO_DIR)/design.json
	sed -e 's|"rtl/|"$(ECO_ROOT_PATH)/rtl/|' -e 's|"tb/|"$(ECO_ROOT_PATH)/tb/|' designs/bdm_top_150.json > $(ECO_DIR)/design_150.json

# patched top synthesized as synth-top does, for the equivalence check
eco-synth: $(ECO_DIR)/synth/synth.v
$(ECO_DIR)/synth/synth.v: SYNTH_ENV = BLACKBOXES=bdm_lane LIBERTY_VIEWS=$(LANE_VIEWS)/bdm_lane_slow.lib \
  LEF_VIEWS=$(LANE_VIEWS)/bdm_lane.lef
$(ECO_DIR)/synth/synth.v: $(ECO_TOP_RTL) flow/bdm_top.func.sdc tools/synth.tcl $(LANE_VIEWS)/bdm_lane_slow.lib
	$(call synthesize,bdm_top,$(ECO_DIR)/synth,$(CURDIR)/flow/bdm_top.func.sdc,$(ECO_TOP_RTL))

# spare cells rewired on a copy of the routed base, then the stock final report and GDS merge
# the script's result takes the name of the stock fill stage's database in a variant of its own, so
# that the base's databases stay as they are. The windows that the script cleared of metal fill on the
# routing layers (TopMetal2 keeps its fill) are filled again on its first GDS, and the final stage runs
# once more. Its GDS then holds each cell once, as the base's does.
eco_setting = $(shell sed -n 's/^export $(1) = //p' flow/bdm_top.mk)
eco-top:
	rm -rf $(ECO_RESULTS) $(BUILD_DIR)/bdm_top/logs/ihp-sg13g2/bdm_top/$(ECO_VARIANT) \
	  $(BUILD_DIR)/bdm_top/objects/ihp-sg13g2/bdm_top/$(ECO_VARIANT) $(BUILD_DIR)/bdm_top/reports/ihp-sg13g2/bdm_top/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	revision=$$(sed -n "s/.*REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" $(ECO_DIR)/rtl/common/bdm_revision.sv); \
	test -n "$$revision" || { echo "no revision constant in the patched copy"; exit 1; }; \
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_REVISION=$$revision ECO_RESULTS=$(ECO_RESULTS) \
	ECO_REPORT=$(ECO_DIR)/eco_revision.txt ECO_THREADS=$(FLOW_THREADS) ECO_FILL_WINDOWS=$(ECO_DIR)/fill_windows.txt \
	MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER) \
	  $(call layout_session,flow/eco_revision.tcl,$(ECO_DIR)/eco_revision.log)
	cat $(ECO_DIR)/eco_revision.txt
	$(call orfs_variant,bdm_top,$(ECO_VARIANT),do-6_report do-gds)
	$(call metal_fill,bdm_top,$(ECO_RESULTS),$(ECO_DIR)/fill,,$(TOP_FILL_OUTSIDE_LANES),$(ECO_RESULTS)/6_1_fill.odb,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_DIR)/fill_windows.txt)
	$(call orfs_variant,bdm_top,$(ECO_VARIANT),do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/bdm_top.def
	$(call merge_gds,$(ECO_RESULTS)/6_final.gds,$(ECO_FINAL)/bdm_top.gds,bdm_top,$(TOP_GDS_SOURCES))
	$(call frontend_fill,$(ECO_FINAL)/bdm_top.gds,bdm_top)

# views of the changed top, as views-top writes them for the base
eco_view = VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(ECO_FINAL) $(1) \
  $(call layout_session,flow/top_views.tcl,$(ECO_FINAL)/$(2).log)
eco_corner_view = VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_LIBS_$(1))" VIEW_SPEF=$(ECO_FINAL)/bdm_top_$(1).spef
eco-views:
	EXTRACT_DEF=$(ECO_FINAL)/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(ECO_FINAL) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(ECO_FINAL)/parasitics.log 2>&1 \
	  || { tail -5 $(ECO_FINAL)/parasitics.log; exit 1; }
	$(call eco_view,$(call eco_corner_view,slow),slow)
	$(call eco_view,$(call eco_corner_view,typ),typ)
	$(call eco_view,$(call eco_corner_view,fast),fast)
	$(foreach grade,$(GRADES),$(foreach corner,slow typ fast,$(foreach mode,func shift capture, \
	  ( $(call eco_view,$(call top_mode_view,$(mode),$(corner),$(grade)),$(mode).$(corner).$(grade)) ) || exit 1;)))

# revision 2 read through APB and the TAP on the changed top's netlist, with the patched gate-level test
ECO_GATE = GATE_BENCH=$(ECO_DIR)/tests/gate/bdm_gate_tb.sv GATE_LANE_NETLIST=$(LANE_VIEW_DIR)/bdm_lane.v
eco-gate:
	$(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist $(ECO_GATE) GATE_DIR=$(ECO_DIR)/gate_sim \
	  GATE_TOP_NETLIST=$(ECO_FINAL)/bdm_top.v

# the same test on the base's netlist must fail on both ID and IDCODE, which still read revision 1
eco-gate-base:
	! $(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist $(ECO_GATE) GATE_DIR=$(ECO_DIR)/gate_sim_base \
	  GATE_TOP_NETLIST=$(TOP_VIEW_DIR)/bdm_top.v
	grep -q '^ERROR ID read 42444d01' $(ECO_DIR)/gate_sim_base/mbist.log
	grep -q '^ERROR IDCODE read 1bd01001' $(ECO_DIR)/gate_sim_base/mbist.log
	@echo "eco gate-level test fails on the base netlist, as it must"
