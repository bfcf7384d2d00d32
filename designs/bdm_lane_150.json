{
  "top": "bdm_lane",
  "files": [
    "rtl/common/bdm_clock_gate.sv",
    "rtl/common/bdm_march.sv",
    "rtl/common/bdm_reset_sync.sv",
    "rtl/common/bdm_revision.sv",
    "rtl/common/bdm_sram_1p_256x32.sv",
    "rtl/common/bdm_sram_1p_256x64.sv",
    "rtl/common/bdm_sram_2p_256x32.sv",
    "rtl/common/bdm_sync.sv",
    "rtl/lane/bdm_acquisition.sv",
    "rtl/lane/bdm_burst_buffer.sv",
    "rtl/lane/bdm_burst_record.sv",
    "rtl/lane/bdm_cordic.sv",
    "rtl/lane/bdm_correlator.sv",
    "rtl/lane/bdm_derotator.sv",
    "rtl/lane/bdm_estimator.sv",
    "rtl/lane/bdm_histogram.sv",
    "rtl/lane/bdm_interpolator.sv",
    "rtl/lane/bdm_lane.sv",
    "rtl/lane/bdm_lane_mbist.sv",
    "rtl/lane/bdm_magnitude.sv",
    "rtl/lane/bdm_phase_loop.sv",
    "rtl/lane/bdm_sincos.sv",
    "rtl/lane/bdm_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bdm_tb",
    "files": [
      "rtl/common/bdm_clock_gate.sv",
      "rtl/common/bdm_march.sv",
      "rtl/common/bdm_reset_sync.sv",
      "rtl/common/bdm_revision.sv",
      "rtl/common/bdm_sram_1p_256x32.sv",
      "rtl/common/bdm_sram_1p_256x64.sv",
      "rtl/common/bdm_sram_2p_256x32.sv",
      "rtl/common/bdm_sync.sv",
      "rtl/top/bdm_apb_bridge.sv",
      "rtl/top/bdm_apb_regs.sv",
      "rtl/top/bdm_core_regs.sv",
      "rtl/top/bdm_lane_port.sv",
      "rtl/top/bdm_mbist_ctrl.sv",
      "rtl/top/bdm_record_queue.sv",
      "rtl/top/bdm_sample_input.sv",
      "rtl/top/bdm_scheduler.sv",
      "rtl/top/bdm_statistics.sv",
      "rtl/top/bdm_stats_bank.sv",
      "rtl/top/bdm_stream_out.sv",
      "rtl/top/bdm_stream_port.sv",
      "rtl/top/bdm_tap.sv",
      "rtl/top/bdm_top.sv",
      "tb/bdm_tb_pkg.sv",
      "tb/bdm_tb_apb.sv",
      "tb/bdm_tb_tap.sv",
      "tb/bdm_tb_stream.sv",
      "tb/bdm_tb_source.sv",
      "tb/bdm_tb_checker.sv",
      "tb/bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drop",
      "+test=collide",
      "+test=dump",
      "+test=gaps",
      "+test=apb_map",
      "+test=reset_each",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=mbist +stuck=u_scheduler.u_plan,200,31,0,u_lane0.*g_bank[1],77,31,0",
      "+test=mbist_apb",
      "+test=tap"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/tracking.rst",
  "model": "model/bdm_model/lane.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bdm_lane.mk",
    "sdc": [
      "flow/bdm_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
