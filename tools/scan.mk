# scan shift test on the placed netlists
# make -f tools/scan.mk scan-shift-lane scan-shift [SCAN_STAGE=6_final] [SCAN_BREAK_CHAIN=N]

include tools/tools.mk

VERILATOR ?= verilator
YOSYS ?= yosys
SCAN_STAGE ?= 3_place
SCAN_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_THREADS ?= 4
SCAN_BREAK_POSITION ?= 100
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

scan_odb = $(call orfs_results,$(1))/$(SCAN_STAGE).odb
scan_chains = $(BUILD_DIR)/$(1)/scan/chains.txt

# cell models from the typical Liberty, macros as empty shells
$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"
	$(YOSYS) -q -p "read_liberty -lib $(foreach m,$(SCAN_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib); write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"

# netlists of both levels, one of them with a link cut when SCAN_BREAK_CHAIN is set
.PHONY: scan-netlists
scan-netlists:
	mkdir -p $(SCAN_DIR)
	$(call layout_netlist,$(call scan_odb,bdm_lane),$(SCAN_DIR)/bdm_lane.v)
	$(call layout_netlist,$(call scan_odb,bdm_top),$(SCAN_DIR)/bdm_top.v)
	awk '/^chain/ {printf "%x\n", $$4}' $(call scan_chains,bdm_lane) > $(SCAN_DIR)/bdm_lane.lengths
	awk '/^chain/ {printf "%x\n", $$4}' $(call scan_chains,bdm_top) > $(SCAN_DIR)/bdm_top.lengths
ifneq ($(SCAN_BREAK_CHAIN),)
	BREAK_ODB=$(call scan_odb,bdm_top) BREAK_CHAINS=$(call scan_chains,bdm_top) BREAK_CHAIN=$(SCAN_BREAK_CHAIN) \
	BREAK_POSITION=$(SCAN_BREAK_POSITION) BREAK_VERILOG=$(SCAN_DIR)/bdm_top.v \
	  $(LAYPNR) -exit tests/scan/break_link.tcl > $(SCAN_DIR)/break_link.log 2>&1
	grep 'broken link' $(SCAN_DIR)/break_link.log
endif

# $(call scan_run,NAME,DEFINES,NETLISTS,LENGTHS)
scan_run = mkdir -p $(SCAN_DIR)/$(1) && \
  $(VERILATOR) --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --timescale 1ns/1ps \
    --top-module scan_shift_tb $(2) --Mdir $(SCAN_DIR)/$(1) -o scan_shift \
    $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v tests/scan/sg13g2_slgcp_1.v $(3) tests/scan/scan_shift_tb.sv \
    > $(SCAN_DIR)/$(1)/build.log 2>&1 && \
  $(SCAN_DIR)/$(1)/scan_shift +lengths=$(4) +verilator+rand+reset+2 > $(SCAN_DIR)/$(1)/run.log 2>&1; \
  status=$$?; cat $(SCAN_DIR)/$(1)/run.log; [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/run.log

.PHONY: scan-shift-lane scan-shift
scan-shift-lane: $(SCAN_DIR)/cells.v scan-netlists
	$(call scan_run,lane,-DSCAN_LANE,$(SCAN_DIR)/bdm_lane.v,$(SCAN_DIR)/bdm_lane.lengths)

scan-shift: $(SCAN_DIR)/cells.v scan-netlists
	$(call scan_run,top,,$(SCAN_DIR)/bdm_lane.v $(SCAN_DIR)/bdm_top.v,$(SCAN_DIR)/bdm_top.lengths)
