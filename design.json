{
  "top": "xcor",
  "files": [
    "rtl/xcor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/gray_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/timebase.sv",
    "rtl/lane_write_side.sv",
    "rtl/lane_read_side.sv",
    "rtl/lane_frontend.sv",
    "rtl/frame_parser.sv",
    "rtl/ctx_hold.sv",
    "rtl/ctx_peer_fifo.sv",
    "rtl/context_engine.sv",
    "rtl/correlator.sv",
    "rtl/descriptor_queue.sv",
    "rtl/record_queue.sv",
    "rtl/merger.sv",
    "rtl/regs_core.sv",
    "rtl/apb_regs.sv",
    "rtl/xcor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.549,
      "target_ns": 12.549
    },
    {
      "port": "rclk0",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "rclk1",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "rclk2",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "rclk3",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pclk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcor_tb",
    "files": [
      "tb/xcor_ref_model.sv",
      "tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=deskew",
      "+test=reset_core",
      "+test=reset_pclk",
      "+test=reset_lane",
      "+test=errors",
      "+test=backpressure",
      "+test=sequence",
      "+test=correlation",
      "+test=order",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xcor_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
