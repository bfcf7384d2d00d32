# lane-boundary timing, flat and through the lane's timing view; included after flow/own_checks.mk,
# flow/lane_backend.mk and flow/top_backend.mk

.PHONY: own-boundary own-boundary-fail

GRADE_PERIOD ?= 6.666
BOUNDARY_DIR = $(OWN_DIR)/boundary_$(GRADE_PERIOD)
BOUNDARY_MODES = func shift capture
BOUNDARY_CORNERS = slow fast
BOUNDARY_LIMIT = 0.020
BOUNDARY_VIEW_slow ?= $(LANE_VIEW_DIR)/bdm_lane_slow.lib
BOUNDARY_VIEW_fast ?= $(LANE_VIEW_DIR)/bdm_lane_fast.lib
BOUNDARY_UNMODELED = $(CURDIR)/flow/boundary.unmodeled

# each mode and corner takes three sessions: the top on the lane's view resolves the mode's constraints
# and writes them, a flat session on them lists the worst path through every lane pin, and a session of
# the top on the view times the same paths again and compares. FILES names a function of the corner and
# STAGE that gives the netlists, parasitics and lane view of a session.
# $(call boundary_pair,MODE,CORNER,OUT_DIR,FILES,PERIOD,STAGE)
boundary_settings = BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_DIR=$(3) $(call $(4),$(2),$(6)) CORE_PERIOD=$(5) \
  BOUNDARY_SDC=$(CURDIR)/flow/bdm_top.$(1).sdc BOUNDARY_LIBS="$(OWN_LIBS_$(2))" BOUNDARY_TREE=1 BOUNDARY_LIMIT=$(BOUNDARY_LIMIT) \
  BOUNDARY_UNMODELED=$(BOUNDARY_UNMODELED)
boundary_pair = \
  ( $(boundary_settings) BOUNDARY_ROLE=constraints \
    $(call own_session,scripts/boundary_timing.tcl,$(3)/constraints.$(1).$(2).log) ) || failed=1; \
  ( $(boundary_settings) BOUNDARY_ROLE=flat $(call own_session,scripts/boundary_timing.tcl,$(3)/flat.$(1).$(2).log) ) || failed=1; \
  ( $(boundary_settings) BOUNDARY_ROLE=view $(call own_session,scripts/boundary_timing.tcl,$(3)/view.$(1).$(2).log) ) || failed=1;

# verdicts and the worst and most different paths of every session, in one report
# $(call boundary_report,OUT_DIR,PERIOD)
boundary_sessions = $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(1)/$(2).$(mode).$(corner).$(3)))
boundary_report = \
  { echo "lane boundary, clk at $(2) ns: flat slack and the slack through the lane's view (limit $(BOUNDARY_LIMIT) ns)"; \
    echo; \
    grep -h -E '^(PASS|FAIL|note) ' $(call boundary_sessions,$(1),constraints,log) $(call boundary_sessions,$(1),flat,log) \
      $(call boundary_sessions,$(1),view,log) 2>/dev/null; \
    echo; \
    printf '%-7s %-6s %-5s %-7s %-5s %-9s %7s %7s %7s  %s  %s\n' mode corner check path by state flat view diff "lane pins" "top register or port"; \
    cat $(call boundary_sessions,$(1),table,txt) 2>/dev/null; \
  } > $(1)/boundary.txt

# $(call boundary_run,OUT_DIR,FILES,PERIOD,STAGE) leaves the shell variable failed at 1 if a session failed
boundary_run = \
  mkdir -p $(1) && rm -f $(1)/constraints.* $(1)/flat.* $(1)/view.* $(1)/paths.* $(1)/table.* $(1)/boundary.txt; \
  failed=0; \
  $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(call boundary_pair,$(mode),$(corner),$(1),$(2),$(3),$(4)))) \
  $(call boundary_report,$(1),$(3)); \
  echo "report: $(1)/boundary.txt";

# the routed levels at one grade, on the netlists that own-views writes
own_boundary_files = BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
  BOUNDARY_LANE_NETLIST=$(FLAT_LANE_NETLIST) BOUNDARY_LANE_SPEF=$(FLAT_LANE_SPEF_$(1)) BOUNDARY_LANE_VIEW=$(BOUNDARY_VIEW_$(1))
own-boundary:
	@$(call boundary_run,$(BOUNDARY_DIR),own_boundary_files,$(GRADE_PERIOD)) \
	exit $$failed

# the check seen to fail: on a copy of the lane's views whose clock reaches the registers 50 ps later,
# every direction into and out of the lanes must fail on the difference, and no session may fail to run
BOUNDARY_FAIL_DIR = $(BOUNDARY_DIR)/fail
BOUNDARY_SHIFT = 0.050
TCLSH ?= tclsh
fail_boundary_files = BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
  BOUNDARY_LANE_NETLIST=$(FLAT_LANE_NETLIST) BOUNDARY_LANE_SPEF=$(FLAT_LANE_SPEF_$(1)) BOUNDARY_LANE_VIEW=$(BOUNDARY_FAIL_DIR)/bdm_lane_$(1).lib
own-boundary-fail:
	@mkdir -p $(BOUNDARY_FAIL_DIR)
	@for corner in $(BOUNDARY_CORNERS); do \
	  view=$(BOUNDARY_VIEW_slow); [ $$corner = fast ] && view=$(BOUNDARY_VIEW_fast); \
	  $(TCLSH) scripts/shift_view_clock.tcl $$view $(BOUNDARY_FAIL_DIR)/bdm_lane_$$corner.lib $(BOUNDARY_SHIFT) || exit 1; \
	done
	@( $(call boundary_run,$(BOUNDARY_FAIL_DIR),fail_boundary_files,$(GRADE_PERIOD)) \
	  exit $$failed ) > $(BOUNDARY_FAIL_DIR)/check.txt; status=$$?; \
	directions=$$(grep -c -E '^(PASS|FAIL) +boundary_(setup|hold)_(into|out)/' $(BOUNDARY_FAIL_DIR)/check.txt); \
	missed=$$(grep -E '^FAIL +boundary_(setup|hold)_(into|out)/' $(BOUNDARY_FAIL_DIR)/check.txt | grep -c -v -E '; [1-9][0-9]* over, 0 unmatched'); \
	passed=$$(grep -c -E '^PASS +boundary_(setup|hold)_(into|out)/' $(BOUNDARY_FAIL_DIR)/check.txt); \
	broken=$$(grep -c -E '^FAIL +boundary_(constraints|flat|view|unmodeled)/' $(BOUNDARY_FAIL_DIR)/check.txt); \
	expected=$$(( $(words $(BOUNDARY_MODES)) * $(words $(BOUNDARY_CORNERS)) * 4 )); \
	if [ $$status -ne 0 ] && [ $$directions -eq $$expected ] && [ $$passed -eq 0 ] && [ $$missed -eq 0 ] && [ $$broken -eq 0 ]; then \
	  echo "PASS  boundary-fail      all $$directions directions failed on the difference with the clock $(BOUNDARY_SHIFT) ns later in the view"; \
	else \
	  echo "FAIL  boundary-fail      status $$status, $$directions directions, $$passed passed, $$missed failed otherwise, $$broken sessions did not run"; \
	  exit 1; \
	fi

# the top's layout in the flow, after the clock tree and after routing and hold repair
# the tree stage takes the top's placement estimate for both corners, the routed stage the extraction that
# the hand-off views take, a file a corner. Both stand on the routed lane's netlist, parasitics and views.
TOP_BOUNDARY_DIR ?= $(TOP_DIR)/boundary
TOP_LOG_DIR ?= $(TOP_DIR)/logs/ihp-sg13g2/bdm_top/base
top_boundary_files = BOUNDARY_TOP_NETLIST=$(TOP_BOUNDARY_DIR)/$(2)/bdm_top.v BOUNDARY_TOP_SPEF=$(TOP_BOUNDARY_DIR)/$(2)/bdm_top_$(1).spef \
  BOUNDARY_LANE_NETLIST=$(LANE_VIEWS)/bdm_lane.v BOUNDARY_LANE_SPEF=$(LANE_VIEWS)/bdm_lane_$(1).spef \
  BOUNDARY_LANE_VIEW=$(LANE_VIEWS)/bdm_lane_$(1).lib

# $(call top_boundary_estimate,DIR,ODB) and $(call top_boundary_extract,DIR,ODB) write the top's netlist and parasitics
top_boundary_estimate = VIEW_ODB=$(2) VIEW_LIBS="$(TOP_LIBS_slow)" VIEW_NETLIST=$(1)/bdm_top.v VIEW_SPEF=$(1)/bdm_top_estimate.spef \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/level_views.tcl > $(1)/parasitics.log 2>&1 && \
  ln -sf bdm_top_estimate.spef $(1)/bdm_top_slow.spef && ln -sf bdm_top_estimate.spef $(1)/bdm_top_fast.spef
top_boundary_extract = printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $(2) $(1)/bdm_top.v $(1)/bdm_top.def > $(1)/layout.tcl && \
  $(LAYPNR) -exit $(1)/layout.tcl > $(1)/layout.log 2>&1 && \
  EXTRACT_DEF=$(1)/bdm_top.def EXTRACT_LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_ABSTRACT)" \
  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=bdm_top EXTRACT_DIR=$(1) \
  $(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/handoff_parasitics.tcl > $(1)/parasitics.log 2>&1

# $(call top_boundary,STAGE,PARASITICS) times the top's STAGE database with the parasitics that
# top_boundary_estimate or top_boundary_extract writes. The verdicts go to the stage's boundary log, and a
# miss does not stop the flow (see flow/top_backend.mk).
top_boundary = \
  { rm -rf $(TOP_BOUNDARY_DIR)/$(1) && mkdir -p $(TOP_BOUNDARY_DIR)/$(1) && \
    $(call $(2),$(TOP_BOUNDARY_DIR)/$(1),$(TOP_RESULTS)/$(1).odb) || \
    { echo "FAIL  boundary/$(1)  no netlist or parasitics of $(1).odb, see $(TOP_BOUNDARY_DIR)/$(1)"; exit 1; }; \
    $(call boundary_run,$(TOP_BOUNDARY_DIR)/$(1),top_boundary_files,$(GRADE_PERIOD),$(1)) \
    exit $$failed; } 2>&1 | tee $(TOP_LOG_DIR)/$(1)_boundary.log
