# the GDS of each level after the stock merge (each cell once, Activ and GatPoly fill) and the top's own
# GDS check of its cells against their sources

FRONTEND_THREADS ?= 4
FRONTEND_DIR ?= $(BUILD_DIR)/own/frontend

# each cell once in the merged top
# the stock merge reads the DEF and then each GDS file into one layout, and a cell whose name is already
# there takes the new file's shapes on top of its own, so the standard cells, vias and SRAM cells that the
# lane's GDS brings again are held twice. The step keeps the first source's copy of each such cell, and
# fails where two sources give one name different contents. The sources are those of the stock merge, in
# its order, and the step fails if the stock merge does not hold them.
KIT_LAYER_TABLE = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
SRAM_GDS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
TOP_GDS_SOURCES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_MACROS),$(SRAM_GDS_DIR)/$(m).gds) $(LANE_GDS)
# $(call merge_gds,STOCK GDS,MERGED GDS,TOP CELL,SOURCES)
merge_gds = $(LAYOUT_PYTHON) scripts/merge_gds.py $(1) $(2) --top $(3) --sources $(4) --layer-table $(KIT_LAYER_TABLE) \
  > $(basename $(2)).merge.log 2>&1 && tail -1 $(basename $(2)).merge.log || { grep -v '^removed' $(basename $(2)).merge.log | tail -8; exit 1; }

# Activ and GatPoly fill in the top cell of a GDS, written in place
# the lane's GDS must be filled before the top merges it, so that the top's fill keeps its distance from
# the lane's. A second run replaces the fill of the first.
# $(call frontend_fill,GDS,TOP CELL)
frontend_fill = $(LAYOUT_PYTHON) scripts/frontend_fill.py $(1) $(1) --top $(2) --threads $(FRONTEND_THREADS) \
  > $(basename $(1)).fill.log 2>&1 && tail -4 $(basename $(1)).fill.log || { tail -5 $(basename $(1)).fill.log; exit 1; }

# merged top GDS against its sources: the top's own stream (its final DEF, read as the stock merge reads
# it), the kit's standard cells, the SRAMs and the lane. A name that two sources give with different
# geometry fails, and so does a cell that holds a shape or placement more often than its source gives it.
# The top cell itself is not compared, since the front-end fill goes into it after the merge.
GDS_CELLS_DIR ?= $(BUILD_DIR)/own/gds_cells
TOP_OBJECTS = $(BUILD_DIR)/bdm_top/objects/ihp-sg13g2/bdm_top
# $(call check_gds_cells,MERGED GDS,RESULTS,OBJECTS,SOURCES,REPORT)
check_gds_cells = $(LAYOUT_PYTHON) scripts/check_gds_cells.py $(1) --top bdm_top --def $(2)/6_final.def \
  --tech $(3)/klayout.lyt --sources $(4) --layer-table $(KIT_LAYER_TABLE) > $(5) 2>&1
# $(call gds_cells,NAME,MERGED GDS,RESULTS,OBJECTS)
gds_cells = $(call check_gds_cells,$(2),$(3),$(4),$(TOP_GDS_SOURCES),$(GDS_CELLS_DIR)/$(1).txt); status=$$?; \
  summary=$$(grep '^check_gds_cells bdm_top: ' $(GDS_CELLS_DIR)/$(1).txt); \
  if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
    echo "PASS  gds-cells $(1)    $${summary\#check_gds_cells bdm_top: }"; \
  else \
    grep '^FAIL' $(GDS_CELLS_DIR)/$(1).txt | cut -c1-200 | head -20; \
    echo "FAIL  gds-cells $(1)    cells differ from their sources, or the check did not run; see $(GDS_CELLS_DIR)/$(1).txt"; \
    failed=1; \
  fi

.PHONY: own-gds-cells own-gds-cells-fail
OWN_CHECKS += own-gds-cells own-gds-cells-fail
own-gds-cells:
	@mkdir -p $(GDS_CELLS_DIR)
	@failed=0; \
	$(call gds_cells,base,$(TOP_DIR)/final/bdm_top.gds,$(TOP_RESULTS),$(TOP_OBJECTS)/base); \
	exit $$failed

# the check and the merge step seen to fail, on a copy of the lane with one Metal1 shape of a standard
# cell that the top also places moved by 0.5 um: the check must fail on that cell alone, the merge step
# must stop on it when the stock merge carries the same move, and the stock merge itself, which holds the
# shared cells twice, must fail the check on that cell among others. The three run side by side.
GDS_CELLS_FAIL_DIR = $(GDS_CELLS_DIR)/fail
GDS_CELLS_FAIL_CELL = sg13g2_inv_1
GDS_CELLS_FAIL_MOVE = --cell $(GDS_CELLS_FAIL_CELL) --layer 8/0 --offset 0.5
GDS_CELLS_FAIL_SOURCES = $(filter-out $(LANE_GDS),$(TOP_GDS_SOURCES)) $(GDS_CELLS_FAIL_DIR)/bdm_lane.gds
GDS_CELLS_FAIL_NAMED = ^FAIL cell $(GDS_CELLS_FAIL_CELL): sg13g2_stdcell.gds and bdm_lane.gds give different contents
own-gds-cells-fail:
	@mkdir -p $(GDS_CELLS_FAIL_DIR)
	@rm -f $(GDS_CELLS_FAIL_DIR)/merged.gds
	@$(LAYOUT_PYTHON) scripts/move_fill_tile.py $(LANE_GDS) $(GDS_CELLS_FAIL_DIR)/bdm_lane.gds --top bdm_lane $(GDS_CELLS_FAIL_MOVE)
	@$(LAYOUT_PYTHON) scripts/move_fill_tile.py $(TOP_RESULTS)/6_final.gds $(GDS_CELLS_FAIL_DIR)/stock.gds --top bdm_top \
	  $(GDS_CELLS_FAIL_MOVE)
	@$(call check_gds_cells,$(TOP_DIR)/final/bdm_top.gds,$(TOP_RESULTS),$(TOP_OBJECTS)/base,$(GDS_CELLS_FAIL_SOURCES),$(GDS_CELLS_FAIL_DIR)/check.txt) & \
	check=$$!; \
	$(LAYOUT_PYTHON) scripts/merge_gds.py $(GDS_CELLS_FAIL_DIR)/stock.gds $(GDS_CELLS_FAIL_DIR)/merged.gds --top bdm_top \
	  --sources $(GDS_CELLS_FAIL_SOURCES) --layer-table $(KIT_LAYER_TABLE) > $(GDS_CELLS_FAIL_DIR)/merge.txt 2>&1 & merge=$$!; \
	$(call check_gds_cells,$(TOP_RESULTS)/6_final.gds,$(TOP_RESULTS),$(TOP_OBJECTS)/base,$(TOP_GDS_SOURCES),$(GDS_CELLS_FAIL_DIR)/stock.txt) & \
	stock=$$!; \
	wait $$check; check=$$?; wait $$merge; merge=$$?; wait $$stock; stock=$$?; \
	named=$$(grep -c '$(GDS_CELLS_FAIL_NAMED)' $(GDS_CELLS_FAIL_DIR)/check.txt); \
	others=$$(grep '^FAIL' $(GDS_CELLS_FAIL_DIR)/check.txt | grep -c -v '^FAIL cell $(GDS_CELLS_FAIL_CELL):'); \
	merge_named=$$(grep -c '$(GDS_CELLS_FAIL_NAMED)' $(GDS_CELLS_FAIL_DIR)/merge.txt); \
	merge_others=$$(grep '^FAIL' $(GDS_CELLS_FAIL_DIR)/merge.txt | grep -c -v '^FAIL cell $(GDS_CELLS_FAIL_CELL):'); \
	repeated=$$(grep -c '^FAIL cell $(GDS_CELLS_FAIL_CELL): the merged GDS repeats' $(GDS_CELLS_FAIL_DIR)/stock.txt); \
	stock_cells=$$(grep -c '^FAIL cell .*: the merged GDS repeats' $(GDS_CELLS_FAIL_DIR)/stock.txt); \
	grep -h '$(GDS_CELLS_FAIL_NAMED)' $(GDS_CELLS_FAIL_DIR)/check.txt | cut -c1-200; \
	if [ $$check -eq 1 ] && [ $$named -eq 1 ] && [ $$others -eq 0 ] && [ $$merge -eq 1 ] && [ $$merge_named -eq 1 ] && \
	  [ $$merge_others -eq 0 ] && [ ! -e $(GDS_CELLS_FAIL_DIR)/merged.gds ] && [ $$stock -eq 1 ] && [ $$repeated -eq 1 ]; then \
	  echo "PASS  gds-cells-fail     check and merge step failed on $(GDS_CELLS_FAIL_CELL) alone; the stock merge repeats $$stock_cells cells"; \
	else \
	  echo "FAIL  gds-cells-fail     check status $$check ($$named on $(GDS_CELLS_FAIL_CELL), $$others others), merge status $$merge" \
	    "($$merge_named on $(GDS_CELLS_FAIL_CELL), $$merge_others others), stock merge status $$stock ($$repeated on $(GDS_CELLS_FAIL_CELL))"; \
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

# the kit's main and extra rules on the flattened top GDS in windows side by side. The top's sign-off
# judges each lane as a black box and the lane's sign-off sees no top wiring, so this is the run that
# holds the lanes' fill against the top's wires. The kit's script runs every window as a design below
# 1 mm2, in deep mode without tiles, and density is left to the top's sign-off. Each window is grown by
# DRC_WINDOW_MARGIN um where it meets another, and answers for the markers whose centre lies in its own
# part, so a marker that a cut makes beside itself is not counted (scripts/clip_drc.py). The decks'
# distances on the layers that the block draws are 20 um at most (LU.a; Slt.c sizes by 15 um); the
# larger ones concern pads, passivation, MIM and LBE, which the block does not draw. Markers that lie
# in the kit's SRAM cells are listed and not counted, as the sign-off takes those cells as black boxes.
# Each window runs on one thread: the kit's script hands its --density_thr count to every deck as the
# thread count, by default all cores, and with twelve windows at 15 threads each the extra-rule deck
# ended on signal 11 in two windows of one run and in one window of another, which left those
# windows without a report.
DRC_WINDOW_DIR = $(BUILD_DIR)/drc_windows
DRC_WINDOW_COLUMNS ?= 8
DRC_WINDOW_ROWS ?= 5
DRC_WINDOW_MARGIN ?= 30
DRC_WINDOW_JOBS ?= 12
.PHONY: drc-windows
drc-windows:
	rm -rf $(DRC_WINDOW_DIR)
	mkdir -p $(DRC_WINDOW_DIR)
	$(LAYOUT_PYTHON) scripts/flatten_blocks.py $(TOP_DIR)/final/bdm_top.gds $(DRC_WINDOW_DIR)/bdm_top_flat.gds \
	  --top bdm_top --cells bdm_lane
	$(LAYOUT_PYTHON) scripts/clip_drc.py split $(DRC_WINDOW_DIR)/bdm_top_flat.gds $(DRC_WINDOW_DIR) --top bdm_top \
	  --columns $(DRC_WINDOW_COLUMNS) --rows $(DRC_WINDOW_ROWS) --margin $(DRC_WINDOW_MARGIN)
	rm -f $(DRC_WINDOW_DIR)/bdm_top_flat.gds
	cut -d' ' -f1 $(DRC_WINDOW_DIR)/windows.txt | xargs -P $(DRC_WINDOW_JOBS) -I{} sh -c \
	  'python3 $(KIT_DRC) --path=$(DRC_WINDOW_DIR)/{}.gds --topcell=bdm_top --run_dir=$(DRC_WINDOW_DIR)/{} \
	   --no_density --density_thr=1 > $(DRC_WINDOW_DIR)/{}.out 2>&1; echo "{}: the kit'"'"'s script ended with status $$?"' \
	  > $(DRC_WINDOW_DIR)/status.txt
	$(LAYOUT_PYTHON) scripts/clip_drc.py count $(DRC_WINDOW_DIR) --exempt-cells 'RM_IHPSG13_*' \
	  > $(DRC_WINDOW_DIR)/markers.txt; status=$$?; cat $(DRC_WINDOW_DIR)/markers.txt; exit $$status
