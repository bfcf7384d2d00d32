# configuration interlock of revision 3: the testbench's interlock phases on RTL and netlists, the
# change's reason on the base and revision 2, and an MBIST start against a window start in flight
# make -f tools/interlock.mk interlock-rtl interlock-reason interlock-gate-rev2 interlock-inflight
# make -f tools/interlock.mk interlock-gate [INTERLOCK_NETLIST=FILE]

include tools/scan.mk

.DEFAULT_GOAL := interlock-rtl

INTERLOCK_DIR ?= $(BUILD_DIR)/interlock
INTERLOCK_COPY = $(INTERLOCK_DIR)/copy
INTERLOCK_RUNS ?= apb_map collide dump mbist_apb
INTERLOCK_PERIODS ?= 7.142 6.666
# the runs whose phases write the configuration while a ready lane is busy; mbist_apb's writes that
# revision 3 refuses meet lanes that MBIST holds not ready, which the pin watch does not count
INTERLOCK_HAZARD_RUNS ?= apb_map collide dump
INTERLOCK_SEED ?= 1
INTERLOCK_THREADS ?= 4
INTERLOCK_TIMEOUT ?= 1200
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

INTERLOCK_LANE_NETLIST ?= $(BUILD_DIR)/bdm_lane/final/views/bdm_lane.v
INTERLOCK_REV2_NETLIST ?= $(BUILD_DIR)/eco/rev2/final/bdm_top.v
INTERLOCK_NETLIST ?= $(BUILD_DIR)/eco/rev3/final/bdm_top.v

# patched copy of the RTL, the testbench and the gate-level test
$(INTERLOCK_COPY)/patch.log: eco/revision_3.patch $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard tests/gate/*.sv)
	rm -rf $(INTERLOCK_COPY)
	mkdir -p $(INTERLOCK_COPY)/tests
	cp -r rtl tb $(INTERLOCK_COPY)/
	cp -r tests/gate $(INTERLOCK_COPY)/tests/
	patch -d $(INTERLOCK_COPY) -p1 --forward --no-backup-if-mismatch < eco/revision_3.patch > $@.new
	mv $@.new $@

interlock_bench = $(addprefix $(INTERLOCK_COPY)/tb/,bdm_tb_pkg.sv bdm_tb_apb.sv bdm_tb_tap.sv bdm_tb_stream.sv \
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

.PHONY: interlock-rtl interlock-reason interlock-gate interlock-gate-rev2 interlock-inflight

# revision 3's RTL with its testbench
interlock-rtl: $(INTERLOCK_COPY)/patch.log
	@$(call interlock_files,$(INTERLOCK_DIR)/rtl/files.f,$(INTERLOCK_COPY),$(interlock_bench) $(interlock_monitors))
	@$(call interlock_rtl_runs,$(INTERLOCK_DIR)/rtl)
	@$(call interlock_passed,$(INTERLOCK_DIR)/rtl)
	@echo "INTERLOCK RTL PASS"

# the change's reason: the same testbench on the base RTL and on revision 2's routed netlist must show a
# record that differs from the model for THRESHOLD (a missed preamble) and for LOOP
$(INTERLOCK_DIR)/base/status.txt: $(INTERLOCK_COPY)/patch.log $(interlock_monitors)
	@$(call interlock_files,$(INTERLOCK_DIR)/base/files.f,.,$(interlock_bench) $(interlock_monitors))
	@$(call interlock_rtl_runs,$(INTERLOCK_DIR)/base)

$(INTERLOCK_DIR)/rev2/model/bdm_tb: $(INTERLOCK_COPY)/patch.log $(SCAN_DIR)/cells.v $(INTERLOCK_REV2_NETLIST) \
  $(INTERLOCK_LANE_NETLIST) $(interlock_monitors)
	$(call interlock_model,$(INTERLOCK_DIR)/rev2,$(INTERLOCK_REV2_NETLIST))

$(INTERLOCK_DIR)/rev2/status.txt: $(INTERLOCK_DIR)/rev2/model/bdm_tb
	@$(call interlock_gate_runs,$(INTERLOCK_DIR)/rev2)

interlock-reason: $(INTERLOCK_DIR)/base/status.txt $(INTERLOCK_DIR)/rev2/status.txt
	cat $(INTERLOCK_DIR)/base/status.txt $(INTERLOCK_DIR)/rev2/status.txt
	python3 tests/interlock/hazard_records.py "base RTL=$(INTERLOCK_DIR)/base" \
	  "revision 2 netlist=$(INTERLOCK_DIR)/rev2" $(INTERLOCK_PERIODS)

# revision 3's routed netlist: every run passes and no lane configuration pin moves while its lane is busy
$(INTERLOCK_DIR)/rev3/model/bdm_tb: $(INTERLOCK_COPY)/patch.log $(SCAN_DIR)/cells.v $(INTERLOCK_NETLIST) \
  $(INTERLOCK_LANE_NETLIST) $(interlock_monitors)
	$(call interlock_model,$(INTERLOCK_DIR)/rev3,$(INTERLOCK_NETLIST))

interlock-gate: $(INTERLOCK_DIR)/rev3/model/bdm_tb
	@echo "netlists $(INTERLOCK_LANE_NETLIST) $(INTERLOCK_NETLIST)"
	@$(call interlock_gate_runs,$(INTERLOCK_DIR)/rev3)
	@$(call interlock_passed,$(INTERLOCK_DIR)/rev3)
	@echo "INTERLOCK GATE PASS"

# the same watch on revision 2's netlist must report in every run and fail in each run that writes the
# configuration while a ready lane is busy
interlock-gate-rev2: $(INTERLOCK_DIR)/rev2/status.txt
	@cat $(INTERLOCK_DIR)/rev2/status.txt; failed=0; \
	for period in $(INTERLOCK_PERIODS); do \
	  for run in $(INTERLOCK_RUNS); do \
	    log=$(INTERLOCK_DIR)/rev2/$$run.$$period.log; \
	    grep -h '^ERROR interlock pins' $$log | head -2; \
	    grep -h '^interlock pins' $$log; \
	    grep -q '^interlock pins: [0-9]* changes' $$log || { echo "$$log: the watch did not report"; failed=1; }; \
	    case " $(INTERLOCK_HAZARD_RUNS) " in *" $$run "*) \
	      grep -q '^ERROR interlock pins: ' $$log || { echo "$$log: no configuration pin moved while its lane was busy"; failed=1; };; \
	    esac; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "the lane pin watch fails on revision 2's netlist, as it must"

# an MBIST start from the TAP decided one to five cycles after RUN's fall, against a window start that
# the scheduler issued in RUN's last cycle
interlock_inflight_tests = $(addprefix $(INTERLOCK_COPY)/tb/,bdm_tb_pkg.sv bdm_tb_apb.sv bdm_tb_stream.sv bdm_tb_source.sv \
  bdm_tb_checker.sv) tests/interlock/bdm_mbist_inflight_tb.sv

interlock-inflight: $(INTERLOCK_COPY)/patch.log
	@$(call interlock_files,$(INTERLOCK_DIR)/inflight/files.f,$(INTERLOCK_COPY),$(interlock_inflight_tests))
	@failed=0; \
	for period in $(INTERLOCK_PERIODS); do \
	  log=$(INTERLOCK_DIR)/inflight/inflight.$$period.log; \
	  timeout $(INTERLOCK_TIMEOUT) $(POPPY) sim -f $(INTERLOCK_DIR)/inflight/files.f -DFUNCTIONAL --timescale 1ns/1ps \
	    --top bdm_mbist_inflight_tb --seed $(INTERLOCK_SEED) --threads $(INTERLOCK_THREADS) \
	    --build-threads $(INTERLOCK_THREADS) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  grep -hE '^(inflight|ERROR|MBIST INFLIGHT)' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] && grep -q '^MBIST INFLIGHT PASS' $$log || failed=1; \
	done; \
	exit $$failed
