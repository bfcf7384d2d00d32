export DESIGN_NAME = bdm_top
export DESIGN_NICKNAME = bdm_top
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/bdm_top/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DESIGN_DIR)/bdm_top.func.sdc

# memories and the placed lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export LANE_VIEWS ?= $(BUILD_DIR)/bdm_lane/views
export LANE_ABSTRACT ?= $(LANE_VIEWS)/bdm_lane.lef
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_ABSTRACT)
LANE_GDS ?= $(BUILD_DIR)/bdm_lane/final/bdm_lane.gds
export ADDITIONAL_GDS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(LANE_VIEWS)/bdm_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(LANE_VIEWS)/bdm_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(LANE_VIEWS)/bdm_lane_typ.lib
export CORNERS = slow fast

# floorplan
# four lanes of 740.16 um with three 30 um channels and 20 um margins set the width, and the 3:2
# outline sets the height, which leaves the south region for the top logic and its SRAMs.
export DIE_AREA = 0 0 3090.72 2060.1
export CORE_AREA = 7.68 7.56 3083.04 2052.54
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/revision.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/bdm_top.macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export PDN_TCL = $(DESIGN_DIR)/bdm_top.pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/bdm_top.taps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# spare cells
# the supply-tap hook places them last. The offset drops the bottom row into the gaps between the SRAMs,
# one group in the gap between the statistics banks, and keeps the next row clear of their keep-outs.
# The spare flops stay on the clock root without gates of their own: the top's own power has room for
# them, and gated branches here cost more clock and hold cells than the lanes' do.
export SPARE_GRID = 120 150 15 20
export SPARE_REACH = 15

# pins
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/bdm_top.pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_enable.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
# the trunk and lane branches are built by script ahead of the tree builder, and the core root is delayed
# to the lane registers before timing is repaired against the flow constraints, which leave the scan
# ports free. Hold is repaired again after routing on extracted parasitics. The estimates here read hold
# both better and worse than extraction (at global route within about 0.05 ns at nine endpoints in ten,
# up to 0.23 ns better at SRAM inputs and 0.24 ns worse at lane port registers), so no margin serves
# them. It is set just under zero, because at zero or above the repair also pads ends that meet hold.
export HOLD_SLACK_MARGIN = -0.001
export SETUP_SLACK_MARGIN = 0.35
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(DESIGN_DIR)/bdm_top.cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/bdm_top.balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(DESIGN_DIR)/bdm_top.flow.sdc
export SKIP_REPORT_METRICS = 1

# routing
# diodes go in at the lane boundary ahead of global routing, and the router's own antenna repair runs
# after both routing stages. Decap and fill cells go into the rows before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/bdm_top.grt.tcl
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill_cells.tcl

# hold repair after routing, then fill on its database
include $(dir $(DESIGN_CONFIG))hold_stage.mk
export HOLD_FLOW_SDC = $(TOP_FLOW_SDC)
# Lane outputs routed over 0.8 mm at the top take a repeater beside the lane's pin in the hold stage
# (see flow/hold_eco.tcl): without them the lane's view and flat timing differed by up to 6 ps on lane
# outputs routed under 1 mm, and by 22 and 12 ps on two of 1.15 and 1.27 mm, against the 20 ps limit.
export BLOCK_OUTPUT_WIRE = 800
export BLOCK_OUTPUT_BUFFER = sg13g2_buf_8

# GDS merge
# the kit's SRAM layouts carry four bit-cell kit cells that are empty by design.
export GDS_ALLOW_EMPTY ?= RM_IHPSG13_1P_BITKIT_16x2_.*
