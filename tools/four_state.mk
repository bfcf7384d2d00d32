# four-state run of bdm_top from an unknown start
# make -f tools/four_state.mk four-state [FOUR_STATE_SEED=N]

POPPY ?= poppy
BUILD_DIR ?= $(CURDIR)/build
FOUR_STATE_DIR ?= $(BUILD_DIR)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 4
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

four_state_sources = \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  tests/four_state/sg13g2_slgcp_1.v \
  tests/scan/sg13g2_tie.v \
  $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  tests/four_state/bdm_four_state_tb.sv

# poppy exits 1 on $error, and the run passes only with its verdict line as well
.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(four_state_sources) > $(FOUR_STATE_DIR)/files.f
	$(POPPY) sim -f $(FOUR_STATE_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps \
	  --top bdm_four_state_tb --seed $(FOUR_STATE_SEED) --threads $(FOUR_STATE_THREADS) \
	  --build-threads $(FOUR_STATE_THREADS) > $(FOUR_STATE_DIR)/run.log 2>&1; \
	status=$$?; grep -E 'FOUR STATE|rror' $(FOUR_STATE_DIR)/run.log | head -40; \
	[ $$status -eq 0 ] && grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/run.log

# the same design with every reset low from time 0
# make -f tools/four_state.mk four-state-zero [FOUR_STATE_SEED=N]
FOUR_STATE_ZERO_DIR ?= $(FOUR_STATE_DIR)/zero
four_state_zero_sources = $(filter-out tests/four_state/bdm_four_state_tb.sv,$(four_state_sources)) \
  tests/four_state/bdm_four_state_zero_tb.sv

.PHONY: four-state-zero
four-state-zero:
	mkdir -p $(FOUR_STATE_ZERO_DIR)
	printf '%s\n' $(four_state_zero_sources) > $(FOUR_STATE_ZERO_DIR)/files.f
	$(POPPY) sim -f $(FOUR_STATE_ZERO_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps \
	  --top bdm_four_state_zero_tb --seed $(FOUR_STATE_SEED) --threads $(FOUR_STATE_THREADS) \
	  --build-threads $(FOUR_STATE_THREADS) > $(FOUR_STATE_ZERO_DIR)/run.log 2>&1; \
	status=$$?; grep -E 'FOUR STATE|rror' $(FOUR_STATE_ZERO_DIR)/run.log | head -40; \
	[ $$status -eq 0 ] && grep -q '^FOUR STATE ZERO PASS' $(FOUR_STATE_ZERO_DIR)/run.log
