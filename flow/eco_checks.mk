# checks of the revision 2 and 3 ECOs on release 1.5's base layers (front-end layers and masks by layer
# against the base), with flow/eco.mk and flow/eco_interlock.mk; the build no longer includes them

FRONTEND_BASE_GDS ?= $(TOP_DIR)/final/bdm_top.gds
FRONTEND_ECO_GDS ?= $(ECO_FINAL)/bdm_top.gds
FRONTEND_REVISION ?= revision 2

.PHONY: own-frontend own-frontend-fail own-masks-rev2 own-masks-rev3 own-masks-fail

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

# masks by layer: every layer and datatype that differs between two top GDS files, flattened, with the
# kit's names; a changed layer outside the revision's declared set fails. A layer name declares every
# datatype that the kit lists under it (drawing, pin, text, filler and the rest), so a routing layer's fill
# goes with it, and the vias between two declared metals are declared with them. Revision 2 routed on
# Metal1 to Metal4 and cleared and refilled the fill of every routing layer up to TopMetal1 in its
# windows, so its set holds the fill of Metal5 and TopMetal1 too.
MASKS_DIR ?= $(BUILD_DIR)/own/masks
MASKS_THREADS ?= 4
REV2_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5.filler TopMetal1.filler
# $(call compare_masks,FIRST GDS,SECOND GDS,LAYERS,REPORT)
compare_masks = $(LAYOUT_PYTHON) scripts/compare_layers.py $(1) $(2) --top bdm_top --layer-table $(KIT_LAYER_TABLE) \
  --allowed $(3) --vias --threads $(MASKS_THREADS) > $(4) 2>&1
# $(call masks,NAME,FIRST GDS,SECOND GDS,LAYERS)
masks = test -n "$(strip $(4))" || { echo "FAIL  masks-$(1)         no declared layers"; exit 1; }; \
  $(call compare_masks,$(2),$(3),$(4),$(MASKS_DIR)/$(1).txt); status=$$?; \
  summary=$$(grep '^compare_layers bdm_top: [0-9]* layers' $(MASKS_DIR)/$(1).txt); \
  grep '^changed ' $(MASKS_DIR)/$(1).txt; \
  if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
    echo "PASS  masks-$(1)         $${summary\#compare_layers bdm_top: }"; \
  else \
    [ -n "$$summary" ] && echo "$$summary" || tail -3 $(MASKS_DIR)/$(1).txt; \
    echo "FAIL  masks-$(1)         a changed layer lies outside $(strip $(4)) and their vias, or the comparison did not run; see $(MASKS_DIR)/$(1).txt"; \
    exit 1; \
  fi

own-masks-rev2:
	@mkdir -p $(MASKS_DIR)
	@$(call masks,rev2,$(TOP_DIR)/final/bdm_top.gds,$(ECO_FINAL)/bdm_top.gds,$(REV2_LAYERS))

own-masks-rev3:
	@mkdir -p $(MASKS_DIR)
	@$(call masks,rev3,$(ECO_FINAL)/bdm_top.gds,$(ECO3_FINAL)/bdm_top.gds,$(ECO3_LAYERS))

# the comparison seen to fail: a copy of the base with one TopMetal2 fill tile of the top moved by 1 um
# must differ from the base on TopMetal2.filler alone, which revision 2's set leaves out
MASKS_FAIL_DIR = $(MASKS_DIR)/fail
own-masks-fail:
	@mkdir -p $(MASKS_FAIL_DIR)
	@$(LAYOUT_PYTHON) scripts/move_fill_tile.py $(TOP_DIR)/final/bdm_top.gds $(MASKS_FAIL_DIR)/bdm_top.gds --top bdm_top \
	  --cell bdm_top_DEF_FILL --layer 134/22 --offset 1.0
	@$(call compare_masks,$(TOP_DIR)/final/bdm_top.gds,$(MASKS_FAIL_DIR)/bdm_top.gds,$(REV2_LAYERS),$(MASKS_FAIL_DIR)/compare.txt); \
	status=$$?; \
	changed=$$(grep -c '^changed ' $(MASKS_FAIL_DIR)/compare.txt); \
	named=$$(grep -c '^changed TopMetal2.filler 134/22 OUTSIDE$$' $(MASKS_FAIL_DIR)/compare.txt); \
	grep '^changed \|^difference ' $(MASKS_FAIL_DIR)/compare.txt; \
	if [ $$status -eq 1 ] && [ $$changed -eq 1 ] && [ $$named -eq 1 ]; then \
	  echo "PASS  masks-fail         the comparison failed on the moved TopMetal2 fill tile alone"; \
	else \
	  echo "FAIL  masks-fail         status $$status, $$changed changed layers, $$named of them TopMetal2.filler"; \
	  exit 1; \
	fi

