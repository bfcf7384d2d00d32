# Activ and GatPoly fill of each level's streamed GDS, and the front-end comparison of the base and
# revised tops; included after flow/eco.mk

FRONTEND_THREADS ?= 4
FRONTEND_DIR ?= $(BUILD_DIR)/own/frontend
FRONTEND_BASE_GDS ?= $(TOP_DIR)/final/bdm_top.gds
FRONTEND_ECO_GDS ?= $(ECO_FINAL)/bdm_top.gds
FRONTEND_REVISION ?= revision 2

.PHONY: own-frontend own-frontend-fail

# Activ and GatPoly fill in the top cell of a GDS, written in place
# the lane's GDS must be filled before the top merges it, so that the top's fill keeps its distance from
# the lane's. A second run replaces the fill of the first.
# $(call frontend_fill,GDS,TOP CELL)
frontend_fill = $(LAYOUT_PYTHON) scripts/frontend_fill.py $(1) $(1) --top $(2) --threads $(FRONTEND_THREADS) \
  > $(basename $(1)).fill.log 2>&1 && tail -4 $(basename $(1)).fill.log || { tail -5 $(basename $(1)).fill.log; exit 1; }

# base and each revision must have the same front-end layers, fill included
own-frontend:
	@mkdir -p $(FRONTEND_DIR)
	@$(LAYOUT_PYTHON) scripts/compare_frontend.py $(FRONTEND_BASE_GDS) $(FRONTEND_ECO_GDS) --top bdm_top \
	  --threads $(FRONTEND_THREADS) > $(FRONTEND_DIR)/compare.txt 2>&1; status=$$?; \
	summary=$$(grep '^compare_frontend bdm_top: [0-9]* layers' $(FRONTEND_DIR)/compare.txt); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
	  echo "PASS  frontend           $${summary#compare_frontend bdm_top: }"; \
	else \
	  grep -v '^difference' $(FRONTEND_DIR)/compare.txt | tail -20; \
	  echo "FAIL  frontend           base and $(FRONTEND_REVISION) differ below Metal1, or the comparison did not run; see $(FRONTEND_DIR)/compare.txt"; \
	  exit 1; \
	fi

# the comparison seen to fail: a copy of the base with one Activ fill tile moved by 1 um must differ
# from the base on Activ:filler alone
FRONTEND_FAIL_DIR = $(FRONTEND_DIR)/fail
own-frontend-fail:
	@mkdir -p $(FRONTEND_FAIL_DIR)
	@$(LAYOUT_PYTHON) scripts/move_fill_tile.py $(FRONTEND_BASE_GDS) $(FRONTEND_FAIL_DIR)/bdm_top.gds --top bdm_top --offset 1.0
	@$(LAYOUT_PYTHON) scripts/compare_frontend.py $(FRONTEND_BASE_GDS) $(FRONTEND_FAIL_DIR)/bdm_top.gds --top bdm_top \
	  --threads $(FRONTEND_THREADS) > $(FRONTEND_FAIL_DIR)/compare.txt 2>&1; status=$$?; \
	found=$$(grep -c '^difference ' $(FRONTEND_FAIL_DIR)/compare.txt); \
	elsewhere=$$(grep '^difference ' $(FRONTEND_FAIL_DIR)/compare.txt | grep -c -v '^difference Activ 1/22 '); \
	summary=$$(grep -c '^compare_frontend bdm_top: [0-9]* layers, [1-9][0-9]* differences' $(FRONTEND_FAIL_DIR)/compare.txt); \
	if [ $$status -eq 1 ] && [ $$summary -eq 1 ] && [ $$found -ge 1 ] && [ $$found -le 2 ] && [ $$elsewhere -eq 0 ]; then \
	  echo "PASS  frontend-fail      the comparison failed on the moved Activ fill tile alone ($$found differences)"; \
	else \
	  echo "FAIL  frontend-fail      status $$status, $$found differences, $$elsewhere of them on other layers"; \
	  exit 1; \
	fi

# the kit's main, extra and density rules on the top's GDS with the lanes flattened into its top cell, a
# record of the fill on both sides of each lane edge; the kit's script runs its tables in parts side by
# side with DRC_FLAT_THREADS threads each, and its extra rules in one process (2.6 hours on release
# 1.4's GDS), so make signoff leaves this run out. The markers are counted whatever the script's status,
# and the target fails on the script's status, which the kit's own SRAM pin off-grid markers set.
DRC_FLAT_DIR = $(BUILD_DIR)/drc_flat
DRC_FLAT_PARTS ?= 4
DRC_FLAT_THREADS ?= 4
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: drc-flat
drc-flat:
	rm -rf $(DRC_FLAT_DIR)
	mkdir -p $(DRC_FLAT_DIR)
	$(LAYOUT_PYTHON) scripts/flatten_blocks.py $(TOP_DIR)/final/bdm_top.gds $(DRC_FLAT_DIR)/bdm_top_flat.gds \
	  --top bdm_top --cells bdm_lane
	python3 $(KIT_DRC) --path=$(DRC_FLAT_DIR)/bdm_top_flat.gds --topcell=bdm_top --run_dir=$(DRC_FLAT_DIR)/run \
	  --mp=$(DRC_FLAT_PARTS) --density_thr=$(DRC_FLAT_THREADS) > $(DRC_FLAT_DIR)/run.log 2>&1; status=$$?; \
	$(LAYOUT_PYTHON) scripts/count_markers.py $(DRC_FLAT_DIR)/run/*.lyrdb > $(DRC_FLAT_DIR)/markers.txt; \
	counted=$$?; cat $(DRC_FLAT_DIR)/markers.txt; grep -E 'ERROR|Violated' $(DRC_FLAT_DIR)/run.log; \
	echo "the kit's script ended with status $$status"; [ $$status -eq 0 ] && [ $$counted -eq 0 ]

# the kit's extra rules (its maximal deck) on the flattened top GDS in windows side by side: the kit's
# script runs that deck in one process, which took 2.6 hours on release 1.4's flattened top with one
# core busy. Each window is grown by DRC_WINDOW_MARGIN um where it meets another, and answers for the
# markers whose centre lies in its own part, so a marker that a cut makes beside itself is not counted
# (scripts/clip_drc.py). The deck's distances on the layers that the block draws are 20 um at most
# (LU.a; Slt.c sizes by 15 um); the larger ones concern pads, passivation, MIM and LBE, which the block
# does not draw. The switches are the ones that the kit's script gives the deck.
DRC_WINDOW_DIR = $(DRC_FLAT_DIR)/windows
DRC_WINDOW_COLUMNS ?= 6
DRC_WINDOW_ROWS ?= 4
DRC_WINDOW_MARGIN ?= 30
DRC_WINDOW_JOBS ?= 8
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_EXTRA_SWITCHES = -rd threads=1 -rd drc_json_default=$(KIT_DRC_DIR)/rule_decks/sg13g2_tech_default.json \
  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd run_mode=deep -rd precheck_drc=false -rd disable_extra_rules=false -rd no_feol=true -rd no_beol=true \
  -rd no_offgrid=false -rd no_angle=false -rd density_sanity=false -rd density=true -rd no_forbidden=true \
  -rd no_pin=true -rd no_recommended=false -rd topcell=bdm_top -rd tables=sg13g2_maximal
.PHONY: drc-flat-extra
drc-flat-extra:
	rm -rf $(DRC_WINDOW_DIR)
	mkdir -p $(DRC_WINDOW_DIR)
	test -f $(DRC_FLAT_DIR)/bdm_top_flat.gds || $(LAYOUT_PYTHON) scripts/flatten_blocks.py \
	  $(TOP_DIR)/final/bdm_top.gds $(DRC_FLAT_DIR)/bdm_top_flat.gds --top bdm_top --cells bdm_lane
	$(LAYOUT_PYTHON) scripts/clip_drc.py split $(DRC_FLAT_DIR)/bdm_top_flat.gds $(DRC_WINDOW_DIR) --top bdm_top \
	  --columns $(DRC_WINDOW_COLUMNS) --rows $(DRC_WINDOW_ROWS) --margin $(DRC_WINDOW_MARGIN)
	cut -d' ' -f1 $(DRC_WINDOW_DIR)/windows.txt | xargs -P $(DRC_WINDOW_JOBS) -I{} sh -c \
	  'klayout -b -r $(KIT_DRC_DIR)/rule_decks/sg13g2_maximal.drc $(KIT_EXTRA_SWITCHES) \
	   -rd input=$(DRC_WINDOW_DIR)/{}.gds -rd report=$(DRC_WINDOW_DIR)/{}.lyrdb -rd log=$(DRC_WINDOW_DIR)/{}.log \
	   > $(DRC_WINDOW_DIR)/{}.out 2>&1 || echo "FAIL {}: the deck stopped with status $$?"'
	$(LAYOUT_PYTHON) scripts/clip_drc.py count $(DRC_WINDOW_DIR) > $(DRC_WINDOW_DIR)/markers.txt; status=$$?; \
	  cat $(DRC_WINDOW_DIR)/markers.txt; exit $$status
