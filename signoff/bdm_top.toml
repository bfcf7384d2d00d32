include = "signoff/bdm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bdm_top/synth/synth.v"
def = "build/bdm_top/final/bdm_top.def"
gds = "build/bdm_top/final/bdm_top.gds"

[[mode]]
name = "func"
sdc = ["flow/bdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bdm_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bdm_top.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
