{
  "top": "fdms",
  "files": [
    "rtl/fdms_pkg.sv",
    "rtl/fdms_clock_gate.sv",
    "rtl/fdms_sync.sv",
    "rtl/fdms_reset_sync.sv",
    "rtl/fdms_apb_regs.sv",
    "rtl/fdms_config_sync.sv",
    "rtl/fdms_status_sync.sv",
    "rtl/fdms_sram_512x64.sv",
    "rtl/fdms_sram_512x32.sv",
    "rtl/fdms_line_timing.sv",
    "rtl/fdms_raw_buffer.sv",
    "rtl/fdms_raw_window.sv",
    "rtl/fdms_raw_delay.sv",
    "rtl/fdms_stream_delay.sv",
    "rtl/fdms_candidate.sv",
    "rtl/fdms_cube_root.sv",
    "rtl/fdms_lab_convert.sv",
    "rtl/fdms_buffer_schedule.sv",
    "rtl/fdms_lab_buffer.sv",
    "rtl/fdms_homogeneity.sv",
    "rtl/fdms_count_buffer.sv",
    "rtl/fdms_direction.sv",
    "rtl/fdms_median9.sv",
    "rtl/fdms_median.sv",
    "rtl/fdms_median_buffer.sv",
    "rtl/fdms_output_stage.sv",
    "rtl/fdms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdms_tb",
    "files": [
      "tb/fdms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=roi",
      "+test=widths",
      "+test=phases",
      "+test=b2b",
      "+test=apb",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=bist",
      "+test=shading"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdms_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
