# spare-cell groups of both levels; included after flow/stages.mk and flow/own_checks.mk

SPARES_DIR ?= $(BUILD_DIR)/own/spares
SPARES_STAGE ?= 6_final
# release 1.3 lets the standard-cell area grow by 2% for the repair at the 150 MHz clock
SPARES_AREA_LIMIT_bdm_lane = 371200
SPARES_AREA_LIMIT_bdm_top = 427500
spares_results = $(call orfs_results,$(1))

.PHONY: own-spares own-spares-fail

# each level on its placed database, then on the SPARES_STAGE database, which must hold every spare cell
# of the placed one in the same place and master
# $(call spares_check,LEVEL,STAGE,LOG,EXTRA SETTINGS)
spares_check = SPARES_LEVEL=$(1) SPARES_DB=$(call spares_results,$(1))/$(2).odb \
  SPARES_AREA_LIMIT=$(SPARES_AREA_LIMIT_$(1)) $(4) \
  $(call own_session,scripts/check_spares.tcl,$(3))
own-spares:
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	$(foreach level,bdm_lane bdm_top, \
	( $(call spares_check,$(level),3_place,$(SPARES_DIR)/$(level).3_place.log,SPARES_LIST=$(SPARES_DIR)/$(level).placed.txt) ) || failed=1; \
	$(if $(filter-out 3_place,$(SPARES_STAGE)), \
	( $(call spares_check,$(level),$(SPARES_STAGE),$(SPARES_DIR)/$(level).$(SPARES_STAGE).log,SPARES_START=$(SPARES_DIR)/$(level).placed.txt) ) || failed=1;)) \
	exit $$failed

# the check seen to fail: a copy of one level's database without the first group that alone covers
# some register must fail on coverage
SPARES_FAIL_LEVEL ?= bdm_lane
SPARES_FAIL_DIR = $(SPARES_DIR)/fail
own-spares-fail:
	@mkdir -p $(SPARES_FAIL_DIR)
	@( $(call spares_check,$(SPARES_FAIL_LEVEL),$(SPARES_STAGE),$(SPARES_FAIL_DIR)/intact.log) ) || true
	@group=$$(sed -n 's/^note  sole cover: .*, first \(spare_g[0-9]*\) .*/\1/p' $(SPARES_FAIL_DIR)/intact.log); \
	if [ -z "$$group" ]; then echo "FAIL  spares-fail    no group alone covers a register, so none was removed"; exit 1; fi; \
	printf '%s\n' 'read_db $$::env(SPARES_FROM)' \
	  'set pattern "$$::env(SPARES_GROUP)_*"' \
	  'foreach net [[ord::get_db_block] getNets] {' \
	  '  if {[string match $$pattern [$$net getName]]} {' \
	  '    $$net setDoNotTouch 0' \
	  '  }' \
	  '}' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match $$pattern [$$inst getName]]} {' \
	  '    $$inst setDoNotTouch 0' \
	  '    odb::dbInst_destroy $$inst' \
	  '  }' \
	  '}' \
	  'write_db $$::env(SPARES_TO)' > $(SPARES_FAIL_DIR)/remove.tcl; \
	( SPARES_FROM=$(call spares_results,$(SPARES_FAIL_LEVEL))/$(SPARES_STAGE).odb SPARES_GROUP=$$group \
	  SPARES_TO=$(SPARES_FAIL_DIR)/$(SPARES_FAIL_LEVEL).odb \
	  $(call own_session,$(SPARES_FAIL_DIR)/remove.tcl,$(SPARES_FAIL_DIR)/remove.log) ) || exit 1; \
	echo "note  $$group removed from a copy of $(SPARES_FAIL_LEVEL) $(SPARES_STAGE)"; \
	( SPARES_LEVEL=$(SPARES_FAIL_LEVEL) SPARES_DB=$(SPARES_FAIL_DIR)/$(SPARES_FAIL_LEVEL).odb \
	  SPARES_AREA_LIMIT=$(SPARES_AREA_LIMIT_$(SPARES_FAIL_LEVEL)) \
	  $(call own_session,scripts/check_spares.tcl,$(SPARES_FAIL_DIR)/removed.log) ); status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  coverage' $(SPARES_FAIL_DIR)/removed.log; then \
	  echo "PASS  spares-fail    the check failed on coverage without $$group, as it must"; \
	else \
	  echo "FAIL  spares-fail    the check did not fail on coverage without $$group"; exit 1; \
	fi
