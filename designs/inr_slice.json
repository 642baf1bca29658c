{
  "top": "inr_slice",
  "files": [
    "rtl/inr_pkg.sv",
    "rtl/inr_clock_gate.sv",
    "rtl/inr_sram_1r1w.sv",
    "rtl/inr_lane_lzc.sv",
    "rtl/inr_lane_float.sv",
    "rtl/inr_lane.sv",
    "rtl/inr_slice_queue.sv",
    "rtl/inr_optable.sv",
    "rtl/inr_slice_out.sv",
    "rtl/inr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "inr_tb",
    "files": [
      "rtl/inr_sync.sv",
      "rtl/inr_reset_sync.sv",
      "rtl/inr_apb.sv",
      "rtl/inr_csr.sv",
      "rtl/inr_ingress.sv",
      "rtl/inr_tree_table.sv",
      "rtl/inr_dispatch.sv",
      "rtl/inr_record_fifo.sv",
      "rtl/inr_rsp_merge.sv",
      "rtl/inr_res_merge.sv",
      "rtl/inr_res_gate.sv",
      "rtl/inr_station_bus.sv",
      "rtl/inr_station_east.sv",
      "rtl/inr_station_west.sv",
      "rtl/inr_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/inr_model_pkg.sv",
      "tb/inr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate",
      "+test=idempotency",
      "+test=review",
      "+test=abort",
      "+test=backpressure",
      "+test=apb",
      "+test=resets",
      "+test=arith",
      "+test=contention",
      "+test=repairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/inr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/inr_slice/config.mk",
    "sdc": [
      "constraints/inr_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
