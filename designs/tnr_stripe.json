{
  "top": "tnr_stripe",
  "files": [
    "rtl/common/tnr_clock_gate.sv",
    "rtl/common/tnr_reset_sync.sv",
    "rtl/common/tnr_sram.sv",
    "rtl/test/tnr_background.sv",
    "rtl/test/tnr_bist_compare.sv",
    "rtl/stripe/tnr_lane.sv",
    "rtl/stripe/tnr_stripe_feature.sv",
    "rtl/stripe/tnr_stripe_raw.sv",
    "rtl/stripe/tnr_stripe_state.sv",
    "rtl/stripe/tnr_stripe_tail.sv",
    "rtl/stripe/tnr_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tnr_tb",
    "files": [
      "rtl/common/tnr_clock_gate.sv",
      "rtl/common/tnr_clock_mux.sv",
      "rtl/common/tnr_sync.sv",
      "rtl/test/tnr_bist_ctrl.sv",
      "rtl/test/tnr_scan_clocks.sv",
      "rtl/test/tnr_tap_fsm.sv",
      "rtl/test/tnr_tap.sv",
      "rtl/top/tnr_bist_fanout.sv",
      "rtl/top/tnr_frame_table.sv",
      "rtl/top/tnr_input_parser.sv",
      "rtl/top/tnr_int8.sv",
      "rtl/top/tnr_offset_unit.sv",
      "rtl/top/tnr_output_fifo.sv",
      "rtl/top/tnr_sequencer.sv",
      "rtl/top/tnr_status.sv",
      "rtl/top/tnr_weight_unit.sv",
      "rtl/top/tnr_write_pipe.sv",
      "rtl/top/tnr_top.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=blank_packet",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_tap",
      "+test=reset_both",
      "+test=bist +stuck=u_stripe0.u_feature:250:45:0,u_offset:460:7:1,u_weight:229:62:0,u_stripe0.u_raw:254:6:0,u_stripe0.u_state.g_bank[0]:445:18:1,u_stripe0.u_state.g_bank[1]:333:59:0,u_stripe1.u_raw:253:3:1,u_stripe1.u_feature:247:0:1,u_stripe1.u_state.g_bank[0]:511:33:0,u_stripe1.u_state.g_bank[1]:320:12:1,u_stripe2.u_raw:255:15:0,u_stripe2.u_feature:252:21:0,u_stripe2.u_state.g_bank[0]:477:50:1,u_stripe2.u_state.g_bank[1]:390:8:0,u_stripe3.u_raw:252:9:1,u_stripe3.u_feature:255:63:1,u_stripe3.u_state.g_bank[0]:440:27:0,u_stripe3.u_state.g_bank[1]:500:40:1",
      "+test=bist_frames",
      "+test=overflow",
      "+test=config",
      "+test=tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tnr_stripe/config.mk",
    "sdc": [
      "constraints/tnr_stripe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
