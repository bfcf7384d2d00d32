# metal fill of a routed level
# the fill is computed on the level's unfilled GDS, against its drawn metal and the keep-outs that only
# the database knows (memories and their halos, hardened blocks, clock wiring), and then written into the
# database as fill shapes, so that the routing trace and the final stream both carry it. Each layer is
# computed in a process of its own.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_RULES = flow/metal_fill.json
LANE_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
TOP_FILL_LAYERS = TopMetal2
TOP_FILL_OUTSIDE_LANES = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# $(call metal_fill,LEVEL,RESULTS,FILL_DIR,LAYERS,LAYERS_OUTSIDE_BLOCKS,DATABASE,FILLED,WINDOWS)
# reads the level's database DATABASE and its stream RESULTS/6_final.gds, and writes FILLED with the fill
# added; with a windows file (um, one box a line), only those windows are filled. The lane's keep-outs
# name its memories, which the top's fill keeps clear of too.
LANE_FILL_KEEPOUTS = $(LANE_DIR)/fill/keepouts.txt
define metal_fill
	mkdir -p $(3)
	rm -f $(3)/*.fill
	FILL_ODB=$(6) FILL_KEEPOUTS=$(3)/keepouts.txt FILL_BLOCKS=bdm_lane \
	  $(call layout_session,flow/fill_keepouts.tcl,$(3)/keepouts.log)
	pids=""; \
	for layer in $(4); do \
	  $(LAYOUT_PYTHON) scripts/metal_fill.py $(2)/6_final.gds --top $(1) --rules $(FILL_RULES) $(if $(8),--windows $(8)) \
	    $(if $(5),--block-keepouts $(LANE_FILL_KEEPOUTS)) --keepouts $(3)/keepouts.txt --layers "$$layer" --out $(3)/$$layer.fill > $(3)/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for layer in $(5); do \
	  $(LAYOUT_PYTHON) scripts/metal_fill.py $(2)/6_final.gds --top $(1) --rules $(FILL_RULES) $(if $(8),--windows $(8)) \
	    --block-keepouts $(LANE_FILL_KEEPOUTS) --keepouts $(3)/keepouts.txt --layers "" --outside-blocks "$$layer" --out $(3)/$$layer.fill > $(3)/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(3)/*.log | grep '^metal fill'; exit $$status
	cat $(foreach layer,$(4) $(5),$(3)/$(layer).fill) > $(3)/$(1).fill
	FILL_ODB=$(6) FILL_SHAPES=$(3)/$(1).fill FILL_RESULT=$(7) \
	  $(call layout_session,flow/fill_insert.tcl,$(3)/insert.log)
	grep '^fill insert' $(3)/insert.log
endef
