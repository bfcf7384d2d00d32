# stages of both levels; flow/stages.mk holds synthesis, placement and their checks
include flow/stages.mk
include flow/own_checks.mk
include flow/spares.mk
include flow/metal_fill.mk
include flow/lane_backend.mk
include flow/top_backend.mk
include flow/frontend.mk
include flow/timing_record.mk
include flow/boundary.mk

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

.PHONY: all test grade-files cases unit bench mutants early-top flow-lane flow-top pictures backend-lane backend-top signoff handoff
.PHONY: top-layouts layout-checks
.PHONY: handoff-scan handoff-mbist handoff-sdc handoff-timing

all: flow-lane flow-top

backend-lane: cts-lane route-lane hold-lane final-lane views-lane-final

backend-top: cts-top route-top hold-top final-top views-top

# every level from the RTL to GDS, the sign-off runs of both grades, the own checks and the kit's rules on
# the top with the lanes flattened in; each make call reads the views that the one before it wrote.
# Runs that read the same files go side by side: the lane's two sign-off runs beside the top's layout,
# then the top's two beside the own checks. Four top runs beside the own checks overran the machine's
# 47 GB (the kernel ended one run), so no more than two go beside them.
signoff:
	$(MAKE) flow-lane
	$(MAKE) backend-lane
	$(MAKE) -j 3 signoff-run-bdm_lane signoff-run-bdm_lane_150 top-layouts
	$(MAKE) -j 3 signoff-run-bdm_top signoff-run-bdm_top_150 layout-checks
	$(MAKE) handoff
	$(MAKE) drc-windows

signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# the routed top
# each make call takes its targets in order (-j1), since the call above it runs side by side
top-layouts:
	$(MAKE) -j1 views-lane synth-top place-top check-top
	$(MAKE) -j1 backend-top

# own checks and netlist runs on the final layouts
layout-checks:
	$(MAKE) -j1 own-checks
	$(MAKE) -j1 -f tools/scan.mk scan-shift-lane scan-shift SCAN_STAGE=6_final
	$(MAKE) -j1 -f tools/four_state.mk four-state four-state-zero
	$(MAKE) -j1 -f tools/gate_sim.mk gate-random GATE_RANDOM_STAGE=final
	$(MAKE) -j1 -f tools/interlock.mk interlock-gate

# test cases from the reference model
cases:
	PYTHONPATH=model $(PYTHON) tests/gen_cases.py

# acquisition unit bench against the model
unit:
	PYTHONPATH=model $(PYTHON) tests/unit/acquisition/run.py --build $(BUILD_DIR)/unit/acquisition

# 150 MHz configurations and design files against their 140 MHz sources
grade-files:
	$(PYTHON) scripts/grade_150.py --check

# testbench, lock and design at both levels and both grades, and the interlock runs on the RTL
bench:
	$(SIGNOFF) run signoff/bdm_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_lane
	$(SIGNOFF) run signoff/bdm_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_top
	$(SIGNOFF) run signoff/bdm_lane_150.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_lane_150
	$(SIGNOFF) run signoff/bdm_top_150.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/bench_top_150
	$(MAKE) -f tools/interlock.mk interlock-rtl

# coverage, mutants and the planted faults at both levels
mutants:
	$(SIGNOFF) run signoff/bdm_lane.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/mutants_lane
	$(SIGNOFF) run signoff/bdm_top.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/mutants_top

# lane through placement, with its gate, floorplan check, early sign-off and equivalence
flow-lane: synth-lane place-lane check-lane equiv-lane timing-lane

# top on the lane's placed abstract
flow-top: views-lane synth-top place-top check-top timing-top early-top

early-top:
	$(SIGNOFF) run signoff/bdm_top.toml --early $(TOP_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early_top
	$(SIGNOFF) run signoff/bdm_top_150.toml --early $(TOP_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early_top_150

# the checks that every landing runs
test: grade-files bench mutants flow-lane views-lane synth-top place-top check-top early-top

# layout pictures for the documents, from the routed DEFs
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_BASE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
pictures:
	PICTURE_DEF=$(LANE_DIR)/final/bdm_lane.def PICTURE_PNG=doc/images/bdm_lane_routed.png PICTURE_RESOLUTION=1.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(LANE_MACROS),$(SRAM_LEF_DIR)/$(m).lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LANE_DIR)/picture.log 2>&1
	PICTURE_DEF=$(TOP_DIR)/final/bdm_top.def PICTURE_PNG=doc/images/bdm_top_routed.png PICTURE_RESOLUTION=2.0 \
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(foreach m,$(TOP_MACROS),$(SRAM_LEF_DIR)/$(m).lef) $(LANE_VIEWS)/bdm_lane.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# hand-off views of both levels, from the routed layouts, with their checks.
# The Liberty, LEF, netlist, SPEF and GDS serve both speed grades; the constraints and the MBIST results
# come once a grade. A failed check that heads a row of signoff/pending is open, as in own-checks.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typ fast
LANE_CHAIN_ORDER = $(LANE_DIR)/final/bdm_lane.scan_chains.txt
TOP_CHAIN_ORDER = $(TOP_DIR)/final/bdm_top.scan_chains.txt
STA ?= sta
TCLSH ?= tclsh
handoff_sdcs = $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(2)/$(1).$(mode).$(corner).$(grade).sdc)))
HANDOFF_TIMING_CHECKS = $(addprefix handoff-timing-,$(GRADES))
handoff:
	$(MAKE) handoff-scan handoff-mbist
	rm -rf $(HANDOFF_DIR)/bdm_lane $(HANDOFF_DIR)/bdm_top
	mkdir -p $(HANDOFF_DIR)/bdm_lane $(HANDOFF_DIR)/bdm_top
	cp $(LANE_DIR)/final/bdm_lane.gds $(LANE_VIEW_DIR)/bdm_lane.lef $(LANE_VIEW_DIR)/bdm_lane.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEW_DIR)/bdm_lane_$(corner).lib $(LANE_VIEW_DIR)/bdm_lane_$(corner).spef) \
	  $(call handoff_sdcs,bdm_lane,$(LANE_VIEW_DIR)) \
	  $(LANE_CHAIN_ORDER) $(HANDOFF_DIR)/bdm_lane/
	cp $(TOP_DIR)/final/bdm_top.gds $(TOP_VIEW_DIR)/bdm_top.lef $(TOP_VIEW_DIR)/bdm_top.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/bdm_top_$(corner).lib $(TOP_VIEW_DIR)/bdm_top_$(corner).spef) \
	  $(call handoff_sdcs,bdm_top,$(TOP_VIEW_DIR)) \
	  $(TOP_CHAIN_ORDER) $(HANDOFF_DIR)/bdm_top/
	@failed=""; open=""; \
	for check in handoff-sdc $(HANDOFF_TIMING_CHECKS) handoff-timing-fail; do \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    if grep -q "^$$check[[:space:]]" signoff/pending; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	ls $(HANDOFF_DIR) $(HANDOFF_DIR)/bdm_lane $(HANDOFF_DIR)/bdm_top; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "hand-off checks open, pending:$$open"; fi

# scan chain order of each level, traced in its routed database; the top expands the lane's file
handoff-scan:
	mkdir -p $(dir $(LANE_CHAIN_ORDER)) $(dir $(TOP_CHAIN_ORDER))
	CHAINS_ODB=$(LANE_RESULTS)/6_final.odb CHAINS_PLAN=$(LANE_DIR)/scan/chains.txt CHAINS_OUT=$(LANE_CHAIN_ORDER) \
	  $(call layout_session,scripts/handoff_scan_chains.tcl,$(LANE_CHAIN_ORDER:.txt=.log))
	CHAINS_ODB=$(TOP_RESULTS)/6_final.odb CHAINS_PLAN=$(TOP_DIR)/scan/chains.txt CHAINS_LANE=$(LANE_CHAIN_ORDER) \
	CHAINS_OUT=$(TOP_CHAIN_ORDER) \
	  $(call layout_session,scripts/handoff_scan_chains.tcl,$(TOP_CHAIN_ORDER:.txt=.log))

# memory test from the TAP on the routed netlists at each grade's core clock: the pass run and a fault
# in each of the 15 macros, then the results document of the grade. One model serves both grades.
HANDOFF_GATE = GATE_MODEL_DIR=$(HANDOFF_DIR)/gate_model SCAN_DIR=$(HANDOFF_DIR)/gate_models \
  GATE_LANE_NETLIST=$(LANE_VIEW_DIR)/bdm_lane.v GATE_TOP_NETLIST=$(TOP_VIEW_DIR)/bdm_top.v GATE_SEED=1 GATE_INIT=2
HANDOFF_MBIST_RUNS = $(addprefix handoff-mbist-,$(GRADES))
.PHONY: $(HANDOFF_MBIST_RUNS) $(HANDOFF_TIMING_CHECKS)
handoff-mbist:
	@failed=0; \
	for run in $(HANDOFF_MBIST_RUNS); do $(MAKE) --no-print-directory $$run || failed=1; done; \
	exit $$failed

$(HANDOFF_MBIST_RUNS): handoff-mbist-%:
	rm -f $(HANDOFF_DIR)/gate_sim_$*/*.log
	@failed=0; \
	$(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist $(HANDOFF_GATE) GATE_DIR=$(HANDOFF_DIR)/gate_sim_$* \
	  GATE_PERIOD=$(GRADE_PERIOD_$*) || failed=1; \
	for macro in $$(seq 0 14); do \
	  $(MAKE) --no-print-directory -f tools/gate_sim.mk gate-mbist-fault GATE_FAULT=$$macro $(HANDOFF_GATE) \
	    GATE_DIR=$(HANDOFF_DIR)/gate_sim_$* GATE_PERIOD=$(GRADE_PERIOD_$*) || failed=1; \
	done; \
	MBIST_RUNS=$(HANDOFF_DIR)/gate_sim_$* MBIST_MODEL=$(HANDOFF_DIR)/gate_model \
	MBIST_NETLISTS="$(LANE_VIEW_DIR)/bdm_lane.v $(TOP_VIEW_DIR)/bdm_top.v" MBIST_SEED=1 MBIST_INIT=2 \
	MBIST_GRADE=$* MBIST_PERIOD=$(GRADE_PERIOD_$*) MBIST_OUT=$(HANDOFF_DIR)/mbist_tap_results.$*.rst \
	  $(TCLSH) scripts/handoff_mbist.tcl || failed=1; \
	exit $$failed

# hand-off constraints hold standard SDC commands only
handoff-sdc:
	$(TCLSH) scripts/handoff_sdc.tcl $(foreach level,bdm_lane bdm_top,$(call handoff_sdcs,$(level),$(HANDOFF_DIR)/$(level))) \
	  > $(HANDOFF_DIR)/sdc_check.txt; status=$$?; cat $(HANDOFF_DIR)/sdc_check.txt; exit $$status

# each level's hand-off set alone in a timing session of one mode, one corner and one grade, against the
# sign-off run of that grade
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C
handoff_libs_bdm_lane = $(call corner_libs,$(LANE_MACROS),$(HANDOFF_CORNER_$(1)),$(HANDOFF_SRAM_$(1)))
handoff_libs_bdm_top = $(call corner_libs,$(TOP_MACROS),$(HANDOFF_CORNER_$(1)),$(HANDOFF_SRAM_$(1))) \
  $(HANDOFF_DIR)/bdm_lane/bdm_lane_$(1).lib
# $(call handoff_timing,LEVEL,MODE,CORNER,GRADE)
handoff_timing = HANDOFF_LEVEL=$(or $(5),$(1)) HANDOFF_NAME=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(HANDOFF_CORNER_$(3)) \
  HANDOFF_GRADE=$(4) HANDOFF_PERIOD=$(GRADE_PERIOD_$(4)) \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(or $(5),$(1)).v HANDOFF_LIBS="$(call handoff_libs_$(or $(5),$(1)),$(3))" \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(or $(5),$(1))_$(3).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(or $(5),$(1)).$(2).$(3).$(4).sdc \
  HANDOFF_REPORT=$(HANDOFF_SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX_$(4))/report.json HANDOFF_MODES="$(HANDOFF_MODES)" \
  HANDOFF_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_$(corner)))" \
  $(STA) -no_init -no_splash -threads 4 -exit scripts/handoff_timing.tcl > $(HANDOFF_DIR)/timing/$(1).$(2).$(3).$(4).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $(HANDOFF_DIR)/timing/$(1).$(2).$(3).$(4).log >> $(HANDOFF_DIR)/timing_check.$(4).txt; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(HANDOFF_DIR)/timing/$(1).$(2).$(3).$(4).log; then \
    echo "FAIL $(1)/$(4) session/$(2)/$(3) ended with status $$status, see timing/$(1).$(2).$(3).$(4).log" >> $(HANDOFF_DIR)/timing_check.$(4).txt; \
  fi;
handoff-timing:
	@failed=0; \
	for check in $(HANDOFF_TIMING_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

# the check seen to fail: the top's set at the slow corner, its constraints copied with 0.8 ns of setup
# uncertainty at one scan lockup latch, which sign-off's worst setup path does not pass, must fail at
# that latch, since sign-off's setup counts the checks at latches
HANDOFF_FAIL_DIR = $(HANDOFF_DIR)/timing_fail
HANDOFF_FAIL_LATCH = scan_lockup_19_23
.PHONY: handoff-timing-fail
handoff-timing-fail:
	mkdir -p $(HANDOFF_FAIL_DIR) $(HANDOFF_DIR)/timing
	rm -f $(HANDOFF_FAIL_DIR)/check.txt $(HANDOFF_FAIL_DIR)/check.log
	cp $(HANDOFF_DIR)/bdm_top/bdm_top.func.slow.140.sdc $(HANDOFF_FAIL_DIR)/bdm_top.func.slow.140.sdc
	echo 'set_clock_uncertainty -setup 0.8 [get_pins $(HANDOFF_FAIL_LATCH)/GATE_N]' >> $(HANDOFF_FAIL_DIR)/bdm_top.func.slow.140.sdc
	@$(subst $(HANDOFF_DIR)/bdm_top/bdm_top.func.slow.140.sdc,$(HANDOFF_FAIL_DIR)/bdm_top.func.slow.140.sdc,$(subst \
	  $(HANDOFF_DIR)/timing/bdm_top.func.slow.140.log,$(HANDOFF_FAIL_DIR)/check.log,$(subst \
	  $(HANDOFF_DIR)/timing_check.140.txt,$(HANDOFF_FAIL_DIR)/check.txt,$(call handoff_timing,bdm_top,func,slow,140)))) \
	if grep -q '^FAIL .*setup/func/slow_1p08V_125C .* at $(HANDOFF_FAIL_LATCH)/D$$' $(HANDOFF_FAIL_DIR)/check.txt; then \
	  echo "PASS  handoff-timing-fail  the set with a tightened latch check fails at $(HANDOFF_FAIL_LATCH)/D"; \
	else \
	  cat $(HANDOFF_FAIL_DIR)/check.txt; echo "FAIL  handoff-timing-fail  the set with a tightened latch check did not fail at $(HANDOFF_FAIL_LATCH)/D"; exit 1; \
	fi

$(HANDOFF_TIMING_CHECKS): handoff-timing-%:
	mkdir -p $(HANDOFF_DIR)/timing
	rm -f $(HANDOFF_DIR)/timing_check.$*.txt
	@$(foreach level,bdm_lane bdm_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_timing,$(level),$(mode),$(corner),$*)))) \
	cat $(HANDOFF_DIR)/timing_check.$*.txt; ! grep -q '^FAIL' $(HANDOFF_DIR)/timing_check.$*.txt
