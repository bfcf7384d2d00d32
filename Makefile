# stages of both levels; flow/stages.mk holds synthesis, placement and their checks
include flow/stages.mk
include flow/own_checks.mk
include flow/lane_backend.mk
include flow/top_backend.mk

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

.PHONY: all test cases unit bench mutants early-top flow-lane flow-top pictures backend-lane backend-top signoff handoff

all: flow-lane flow-top

backend-lane: cts-lane route-lane final-lane views-lane-final

backend-top: cts-top route-top final-top views-top

# every level from the RTL to GDS, the sign-off runs and the own checks; each make call
# reads the views that the one before it wrote
signoff:
	$(MAKE) flow-lane
	$(MAKE) backend-lane
	$(SIGNOFF) run signoff/bdm_lane.toml -j $(SIGNOFF_JOBS)
	$(MAKE) views-lane synth-top place-top check-top
	$(MAKE) backend-top
	$(SIGNOFF) run signoff/bdm_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
	$(MAKE) handoff

# test cases from the reference model
cases:
	PYTHONPATH=model $(PYTHON) tests/gen_cases.py

# acquisition unit bench against the model
unit:
	PYTHONPATH=model $(PYTHON) tests/unit/acquisition/run.py --build $(BUILD_DIR)/unit/acquisition

# testbench, lock and design at both levels
bench:
	$(SIGNOFF) run signoff/bdm_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_lane
	$(SIGNOFF) run signoff/bdm_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_top

# coverage and mutants at both levels
mutants:
	$(SIGNOFF) run signoff/bdm_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/mutants_lane
	$(SIGNOFF) run signoff/bdm_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/mutants_top

# lane through placement, with its gate, floorplan check, early sign-off and equivalence
flow-lane: synth-lane place-lane check-lane equiv-lane timing-lane

# top on the lane's placed abstract
flow-top: views-lane synth-top place-top check-top timing-top early-top

early-top:
	$(SIGNOFF) run signoff/bdm_top.toml --early $(TOP_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early_top

# the checks that every landing runs
test: bench mutants flow-lane views-lane synth-top place-top check-top early-top

# layout pictures for the documents, from the routed DEFs
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_BASE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
pictures:
	PICTURE_DEF=$(LANE_DIR)/final/bdm_lane.def PICTURE_PNG=doc/images/bdm_lane_routed.png PICTURE_RESOLUTION=2.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(LANE_MACROS),$(SRAM_LEF_DIR)/$(m).lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LANE_DIR)/picture.log 2>&1
	PICTURE_DEF=$(TOP_DIR)/final/bdm_top.def PICTURE_PNG=doc/images/bdm_top_routed.png PICTURE_RESOLUTION=2.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(TOP_MACROS),$(SRAM_LEF_DIR)/$(m).lef) $(LANE_VIEWS)/bdm_lane.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# hand-off views of both levels, from the routed layouts
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff:
	mkdir -p $(HANDOFF_DIR)/bdm_lane $(HANDOFF_DIR)/bdm_top
	cp $(LANE_DIR)/final/bdm_lane.gds $(LANE_DIR)/final/views/bdm_lane.lef $(LANE_DIR)/final/views/bdm_lane_*.lib \
	  $(LANE_DIR)/final/views/bdm_lane.v $(LANE_DIR)/final/views/*.spef $(LANE_DIR)/final/views/bdm_lane.*.sdc \
	  $(LANE_DIR)/scan/chains.txt $(HANDOFF_DIR)/bdm_lane/
	cp $(TOP_DIR)/final/bdm_top.gds $(TOP_DIR)/final/bdm_top.lef $(TOP_DIR)/final/bdm_top_*.lib \
	  $(TOP_DIR)/final/bdm_top.v $(TOP_DIR)/final/bdm_top_*.spef $(TOP_DIR)/final/bdm_top.*.sdc \
	  $(TOP_DIR)/scan/chains.txt $(HANDOFF_DIR)/bdm_top/
	ls $(HANDOFF_DIR)/bdm_lane $(HANDOFF_DIR)/bdm_top
