GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

BUILD_DIR ?= $(CURDIR)/build
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# synthesis
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = mkdir -p $(2) && $(SYNTH_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
  $(GATESYN) --run-record $(2)/run.json $(CURDIR)/tools/synth.tcl $(1) $(2) $(3) $(4)

# place and route
# the stock flow makes a second netlist of its own unless the copied netlist and SDC are marked old.
# $(call orfs,LEVEL,TARGETS)
orfs_results = $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(1)/base
orfs = mkdir -p $(call orfs_results,$(1)) && \
  cp $(BUILD_DIR)/$(1)/synth/synth.v $(call orfs_results,$(1))/1_2_yosys.v && \
  cp $(CURDIR)/flow/$(1).func.sdc $(call orfs_results,$(1))/1_2_yosys.sdc && \
  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
    WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc \
    $(addprefix $(call orfs_results,$(1))/,$(2))

# $(call orfs_variant,LEVEL,VARIANT,TARGETS) runs stock targets on a variant whose database a script wrote
orfs_variant = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
    WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(2) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) $(3)

# layout sessions of the project's own scripts
# $(call layout_session,SCRIPT,LOG) keeps the script's exit status and shows its verdict lines.
layout_session = $(LAYPNR) -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)|check:|^Error' $(2); exit $$status

# $(call layout_netlist,ODB,VERILOG)
layout_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && $(LAYPNR) -exit $(2).tcl > $(2).log 2>&1

# equivalence
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,CLOCKS,SOURCES)
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) EQCHECK_THREADS=4 \
  $(CURDIR)/tools/eqcheck.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
