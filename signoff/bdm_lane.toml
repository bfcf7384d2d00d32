include = "signoff/bdm_lane.limits.toml"
design = "designs/bdm_lane.json"
patience = 3

[files]
synth = "build/bdm_lane/synth/synth.v"
def = "build/bdm_lane/final/bdm_lane.def"
gds = "build/bdm_lane/final/bdm_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/bdm_lane.func.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/bdm_lane.shift.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "capture"
sdc = ["flow/bdm_lane.capture.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# only the top's statistics banks use it, but the lane is tested where it
# stands in the top's bench, which builds them
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the reset reaches every lane flop, so it gets more of the period inside
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every lane port is registered, so the lane's own budgets leave the rest
# of the period to the top's flop and the wire between them
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# each fixed latency of the lane has an assertion, and each is seen to fire
[[fault]]
patch = "tests/faults/nco_loop_five_cycles.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/nco_wrong_phase_register.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/acquisition_late_handoff.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/estimator_extra_step.patch"
fails = "bench:run/test=workload"

# data path faults, each caught by one phase of a run
[[fault]]
patch = "tests/faults/burst_buffer_early_last_read.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/estimator_narrow_sum.patch"
fails = "bench:run/test=drop"

[[allow]]
what = "unread_input"
names = ["cfg_threshold[8]", "cfg_threshold[9]", "cfg_threshold[10]", "cfg_threshold[11]"]
reason = "THRESHOLD bits 11:8 are stored and read back over APB but unused by the detector, as the interface chapter gives them"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no reset synchronizer or test mux of its own; the port keeps the lane's scan interface equal to the plan's"

# the kit's density rules run at the top, on its GDS with the lanes merged: the lane has no TopMetal2
# (that layer over a lane belongs to the top), so alone it reads 0% against TM2.c
[decks]
density = false

# release 1.3 power and area at the 140 MHz grade. Power keeps release 1.2's target. The standard-cell
# area may grow by 2% for the repair at the 150 MHz clock, to 371,200 um2 with the spares left out;
# cell_area_um2 counts the spare cells, so the area goal is that limit plus the fixed spare area:
# 57 groups of 183.25 um2 and 8 spare clock gates of 30.84 um2, 10,692.3 um2.
[[goal]]
figure = "power_mw"
max = 18.4

[[goal]]
figure = "cell_area_um2"
max = 381892.3

[[goal]]
figure = "setup_slack_ns"
min = 0.15
