# setup and hold repair after routing
# setup, then hold, is repaired on the routed database with the extraction that the hand-off views and
# sign-off use, then fill runs on that database. The stock fill stage reads the router's database, so
# it is replaced by these two stages. The hold margin covers the largest difference measured between
# the stage's slack and sign-off's (17 ps, at an SRAM input whose neighbouring wires the router moved),
# and the setup margin keeps the release's 0.15 ns of setup slack.
export HOLD_ECO_MARGIN ?= 0.02
export SETUP_ECO_MARGIN ?= 0.2
EXTRACT_EXE ?= openroad
%/5_2_hold.odb: %/5_2_route.odb
	mkdir -p $(OBJECTS_DIR)/hold $(LOG_DIR)
	ODB_FILE=$< DEF_FILE=$(OBJECTS_DIR)/hold/5_2_route.def $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/5_2_hold_def.log 2>&1
	EXTRACT_DEF=$(OBJECTS_DIR)/hold/5_2_route.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_NAME=$(DESIGN_NAME) EXTRACT_DIR=$(OBJECTS_DIR)/hold \
	  $(EXTRACT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(DESIGN_DIR)/../scripts/handoff_parasitics.tcl \
	  > $(LOG_DIR)/5_2_hold_extract.log 2>&1
	HOLD_SPEF_DIR=$(OBJECTS_DIR)/hold $(OPENROAD_CMD) -no_splash $(DESIGN_DIR)/hold_eco.tcl -metrics $(LOG_DIR)/5_2_hold.json \
	  > $(LOG_DIR)/5_2_hold.log 2>&1 || { tail -20 $(LOG_DIR)/5_2_hold.log; exit 1; }

# both are kept when the final stage builds them as its prerequisites
.PRECIOUS: %/5_2_hold.odb %/5_3_fillcell_hold.odb
%/5_3_fillcell_hold.odb: %/5_2_hold.odb
	$(OPENROAD_CMD) -no_splash $(DESIGN_DIR)/hold_fill.tcl -metrics $(LOG_DIR)/5_3_fillcell.json \
	  > $(LOG_DIR)/5_3_fillcell.log 2>&1 || { tail -20 $(LOG_DIR)/5_3_fillcell.log; exit 1; }
