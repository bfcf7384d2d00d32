# MBIST and TAP on the netlists of both levels
# make -f tools/gate_sim.mk gate-sim [GATE_FAULT=N] [GATE_SEED=N] [GATE_INIT=0|1|2] [GATE_PLUSARGS=...] [GATE_TOP_NETLIST=FILE] [GATE_LANE_NETLIST=FILE]

.DEFAULT_GOAL := gate-sim

include tools/scan.mk

GATE_DIR ?= $(BUILD_DIR)/gate_sim
GATE_THREADS ?= 4
GATE_SEED ?= 1
GATE_INIT ?= 2
GATE_FAULT ?= 8
GATE_TIMEOUT ?= 600
GATE_PLUSARGS ?=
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
  tests/gate/bdm_gate_tb.sv

$(GATE_DIR)/bdm_top_placed.v: $(call orfs_results,bdm_top)/3_place.odb
	mkdir -p $(GATE_DIR)
	$(call layout_netlist,$<,$@)

# the model is rebuilt whenever another netlist is named, even an older one
$(GATE_DIR)/netlists.txt: $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST) FORCE
	mkdir -p $(GATE_DIR)
	sha256sum $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_DIR)/model/bdm_gate_tb: $(gate_sources) $(GATE_DIR)/netlists.txt
	mkdir -p $(GATE_DIR)/model
	$(VERILATOR) --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL \
	  --top-module bdm_gate_tb --Mdir $(GATE_DIR)/model -o bdm_gate_tb $(gate_sources) \
	  > $(GATE_DIR)/model/build.log 2>&1 || { tail -20 $(GATE_DIR)/model/build.log; exit 1; }

# $(call gate_run,NAME,PLUSARGS)
gate_run = timeout $(GATE_TIMEOUT) $(GATE_DIR)/model/bdm_gate_tb +verilator+rand+reset+$(GATE_INIT) +verilator+seed+$(GATE_SEED) $(2) \
    > $(GATE_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(GATE MBIST|ERROR|IDCODE|BYPASS|MBIST|core ready|stuck|expected)' $(GATE_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^GATE MBIST PASS' $(GATE_DIR)/$(1).log

.PHONY: gate-sim gate-mbist gate-mbist-fault FORCE
gate-sim: gate-mbist gate-mbist-fault

gate-mbist: $(GATE_DIR)/model/bdm_gate_tb
	$(call gate_run,mbist,$(GATE_PLUSARGS))

gate-mbist-fault: $(GATE_DIR)/model/bdm_gate_tb
	$(call gate_run,mbist_fault_$(GATE_FAULT),+fault=$(GATE_FAULT) $(GATE_PLUSARGS))
