{
  "top": "carpo_iqc",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_skew_table_pkg.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_clock_mux.sv",
    "rtl/iqc_lockup.sv",
    "rtl/iqc_scan_gate.sv",
    "rtl/iqc_sram.sv",
    "rtl/iqc_bist.sv",
    "rtl/iqc_coef_bank.sv",
    "rtl/iqc_fir_lane.sv",
    "rtl/iqc_moment_acc.sv",
    "rtl/iqc_window.sv",
    "rtl/iqc_slice.sv",
    "rtl/iqc_reset_pipe.sv",
    "rtl/iqc_input_capture.sv",
    "rtl/iqc_distribute.sv",
    "rtl/iqc_block_counter.sv",
    "rtl/iqc_broadcast.sv",
    "rtl/iqc_moment_sum.sv",
    "rtl/iqc_divider.sv",
    "rtl/iqc_sqrt.sv",
    "rtl/iqc_multiplier.sv",
    "rtl/iqc_solver.sv",
    "rtl/iqc_packet.sv",
    "rtl/iqc_regs.sv",
    "rtl/iqc_tap.sv",
    "rtl/iqc_test_sync.sv",
    "rtl/iqc_output_return.sv",
    "rtl/carpo_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carpo_iqc_tb",
    "files": [
      "tb/iqc_packet_bfm.sv",
      "tb/iqc_tap_bfm.sv",
      "tb/carpo_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=commit",
      "+test=solver",
      "+test=zerophase",
      "+test=dc",
      "+test=window",
      "+test=packet",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_slice1.u_sram0.u_macro:open:37:2,u_slice5.u_sram1.u_macro:open:26:3,u_slice7.u_sram0.u_macro:open:9:4,u_slice2.u_sram1.u_macro:stuck1:20:200,u_slice6.u_sram0.u_macro:stuck0:50:3",
      "+test=mbist_late +sram_fault=u_slice0.u_sram0.u_macro:late:257:0,u_slice0.u_sram1.u_macro:late:257:0,u_slice1.u_sram0.u_macro:late:257:0,u_slice1.u_sram1.u_macro:late:257:0,u_slice2.u_sram0.u_macro:late:257:0,u_slice2.u_sram1.u_macro:late:257:0,u_slice3.u_sram0.u_macro:late:257:0,u_slice3.u_sram1.u_macro:late:257:0,u_slice4.u_sram0.u_macro:late:257:0,u_slice4.u_sram1.u_macro:late:257:0,u_slice5.u_sram0.u_macro:late:257:0,u_slice5.u_sram1.u_macro:late:257:0,u_slice6.u_sram0.u_macro:late:257:0,u_slice6.u_sram1.u_macro:late:257:0,u_slice7.u_sram0.u_macro:late:257:0,u_slice7.u_sram1.u_macro:late:257:0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    },
    {
      "name": "iqc_slice",
      "model": "rtl/iqc_slice.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carpo_iqc/config.mk",
    "sdc": [
      "constraints/carpo_iqc.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
