# Activ and GatPoly fill of each level's streamed GDS, and the front-end comparison of the base and
# revision 2 top; included after flow/eco.mk

FRONTEND_THREADS ?= 4
FRONTEND_DIR ?= $(BUILD_DIR)/own/frontend
FRONTEND_BASE_GDS ?= $(TOP_DIR)/final/bdm_top.gds
FRONTEND_ECO_GDS ?= $(ECO_FINAL)/bdm_top.gds

.PHONY: own-frontend own-frontend-fail

# Activ and GatPoly fill in the top cell of a GDS, written in place
# the lane's GDS must be filled before the top merges it, so that the top's fill keeps its distance from
# the lane's. A second run replaces the fill of the first.
# $(call frontend_fill,GDS,TOP CELL)
frontend_fill = $(LAYOUT_PYTHON) scripts/frontend_fill.py $(1) $(1) --top $(2) --threads $(FRONTEND_THREADS) \
  > $(basename $(1)).fill.log 2>&1 && tail -4 $(basename $(1)).fill.log || { tail -5 $(basename $(1)).fill.log; exit 1; }

# base and revision 2 must have the same front-end layers, fill included
own-frontend:
	@mkdir -p $(FRONTEND_DIR)
	@$(LAYOUT_PYTHON) scripts/compare_frontend.py $(FRONTEND_BASE_GDS) $(FRONTEND_ECO_GDS) --top bdm_top \
	  --threads $(FRONTEND_THREADS) > $(FRONTEND_DIR)/compare.txt 2>&1; status=$$?; \
	summary=$$(grep '^compare_frontend bdm_top: [0-9]* layers' $(FRONTEND_DIR)/compare.txt); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
	  echo "PASS  frontend           $${summary#compare_frontend bdm_top: }"; \
	else \
	  grep -v '^difference' $(FRONTEND_DIR)/compare.txt | tail -20; \
	  echo "FAIL  frontend           base and revision 2 differ below Metal1, or the comparison did not run; see $(FRONTEND_DIR)/compare.txt"; \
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
# side with DRC_FLAT_THREADS threads each, and the extra rules take hours, so make signoff leaves this
# run out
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
	  --mp=$(DRC_FLAT_PARTS) --density_thr=$(DRC_FLAT_THREADS) > $(DRC_FLAT_DIR)/run.log 2>&1
	$(LAYOUT_PYTHON) scripts/count_markers.py $(DRC_FLAT_DIR)/run/*.lyrdb | tee $(DRC_FLAT_DIR)/markers.txt
