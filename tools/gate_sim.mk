# MBIST and TAP on the netlists of both levels
# make -f tools/gate_sim.mk gate-sim [GATE_FAULT=N] [GATE_SEED=N] [GATE_INIT=0|1|2] [GATE_PERIOD=NS] [GATE_PLUSARGS=...] [GATE_TOP_NETLIST=FILE] [GATE_LANE_NETLIST=FILE] [GATE_BENCH=FILE]

.DEFAULT_GOAL := gate-sim

include tools/scan.mk

GATE_DIR ?= $(BUILD_DIR)/gate_sim

# the core clock is a plusarg of the runs, so runs at each grade's clock can share one model
GATE_MODEL_DIR ?= $(GATE_DIR)
GATE_PERIOD ?= 7.142

GATE_THREADS ?= 4
GATE_SEED ?= 1
GATE_INIT ?= 2
GATE_FAULT ?= 8
GATE_TIMEOUT ?= 600
GATE_PLUSARGS ?=
GATE_BENCH ?= tests/gate/bdm_gate_tb.sv
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the routed top once its views exist, else the placed top
GATE_LANE_NETLIST ?= $(BUILD_DIR)/bdm_lane/final/views/bdm_lane.v
GATE_TOP_ROUTED = $(BUILD_DIR)/bdm_top/final/bdm_top.v
GATE_TOP_NETLIST ?= $(if $(wildcard $(GATE_TOP_ROUTED)),$(GATE_TOP_ROUTED),$(GATE_DIR)/bdm_top_placed.v)

gate_sources = \
  $(SCAN_DIR)/cells.v \
  tests/scan/sg13g2_slgcp_1.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(GATE_LANE_NETLIST) \
  $(GATE_TOP_NETLIST) \
  $(GATE_BENCH)

$(GATE_DIR)/bdm_top_placed.v: $(call orfs_results,bdm_top)/3_place.odb
	mkdir -p $(GATE_DIR)
	$(call layout_netlist,$<,$@)

# the model is rebuilt whenever another netlist is named, even an older one
$(GATE_MODEL_DIR)/netlists.txt: $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST) FORCE
	mkdir -p $(GATE_MODEL_DIR)
	sha256sum $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_MODEL_DIR)/model/bdm_gate_tb: $(gate_sources) $(GATE_MODEL_DIR)/netlists.txt
	mkdir -p $(GATE_MODEL_DIR)/model
	$(VERILATOR) --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL \
	  --top-module bdm_gate_tb --Mdir $(GATE_MODEL_DIR)/model -o bdm_gate_tb $(gate_sources) \
	  > $(GATE_MODEL_DIR)/model/build.log 2>&1 || { tail -20 $(GATE_MODEL_DIR)/model/build.log; exit 1; }

# $(call gate_run,NAME,PLUSARGS)
gate_run = mkdir -p $(GATE_DIR); \
  timeout $(GATE_TIMEOUT) $(GATE_MODEL_DIR)/model/bdm_gate_tb +verilator+rand+reset+$(GATE_INIT) +verilator+seed+$(GATE_SEED) \
    +period_ns=$(GATE_PERIOD) $(2) > $(GATE_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(GATE MBIST|ERROR|IDCODE|BYPASS|MBIST|core ready|stuck|expected|clk period)' $(GATE_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^GATE MBIST PASS' $(GATE_DIR)/$(1).log

.PHONY: gate-sim gate-mbist gate-mbist-fault FORCE
gate-sim: gate-mbist gate-mbist-fault

gate-mbist: $(GATE_MODEL_DIR)/model/bdm_gate_tb
	$(call gate_run,mbist,$(GATE_PLUSARGS))

gate-mbist-fault: $(GATE_MODEL_DIR)/model/bdm_gate_tb
	$(call gate_run,mbist_fault_$(GATE_FAULT),+fault=$(GATE_FAULT) $(GATE_PLUSARGS))

# locked bench on the netlists of both levels from a random start
# make -f tools/gate_sim.mk gate-random [GATE_SEEDS="1 2 3 4"] [GATE_RANDOM_TESTS="apb_map tap reset_min"] [GATE_RANDOM_STAGE=synth|final]
GATE_SEEDS ?= 1 2 3 4
GATE_RANDOM_TESTS ?= apb_map tap reset_min
GATE_RANDOM_STAGE ?= synth
GATE_RANDOM_TIMEOUT ?= 900
GATE_RANDOM_DIR ?= $(BUILD_DIR)/gate_random/$(GATE_RANDOM_STAGE)

ifeq ($(GATE_RANDOM_STAGE),final)
GATE_RANDOM_LANE_NETLIST ?= $(BUILD_DIR)/bdm_lane/final/views/bdm_lane.v
GATE_RANDOM_TOP_NETLIST ?= $(GATE_TOP_ROUTED)
else
GATE_RANDOM_LANE_NETLIST ?= $(BUILD_DIR)/bdm_lane/synth/synth.v
GATE_RANDOM_TOP_NETLIST ?= $(BUILD_DIR)/bdm_top/synth/synth.v
endif

gate_random_sources = \
  $(SCAN_DIR)/cells.v \
  tests/scan/sg13g2_slgcp_1.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/models/bdm_stuck_cell.sv \
  tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  $(GATE_RANDOM_LANE_NETLIST) \
  $(GATE_RANDOM_TOP_NETLIST) \
  tb/bdm_tb_pkg.sv tb/bdm_tb_apb.sv tb/bdm_tb_tap.sv tb/bdm_tb_stream.sv \
  tb/bdm_tb_source.sv tb/bdm_tb_checker.sv tb/bdm_tb.sv \
  tests/gate_random/bdm_gate_random_monitor.sv

$(GATE_RANDOM_DIR)/netlists.txt: $(GATE_RANDOM_LANE_NETLIST) $(GATE_RANDOM_TOP_NETLIST) FORCE
	mkdir -p $(GATE_RANDOM_DIR)
	sha256sum $(GATE_RANDOM_LANE_NETLIST) $(GATE_RANDOM_TOP_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_RANDOM_DIR)/model/bdm_tb: $(gate_random_sources) $(GATE_RANDOM_DIR)/netlists.txt
	mkdir -p $(GATE_RANDOM_DIR)/model
	$(VERILATOR) --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL \
	  --top-module bdm_tb --Mdir $(GATE_RANDOM_DIR)/model -o bdm_tb $(gate_random_sources) \
	  > $(GATE_RANDOM_DIR)/model/build.log 2>&1 || { tail -20 $(GATE_RANDOM_DIR)/model/build.log; exit 1; }

# flops and memory words start at a random 0 or 1 from the seed, and the bench holds every reset low from time 0
# a run passes only with exit status 0, BENCH PASS and no ERROR line
.PHONY: gate-random
gate-random: $(GATE_RANDOM_DIR)/model/bdm_tb
	@echo "netlists $(GATE_RANDOM_LANE_NETLIST) $(GATE_RANDOM_TOP_NETLIST)"
	@failed=0; runs=0; \
	for seed in $(GATE_SEEDS); do \
	  for test in $(GATE_RANDOM_TESTS); do \
	    log=$(GATE_RANDOM_DIR)/$$test.$$seed.log; \
	    start=$$(date +%s); \
	    timeout $(GATE_RANDOM_TIMEOUT) $(GATE_RANDOM_DIR)/model/bdm_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +test=$$test +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    runs=$$((runs + 1)); \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	      failed=$$((failed + 1)); result=FAIL; \
	    else \
	      result=PASS; \
	    fi; \
	    printf '%-9s seed %-4s %s (exit %s, %s, %s s)\n' $$test $$seed $$result $$status "$${verdict:-no verdict}" \
	      $$(( $$(date +%s) - start )); \
	    grep -E '^ERROR' $$log | head -5; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "GATE RANDOM PASS: $$runs runs, seeds $(GATE_SEEDS)"; \
	else \
	  echo "GATE RANDOM FAIL: $$failed of $$runs runs, seeds $(GATE_SEEDS)"; exit 1; \
	fi
