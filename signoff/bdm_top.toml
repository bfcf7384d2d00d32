include = "signoff/bdm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bdm_top/synth/synth.v"
def = "build/bdm_top/final/bdm_top.def"
gds = "build/bdm_top/final/bdm_top.gds"

# the refusal without the lanes' idle flags is the rule of revisions 1 and 2, which the directed phases
# must catch
[[fault]]
patch = "tests/faults/interlock_without_idle.patch"
fails = "bench:run/test=apb_map"

[[mode]]
name = "func"
sdc = ["flow/bdm_top.func.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/bdm_top.shift.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "capture"
sdc = ["flow/bdm_top.capture.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tests/models/bdm_stuck_cell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "bdm_lane"
lef = "build/bdm_lane/final/views/bdm_lane.lef"
gds = "build/bdm_lane/final/bdm_lane.gds"
lib = { slow = "build/bdm_lane/final/views/bdm_lane_slow.lib", typical = "build/bdm_lane/final/views/bdm_lane_typ.lib", fast = "build/bdm_lane/final/views/bdm_lane_fast.lib" }
report = "build/signoff/bdm_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each lane boundary and where a chain passes between clk, pclk and tck flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits are not decoded"

# test modes drive every register's reset straight from its port
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["presetn", "rst_n", "trst_n"]
reason = "scan_mode bypasses the reset synchronizers, and the tester changes the resets only with the clocks stopped"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "core reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.held", "u_apb_reset.meta"]
reason = "APB reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["trst_n"]
to = ["u_tap_reset.held", "u_tap_reset.meta"]
reason = "TAP reset, released through its own two-flop synchronizer"

# status and handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.core_alive", "u_apb_regs.req", "u_core_regs.core_ready", "u_core_regs.run", "u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.locked", "u_mbist_ctrl.start_ack", "u_stream_out.dump_active", "u_tap.start_req"]
reason = "request and acknowledge of the APB and TAP handshakes, and status levels read by software or the TAP; each passes a two-flop synchronizer"

# data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_write", "u_apb_regs.req_addr", "u_apb_regs.req_wdata"]
reason = "the APB side holds the access while its request is high, and the core side takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_rdata", "u_apb_bridge.resp_error"]
reason = "the core side holds the response while its acknowledge is high, and the APB side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.pass", "u_mbist_ctrl.fail_map"]
reason = "the MBIST result settles a whole clear before done rises and holds until a settle count after it falls; the TAP and the pclk side take it only while their synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.start_refused"]
reason = "the controller holds its answer while the start acknowledge is high, and the TAP takes it only after the synchronized acknowledge"

# the kit's density rules run on this GDS, where the merged lanes' layers are judged as well, and so do
# its extra rules (over an hour on one core at this die)
[decks]
density = true

# release 1.3 power and area at the 140 MHz grade, as in release 1.2 (92.34 mW, 20.30 mW of the top's own
# and 423,309 um2 in release 1.1).
# The top's own power leaves out every macro, its three SRAMs (0.01 mW) with the lanes. cell_area_um2
# counts the spare cells, so the area goal is the limit for the rest (427,500 um2) plus the fixed spare
# area, 62 groups of 183.25 um2, 11,361.8 um2.
[[goal]]
figure = "power_mw"
max = 94.2

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 28.1

[[goal]]
figure = "cell_area_um2"
max = 438861.8

[[goal]]
figure = "setup_slack_ns"
min = 0.15
