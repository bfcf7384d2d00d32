# the project's own sign-off scripts on both levels; included after flow/stages.mk
include tools/own_checks.mk

OWN_DIR ?= $(BUILD_DIR)/own
LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
OWN_TREE ?= 1
OWN_MODES = func shift capture
OWN_CORNERS = slow fast
ALL_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
OWN_LIBS_slow = $(call corner_libs,$(ALL_MACROS),slow_1p08V_125C,slow_1p08V_125C)
OWN_LIBS_fast = $(call corner_libs,$(ALL_MACROS),fast_1p32V_m40C,fast_1p32V_m55C)
OWN_LIBS_typ = $(call corner_libs,$(ALL_MACROS),typ_1p20V_25C,typ_1p20V_25C)

.PHONY: own-checks own-views own-flat own-hold own-floorplan own-activity own-ir own-latency power-groups

# every check runs, and the target fails if any of them failed. A failed check whose target starts a
# row of signoff/pending is open, not failed, as the sign-off command treats its own pending rows.
# Checks that depend on the core clock run once a grade, under names that end in the grade.
OWN_CHECKS = $(addprefix own-flat-,$(GRADES)) own-hold own-floorplan $(addprefix own-ir-,$(GRADES)) \
  $(addprefix own-latency-,$(GRADES)) $(addprefix own-boundary-,$(GRADES)) own-boundary-fail own-spares own-spares-fail \
  own-em own-em-fail $(addprefix own-fill-timing-,$(GRADES))
own-checks:
	@failed=""; open=""; \
	for target in $(OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    if grep -q "^$$target[[:space:]]" signoff/pending; then open="$$open $$target"; else failed="$$failed $$target"; fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own checks: open, pending:$$open"; else echo "own checks: pass"; fi

# netlists and parasitics of both levels
own-views:
	mkdir -p $(OWN_DIR)/bdm_lane $(OWN_DIR)/bdm_top
	VIEW_ODB=$(LANE_ODB) VIEW_LIBS="$(OWN_LIBS_typ)" VIEW_NETLIST=$(OWN_DIR)/bdm_lane/bdm_lane.v \
	VIEW_SPEF=$(OWN_DIR)/bdm_lane/bdm_lane.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call own_session,scripts/level_views.tcl,$(OWN_DIR)/bdm_lane/views.log)
	VIEW_ODB=$(TOP_ODB) VIEW_LIBS="$(OWN_LIBS_typ)" VIEW_NETLIST=$(OWN_DIR)/bdm_top/bdm_top.v \
	VIEW_SPEF=$(OWN_DIR)/bdm_top/bdm_top.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call own_session,scripts/level_views.tcl,$(OWN_DIR)/bdm_top/views.log)

# flat timing, clock insertion, lane skew and clock slew: one session for each mode and corner, at each
# grade's core clock
# the top's port budgets count from the mean clock arrival at the top's own registers, as its sign-off
# takes them. Read flat, the same constraints would take the mean over the lanes' 13,000 registers too,
# about 0.27 ns later at the fast corner, and move every port budget of the top by as much. The flat
# sessions therefore read the top's constraints as the top's own timing resolved them, each mode,
# corner and grade with its reference register named (the hand-off constraint files).
FLAT_SDC_DIR ?= $(TOP_VIEW_DIR)
FLAT_TOP_NETLIST ?= $(OWN_DIR)/bdm_top/bdm_top.v
FLAT_LANE_NETLIST ?= $(OWN_DIR)/bdm_lane/bdm_lane.v
FLAT_TOP_SPEF_slow ?= $(TOP_VIEW_DIR)/bdm_top_slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP_VIEW_DIR)/bdm_top_fast.spef
FLAT_LANE_SPEF_slow ?= $(LANE_VIEW_DIR)/bdm_lane_slow.spef
FLAT_LANE_SPEF_fast ?= $(LANE_VIEW_DIR)/bdm_lane_fast.spef
OWN_FLAT_CHECKS = $(addprefix own-flat-,$(GRADES))
.PHONY: $(OWN_FLAT_CHECKS)
own-flat:
	@failed=0; \
	for check in $(OWN_FLAT_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; \
	exit $$failed

FLAT_NAME ?= flat
FLAT_SETUP_LIMIT ?= 0
$(OWN_FLAT_CHECKS): own-flat-%: own-views
	@mkdir -p $(OWN_DIR)/$(FLAT_NAME)_$*
	@failed=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES), \
	( CORE_PERIOD=$(GRADE_PERIOD_$*) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=$(FLAT_SDC_DIR)/bdm_top.$(mode).$(corner).$*.sdc \
	  FLAT_LIBS="$(OWN_LIBS_$(corner))" FLAT_TREE=$(OWN_TREE) FLAT_REPORT_DIR=$(OWN_DIR)/$(FLAT_NAME)_$* FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(corner)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(corner)) \
	  $(call own_session,scripts/flat_timing.tcl,$(OWN_DIR)/$(FLAT_NAME)_$*.$(mode).$(corner).log) ) || failed=1;)) \
	exit $$failed

# timing with the metal fill
# the sign-off extraction reads no fill shapes (every net of the lane had the same capacitance with and
# without its fill), so the fill is counted by an extraction that takes it as grounded metal, and the
# flat timing runs again on those parasitics with each grade's setup target of the release.
FILL_SPEF_DIR = $(OWN_DIR)/fill_parasitics
FILL_SETUP_LIMIT_140 = 0.15
FILL_SETUP_LIMIT_150 = 0.05
OWN_FILL_CHECKS = $(addprefix own-fill-timing-,$(GRADES))
.PHONY: own-fill-parasitics own-fill-timing $(OWN_FILL_CHECKS)
own-fill-parasitics:
	mkdir -p $(FILL_SPEF_DIR)
	EXTRACT_FILL=1 EXTRACT_DEF=$(LANE_FINAL_DIR)/bdm_lane.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	EXTRACT_RULES=$(LANE_RULES) EXTRACT_NAME=bdm_lane EXTRACT_DIR=$(FILL_SPEF_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(FILL_SPEF_DIR)/bdm_lane.log 2>&1 \
	  || { tail -5 $(FILL_SPEF_DIR)/bdm_lane.log; exit 1; }
	EXTRACT_FILL=1 EXTRACT_DEF=$(TOP_DIR)/final/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(FILL_SPEF_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/handoff_parasitics.tcl > $(FILL_SPEF_DIR)/bdm_top.log 2>&1 \
	  || { tail -5 $(FILL_SPEF_DIR)/bdm_top.log; exit 1; }
	grep -h 'fill shapes' $(FILL_SPEF_DIR)/bdm_lane.log $(FILL_SPEF_DIR)/bdm_top.log

own-fill-timing:
	@failed=0; \
	for check in $(OWN_FILL_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; \
	exit $$failed

$(OWN_FILL_CHECKS): own-fill-timing-%: own-fill-parasitics
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flat-$* FLAT_NAME=fill_flat \
	  FLAT_SETUP_LIMIT=$(FILL_SETUP_LIMIT_$*) $(foreach corner,slow fast, \
	  FLAT_TOP_SPEF_$(corner)=$(FILL_SPEF_DIR)/bdm_top_$(corner).spef FLAT_LANE_SPEF_$(corner)=$(FILL_SPEF_DIR)/bdm_lane_$(corner).spef)

# hold-buffer area of each level, with the buffers counted by the pins that they delay
# the area limits are release 1.2's targets. The standard-cell area, spares left out, is held by the
# spare check.
HOLD_LANE_AREA_LIMIT ?= 6350
HOLD_LANE_LIBS ?= $(call corner_libs,$(LANE_MACROS),fast_1p32V_m40C,fast_1p32V_m55C)
HOLD_TOP_LIBS ?= $(call TOP_CORNER_LIBS,fast,fast_1p32V_m40C,fast_1p32V_m55C)
HOLD_TOP_AREA_LIMIT ?= 6700
own-hold:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	( HOLD_LEVEL=bdm_lane HOLD_ODB=$(LANE_ODB) HOLD_LIBS="$(HOLD_LANE_LIBS)" HOLD_SDC=$(CURDIR)/flow/bdm_lane.flow.sdc \
	  HOLD_AREA_LIMIT=$(HOLD_LANE_AREA_LIMIT) \
	  $(call own_session,scripts/hold_buffers.tcl,$(OWN_DIR)/hold_buffers.bdm_lane.log) ) || failed=1; \
	( HOLD_LEVEL=bdm_top HOLD_ODB=$(TOP_ODB) HOLD_LIBS="$(HOLD_TOP_LIBS)" HOLD_SDC=$(CURDIR)/flow/bdm_top.flow.sdc \
	  HOLD_AREA_LIMIT=$(HOLD_TOP_AREA_LIMIT) \
	  $(call own_session,scripts/hold_buffers.tcl,$(OWN_DIR)/hold_buffers.bdm_top.log) ) || failed=1; \
	exit $$failed

# lane utilization, channels between lanes and TopMetal2 spacing, from the floorplan check
own-floorplan:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	( CHECK_LEVEL=bdm_lane CHECK_ODB=$(LANE_ODB) CHECK_CHAINS=$(CHAINS) LANE_SEGMENT=0 \
	  $(call own_session,scripts/check_floorplan.tcl,$(OWN_DIR)/floorplan.bdm_lane.log) ) || failed=1; \
	( CHECK_LEVEL=bdm_top CHECK_ODB=$(TOP_ODB) CHECK_CHAINS=$(CHAINS) LANE_SEGMENT=$(lane_segment) \
	  $(call own_session,scripts/check_floorplan.tcl,$(OWN_DIR)/floorplan.bdm_top.log) ) || failed=1; \
	exit $$failed

# activity of the workload window and of one mbist run, from the RTL testbench at each grade's clock
# each window is the difference of two runs that stop at its edges. One model serves both grades.
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS ?= tests/scan/sg13g2_slgcp_1.v tests/scan/sg13g2_tie.v
ACTIVITY_DIR = $(OWN_DIR)/activity
ACTIVITY_SOURCES = \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(ALL_MACROS),$(SRAM_MODEL_DIR)/$(m).v) \
  $(CELL_MODELS) $(TOP_RTL) \
  tb/bdm_tb_pkg.sv tb/bdm_tb_apb.sv tb/bdm_tb_tap.sv tb/bdm_tb_stream.sv tb/bdm_tb_source.sv \
  tb/bdm_tb_checker.sv tb/bdm_tb.sv scripts/activity_dump.sv
OWN_ACTIVITY_RUNS = $(addprefix own-activity-,$(GRADES))
.PHONY: $(OWN_ACTIVITY_RUNS)
own-activity: $(OWN_ACTIVITY_RUNS)

$(ACTIVITY_DIR)/activity: $(ACTIVITY_SOURCES)
	mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --trace-saif --trace-underscore --trace-max-array 4096 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module activity_dump -Mdir $(ACTIVITY_DIR) -o activity -j $(OWN_THREADS) \
	  $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/build.log 2>&1

# $(call activity_run,GRADE)
activity_run = $(ACTIVITY_DIR)/activity +seed=1 +period_ns=$(GRADE_PERIOD_$(1))
$(OWN_ACTIVITY_RUNS): own-activity-%: $(ACTIVITY_DIR)/activity
	mkdir -p $(OWN_DIR)/activity_$*
	$(call activity_run,$*) +test=workload +activity=$(OWN_DIR)/activity_$*/whole.saif +stop=1000000000 > $(OWN_DIR)/activity_$*/whole.log
	grep -q '^BENCH PASS' $(OWN_DIR)/activity_$*/whole.log
	start=$$(awk '/^FIGURE workload_start_ns/ {print $$3}' $(OWN_DIR)/activity_$*/whole.log); \
	end=$$(awk '/^FIGURE workload_end_ns/ {print $$3}' $(OWN_DIR)/activity_$*/whole.log); \
	test -n "$$start" -a -n "$$end" && \
	$(call activity_run,$*) +test=workload +activity=$(OWN_DIR)/activity_$*/workload_start.saif +stop=$$start \
	  > $(OWN_DIR)/activity_$*/workload_start.log && \
	$(call activity_run,$*) +test=workload +activity=$(OWN_DIR)/activity_$*/workload_end.saif +stop=$$end \
	  > $(OWN_DIR)/activity_$*/workload_end.log
	$(call activity_run,$*) +test=mbist +activity=$(OWN_DIR)/activity_$*/mbist_start.saif +stop=mbist_start \
	  > $(OWN_DIR)/activity_$*/mbist_start.log
	$(call activity_run,$*) +test=mbist +activity=$(OWN_DIR)/activity_$*/mbist_end.saif +stop=mbist_end \
	  > $(OWN_DIR)/activity_$*/mbist_end.log
	grep -h '^ACTIVITY' $(OWN_DIR)/activity_$*/*_start.log $(OWN_DIR)/activity_$*/*_end.log

# static drop at 1.25 times the larger power, the lane first because the top takes its power. Each grade
# runs at its own clock and activity, with the same limit shares.
IR_SCOPE = activity_dump/bench/dut
# $(call ir_settings,GRADE)
ir_settings = CORE_PERIOD=$(GRADE_PERIOD_$(1)) IR_LIBS="$(OWN_LIBS_typ)" IR_VOLTS=1.2 IR_SCALE=1.25 IR_SOURCE_PITCH=50 \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  IR_WORKLOAD="$(OWN_DIR)/activity_$(1)/workload_start.saif $(OWN_DIR)/activity_$(1)/workload_end.saif" \
  IR_MBIST="$(OWN_DIR)/activity_$(1)/mbist_start.saif $(OWN_DIR)/activity_$(1)/mbist_end.saif" \
  IR_POWER_FILE=$(OWN_DIR)/ir_$(1)/bdm_lane.power
OWN_IR_CHECKS = $(addprefix own-ir-,$(GRADES))
.PHONY: $(OWN_IR_CHECKS)
own-ir:
	@failed=0; \
	for check in $(OWN_IR_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; \
	exit $$failed

$(OWN_IR_CHECKS): own-ir-%: own-activity-%
	mkdir -p $(OWN_DIR)/ir_$*
	rm -f $(OWN_DIR)/ir_$*/bdm_lane.power
	@failed=0; \
	( $(call ir_settings,$*) IR_LEVEL=bdm_lane IR_ODB=$(LANE_ODB) IR_SDC=$(CURDIR)/flow/bdm_lane.func.sdc \
	  IR_LIMIT_PCT=0.6 IR_SCOPES="$(foreach lane,0 1 2 3,$(IR_SCOPE)/u_lane$(lane))" IR_REPORT_DIR=$(OWN_DIR)/ir_$*/bdm_lane \
	  $(call own_session,scripts/ir_drop.tcl,$(OWN_DIR)/ir_$*/bdm_lane.log) ) || failed=1; \
	( $(call ir_settings,$*) IR_LEVEL=bdm_top IR_ODB=$(TOP_ODB) IR_SDC=$(CURDIR)/flow/bdm_top.func.sdc \
	  IR_LIMIT_PCT=1.0 IR_SCOPES=$(IR_SCOPE) IR_REPORT_DIR=$(OWN_DIR)/ir_$*/bdm_top \
	  $(call own_session,scripts/ir_drop.tcl,$(OWN_DIR)/ir_$*/bdm_top.log) ) || failed=1; \
	exit $$failed

# current density of both levels at the 150 MHz grade, in the IR session's case
# the lane runs first, fed at the top's joints over it, and gives each joint its share of the lane's
# current. The top then draws each lane's current at its joints in those shares.
EM_GRADE = 150
EM_DIR = $(OWN_DIR)/em_$(EM_GRADE)
EM_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
em_settings = $(call ir_settings,$(EM_GRADE)) IR_POWER_FILE=$(EM_DIR)/bdm_lane.power EM_JOINTS=$(EM_DIR)/joints.txt \
  EM_SHARES=$(EM_DIR)/shares.txt
.PHONY: em-currents own-em own-em-fail
em-currents: own-activity-$(EM_GRADE)
	@mkdir -p $(EM_DIR)
	@rm -f $(EM_DIR)/currents.done $(EM_DIR)/bdm_lane.power $(EM_DIR)/shares.txt
	@( JOINTS_ODB=$(TOP_ODB) JOINTS_FILE=$(EM_DIR)/joints.txt \
	  $(call own_session,scripts/lane_joints.tcl,$(EM_DIR)/joints.log) ) && \
	( $(em_settings) IR_LEVEL=bdm_lane IR_ODB=$(LANE_ODB) IR_SDC=$(CURDIR)/flow/bdm_lane.func.sdc \
	  IR_SCOPES="$(foreach lane,0 1 2 3,$(IR_SCOPE)/u_lane$(lane))" IR_REPORT_DIR=$(EM_DIR)/bdm_lane \
	  $(call own_session,scripts/current_density.tcl,$(EM_DIR)/bdm_lane.log) ) && \
	$(PYTHON) scripts/current_density.py shares --runs $(EM_DIR)/bdm_lane/runs.txt --joints $(EM_DIR)/joints.txt \
	  --lef $(EM_LEF) --out $(EM_DIR)/shares.txt && \
	( $(em_settings) IR_LEVEL=bdm_top IR_ODB=$(TOP_ODB) IR_SDC=$(CURDIR)/flow/bdm_top.func.sdc \
	  IR_SCOPES=$(IR_SCOPE) IR_REPORT_DIR=$(EM_DIR)/bdm_top \
	  $(call own_session,scripts/current_density.tcl,$(EM_DIR)/bdm_top.log) ) && \
	( $(em_settings) CLOCK_LEVEL=bdm_lane CLOCK_ODB=$(LANE_ODB) CLOCK_LIBS="$(LANE_SLOW_LIBS)" \
	  CLOCK_SPEF=$(FLAT_LANE_SPEF_slow) CLOCK_SDC=$(CURDIR)/flow/bdm_lane.func.sdc CLOCK_REPORT=$(EM_DIR)/bdm_lane.clocks.txt \
	  $(call own_session,scripts/clock_current.tcl,$(EM_DIR)/bdm_lane.clocks.log) ) && \
	( $(em_settings) CLOCK_LEVEL=bdm_top CLOCK_ODB=$(TOP_ODB) CLOCK_LIBS="$(TOP_SLOW_LIBS)" \
	  CLOCK_SPEF=$(FLAT_TOP_SPEF_slow) CLOCK_SDC=$(CURDIR)/flow/bdm_top.func.sdc CLOCK_REPORT=$(EM_DIR)/bdm_top.clocks.txt \
	  $(call own_session,scripts/clock_current.tcl,$(EM_DIR)/bdm_top.clocks.log) ) && \
	touch $(EM_DIR)/currents.done

# $(call em_check,LEVEL,LEF,REPORT)
em_check = $(PYTHON) scripts/current_density.py check --level $(1) --lef $(2) --runs $(EM_DIR)/$(1)/runs.txt \
  --geometry $(EM_DIR)/$(1)/geometry.txt --clocks $(EM_DIR)/$(1).clocks.txt --joints $(EM_DIR)/joints.txt --report $(3) \
  $(if $(filter bdm_top,$(1)),--lane-runs $(EM_DIR)/bdm_lane/runs.txt)
own-em: em-currents
	@failed=0; \
	$(call em_check,bdm_lane,$(EM_LEF),$(EM_DIR)/bdm_lane.txt) || failed=1; \
	$(call em_check,bdm_top,$(EM_LEF),$(EM_DIR)/bdm_top.txt) || failed=1; \
	exit $$failed

# the check seen to fail: every limit of a copy of the LEF scaled down, on the currents that own-em wrote,
# must fail both levels on segments over their limits and on nothing else
EM_FAIL_SCALE = 0.1
EM_FAIL_DIR = $(EM_DIR)/fail
own-em-fail:
	@test -f $(EM_DIR)/currents.done || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) em-currents
	@mkdir -p $(EM_FAIL_DIR)
	@awk '/^ *DCCURRENTDENSITY AVERAGE / {$$3 = $$3 * $(EM_FAIL_SCALE)} {print}' $(EM_LEF) > $(EM_FAIL_DIR)/scaled.lef
	@failed=0; \
	for level in bdm_lane bdm_top; do \
	  case $$level in \
	    bdm_lane) $(call em_check,bdm_lane,$(EM_FAIL_DIR)/scaled.lef,$(EM_FAIL_DIR)/bdm_lane.txt) > $(EM_FAIL_DIR)/bdm_lane.log;; \
	    bdm_top) $(call em_check,bdm_top,$(EM_FAIL_DIR)/scaled.lef,$(EM_FAIL_DIR)/bdm_top.txt) > $(EM_FAIL_DIR)/bdm_top.log;; \
	  esac; status=$$?; \
	  over=$$(sed -n "s/^FAIL  em\/$$level  *\([0-9]*\) segments, vias and clock nets over their limits.*/\1/p" $(EM_FAIL_DIR)/$$level.log); \
	  if [ $$status -ne 0 ] && [ -n "$$over" ] && [ "$$over" -gt 0 ] && [ $$(grep -c '^FAIL' $(EM_FAIL_DIR)/$$level.log) -eq 1 ]; then \
	    echo "PASS  em-fail/$$level        $$over over their limits with the LEF's limits times $(EM_FAIL_SCALE), as it must"; \
	  else \
	    echo "FAIL  em-fail/$$level        status $$status, the check did not fail on segments over their limits:"; \
	    grep '^FAIL' $(EM_FAIL_DIR)/$$level.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# boundary timing of each grade, from flow/boundary.mk
OWN_BOUNDARY_CHECKS = $(addprefix own-boundary-,$(GRADES))
.PHONY: $(OWN_BOUNDARY_CHECKS)
$(OWN_BOUNDARY_CHECKS): own-boundary-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-boundary GRADE_PERIOD=$(GRADE_PERIOD_$*)

# clock arrival at the lane pins, memories and port registers of the routed top, for the
# integration notes; one session a corner, on each grade's hand-off constraints
OWN_LATENCY_CHECKS = $(addprefix own-latency-,$(GRADES))
.PHONY: $(OWN_LATENCY_CHECKS)
own-latency:
	@failed=0; \
	for check in $(OWN_LATENCY_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; \
	exit $$failed

$(OWN_LATENCY_CHECKS): own-latency-%:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	( LATENCY_CORNER=slow LATENCY_LIBS="$(call TOP_CORNER_LIBS,slow,slow_1p08V_125C,slow_1p08V_125C)" \
	  LATENCY_NETLIST=$(TOP_DIR)/final/bdm_top.v LATENCY_SPEF=$(TOP_DIR)/final/bdm_top_slow.spef \
	  LATENCY_SDC=$(TOP_DIR)/final/bdm_top.func.slow.$*.sdc LATENCY_REPORT=$(OWN_DIR)/clock_latency_$*.slow.txt \
	  $(call own_session,scripts/clock_latency.tcl,$(OWN_DIR)/clock_latency_$*.slow.log) ) || failed=1; \
	( LATENCY_CORNER=fast LATENCY_LIBS="$(call TOP_CORNER_LIBS,fast,fast_1p32V_m40C,fast_1p32V_m55C)" \
	  LATENCY_NETLIST=$(TOP_DIR)/final/bdm_top.v LATENCY_SPEF=$(TOP_DIR)/final/bdm_top_fast.spef \
	  LATENCY_SDC=$(TOP_DIR)/final/bdm_top.func.fast.$*.sdc LATENCY_REPORT=$(OWN_DIR)/clock_latency_$*.fast.txt \
	  $(call own_session,scripts/clock_latency.tcl,$(OWN_DIR)/clock_latency_$*.fast.log) ) || failed=1; \
	cat $(OWN_DIR)/clock_latency_$*.slow.txt $(OWN_DIR)/clock_latency_$*.fast.txt; \
	exit $$failed

# register and clock power per register group, from each level's sign-off power report and a trace
# of the RTL workload
POWER_DIR = $(OWN_DIR)/power
POWER_TRACE = $(POWER_DIR)/workload.vcd
power-groups:
	mkdir -p $(POWER_DIR)/model
	verilator --binary --timing --trace --trace-underscore --trace-max-array 4096 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module activity_dump -Mdir $(POWER_DIR)/model -o activity -j $(OWN_THREADS) \
	  $(ACTIVITY_SOURCES) > $(POWER_DIR)/build.log 2>&1
	start=$$($(PYTHON) -c "import json; print(json.load(open('$(BUILD_DIR)/signoff/bdm_top/report.json'))['figures']['bench_workload_start_ns'])"); \
	end=$$($(PYTHON) -c "import json; print(json.load(open('$(BUILD_DIR)/signoff/bdm_top/report.json'))['figures']['bench_workload_end_ns'])"); \
	$(POWER_DIR)/model/activity +seed=1 +period_ns=7.142 +test=workload +activity=$(POWER_TRACE) +stop=$$end > $(POWER_DIR)/run.log && \
	for level in bdm_lane bdm_top; do \
	  clock=$$($(PYTHON) -c "import json; print(json.load(open('$(BUILD_DIR)/signoff/'+'$$level'+'/report.json'))['figures']['clock_power_mw'])") && \
	  scope=activity_dump.bench.dut; if [ $$level = bdm_lane ]; then scope=$$scope.u_lane0; fi; \
	  $(PYTHON) scripts/power_groups.py --instances $(BUILD_DIR)/signoff/$$level/power/instances.tsv --clock-mw $$clock \
	    --vcd $(POWER_TRACE) --scope $$scope --start-ns $$start --end-ns $$end --out $(POWER_DIR)/$$level.groups.tsv || exit 1; \
	done
	rm -f $(POWER_TRACE)
