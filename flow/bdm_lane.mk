export DESIGN_NAME = bdm_lane
export DESIGN_NICKNAME = bdm_lane
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/bdm_lane/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DESIGN_DIR)/bdm_lane.func.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# the burst buffer (702.83 um) sets the width. The first synthesis gave 358,700 um2 of cells after the
# scan swap and 195,200 um2 of SRAM; with 18% more cells for the clock tree, repair and hold the core
# needs 1.167 mm2 for 53% utilization, so 724.8 x 1610.28 um inside a 740.16 x 1625.4 um outline.
export DIE_AREA = 0 0 740.16 1625.4
export CORE_AREA = 7.68 7.56 732.48 1617.84
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/bdm_lane.macros.tcl
export PDN_TCL = $(DESIGN_DIR)/bdm_lane.pdn.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# spare cells
# the offset puts one row of groups just south of the lower histogram bank's keep-out and the next in
# the channel between the banks, so that the registers at the bank pins stay within reach.
export POST_PDN_TCL = $(DESIGN_DIR)/spares.tcl
export SPARE_GRID = 120 150 65 30
export SPARE_REACH = 50
export SPARE_CLOCK_ENABLE = memory_test
export SPARE_CLOCK_TILE = 360 450

# pins
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/bdm_lane.pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/bdm_lane.place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# the Liberty fanout limit of 8 binds the tree too, and the skew bound keeps the tree builder from
# spending skew on data paths. Repeaters every 300 um bring the far registers in at about 1.6 ns, where
# 150 um gave 2.0 ns over twice the levels.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# the tree builder would aim its edges at the constraints' clock-path limit (0.225 ns) and slow them to
# about 0.17 ns, so it keeps the libraries' own aim of 83.6 ps.
export CTS_MAX_SLEW = 0.0836
# the cells are named: left to choose, the tree builder took buffers alone on one placement,
# 29% later and with 1,400 um2 more area than the mixed tree of release 1.2. Inverters alone gave the
# smallest tree of the lists tried (buffers alone 11,619 um2, both 11,754, inverters 10,932).
export CTS_BUF_CELLS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -buf_list {$(CTS_BUF_CELLS)} -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.15 -max_slew $(CTS_MAX_SLEW) -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC = $(DESIGN_DIR)/bdm_lane.flow.sdc
export POST_CTS_TCL = $(DESIGN_DIR)/bdm_lane.cts.tcl

# repair
# setup and hold are repaired again after routing on extracted parasitics, which the estimates here
# miss both ways by up to about 0.2 ns. So setup takes no margin, and hold is mended here only where
# the estimate misses it by over 0.1 ns; the rest waits for the extracted wires. A setup margin of
# 0.35 ns and a hold margin just under zero cost about 2,900 um2 more of upsizing and hold cells.
export HOLD_SLACK_MARGIN = -0.1
export SKIP_REPORT_METRICS = 1
# the hold stage sizes the weakest buffers of the rst_n tree up to this cell, and gives the single-drive
# gates of the paths under this slack (ns, at 6.666 ns) double drive (flow/hold_eco.tcl)
export RESET_TREE_CELL = sg13g2_buf_4
export SETUP_SIZE_SLACK = 0.3

# routing
# the layer adjustments of the global router stand in FASTROUTE_TCL. Antennas are repaired after global
# and detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/bdm_lane.grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill_cells.tcl

# hold repair after routing, then fill on its database
include $(dir $(DESIGN_CONFIG))hold_stage.mk
export HOLD_FLOW_SDC = $(LANE_FLOW_SDC)
