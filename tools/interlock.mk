# configuration interlock: the testbench's interlock phases on the RTL and the routed netlists
# make -f tools/interlock.mk interlock-rtl
# make -f tools/interlock.mk interlock-gate [INTERLOCK_NETLIST=FILE]

include tools/scan.mk

.DEFAULT_GOAL := interlock-rtl

INTERLOCK_DIR ?= $(BUILD_DIR)/interlock
INTERLOCK_RUNS ?= apb_map collide dump mbist_apb
INTERLOCK_PERIODS ?= 7.142 6.666
INTERLOCK_SEED ?= 1
INTERLOCK_THREADS ?= 4
INTERLOCK_TIMEOUT ?= 1200
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

INTERLOCK_LANE_NETLIST ?= $(BUILD_DIR)/bdm_lane/final/views/bdm_lane.v
INTERLOCK_NETLIST ?= $(BUILD_DIR)/bdm_top/final/bdm_top.v

interlock_bench = $(addprefix tb/,bdm_tb_pkg.sv bdm_tb_apb.sv bdm_tb_tap.sv bdm_tb_stream.sv \
  bdm_tb_source.sv bdm_tb_checker.sv bdm_tb.sv)
interlock_monitors = tests/interlock/bdm_interlock_gap.sv tests/interlock/bdm_interlock_pins.sv
interlock_models = \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/models/bdm_stuck_cell.sv \
  tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

# $(call interlock_files,LIST,RTL_ROOT,MORE) writes the simulator's file list for the RTL below a root
interlock_files = mkdir -p $(dir $(1)) && \
  { printf '%s\n' $(interlock_models) tests/four_state/sg13g2_slgcp_1.v tests/scan/sg13g2_tie.v; \
    ls $(2)/rtl/common/*.sv $(2)/rtl/lane/*.sv $(2)/rtl/top/*.sv; printf '%s\n' $(3); } > $(1)

# $(call interlock_rtl_runs,DIR) runs each interlock run at each clock on the RTL of DIR/files.f
interlock_rtl_runs = rm -f $(1)/status.txt; \
  for period in $(INTERLOCK_PERIODS); do \
    for run in $(INTERLOCK_RUNS); do \
      start=$$(date +%s); \
      timeout $(INTERLOCK_TIMEOUT) $(POPPY) sim -f $(1)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top bdm_tb \
        --seed $(INTERLOCK_SEED) --threads $(INTERLOCK_THREADS) --build-threads $(INTERLOCK_THREADS) \
        +test=$$run +seed=$(INTERLOCK_SEED) +period_ns=$$period > $(1)/$$run.$$period.log 2>&1; \
      echo "$$run $$period exit $$? $$(( $$(date +%s) - start )) s" >> $(1)/status.txt; \
    done; \
  done

# netlists of both levels, from a random start of every flop and memory word
interlock_gate_sources = $(SCAN_DIR)/cells.v tests/scan/sg13g2_slgcp_1.v $(interlock_models) $(INTERLOCK_LANE_NETLIST)

# $(call interlock_model,DIR,TOP_NETLIST)
interlock_model = mkdir -p $(1)/model && \
  $(VERILATOR) --binary --timing --assert -j $(INTERLOCK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL -DBDM_NETLIST \
    --top-module bdm_tb --Mdir $(1)/model -o bdm_tb $(interlock_gate_sources) $(2) $(interlock_bench) $(interlock_monitors) \
    > $(1)/model/build.log 2>&1 || { tail -20 $(1)/model/build.log; exit 1; }

# $(call interlock_gate_runs,DIR)
interlock_gate_runs = rm -f $(1)/status.txt; \
  for period in $(INTERLOCK_PERIODS); do \
    for run in $(INTERLOCK_RUNS); do \
      start=$$(date +%s); \
      timeout $(INTERLOCK_TIMEOUT) $(1)/model/bdm_tb +verilator+rand+reset+2 +verilator+seed+$(INTERLOCK_SEED) \
        +test=$$run +seed=$(INTERLOCK_SEED) +period_ns=$$period > $(1)/$$run.$$period.log 2>&1; \
      echo "$$run $$period exit $$? $$(( $$(date +%s) - start )) s" >> $(1)/status.txt; \
    done; \
  done

# $(call interlock_passed,DIR) fails unless every run ended with exit 0 and BENCH PASS, printed no ERROR
# line and saw no lane configuration pin move while its lane was busy
interlock_passed = cat $(1)/status.txt; failed=0; \
  for period in $(INTERLOCK_PERIODS); do \
    for run in $(INTERLOCK_RUNS); do \
      log=$(1)/$$run.$$period.log; \
      grep -h '^interlock' $$log; \
      grep -h '^ERROR' $$log | head -5; \
      grep -q "^$$run $$period exit 0 " $(1)/status.txt || failed=1; \
      [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || failed=1; \
      ! grep -q '^ERROR' $$log || failed=1; \
      grep -q '^interlock pins: .*, 0 while the lane was busy$$' $$log || failed=1; \
    done; \
  done; \
  exit $$failed

.PHONY: interlock-rtl interlock-gate

# the RTL with the testbench's interlock phases, the gap and pin monitors and the assertions
interlock-rtl:
	@$(call interlock_files,$(INTERLOCK_DIR)/rtl/files.f,.,$(interlock_bench) $(interlock_monitors))
	@$(call interlock_rtl_runs,$(INTERLOCK_DIR)/rtl)
	@$(call interlock_passed,$(INTERLOCK_DIR)/rtl)
	@echo "INTERLOCK RTL PASS"

# the routed netlists of both levels: every run passes and no lane configuration pin moves while its lane
# is busy
$(INTERLOCK_DIR)/gate/model/bdm_tb: $(SCAN_DIR)/cells.v $(INTERLOCK_NETLIST) $(INTERLOCK_LANE_NETLIST) \
  $(interlock_bench) $(interlock_monitors)
	$(call interlock_model,$(INTERLOCK_DIR)/gate,$(INTERLOCK_NETLIST))

interlock-gate: $(INTERLOCK_DIR)/gate/model/bdm_tb
	@echo "netlists $(INTERLOCK_LANE_NETLIST) $(INTERLOCK_NETLIST)"
	@$(call interlock_gate_runs,$(INTERLOCK_DIR)/gate)
	@$(call interlock_passed,$(INTERLOCK_DIR)/gate)
	@echo "INTERLOCK GATE PASS"
