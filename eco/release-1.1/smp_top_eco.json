{
  "top": "smp_top",
  "files": [
    "build/smp_top_eco/src/rtl/smp_pkg.sv",
    "build/smp_top_eco/src/rtl/smp_addr_gen.sv",
    "build/smp_top_eco/src/rtl/smp_bank.sv",
    "build/smp_top_eco/src/rtl/smp_bank_array.sv",
    "build/smp_top_eco/src/rtl/smp_beat_dist.sv",
    "build/smp_top_eco/src/rtl/smp_beat_stage.sv",
    "build/smp_top_eco/src/rtl/smp_bilinear.sv",
    "build/smp_top_eco/src/rtl/smp_bist_ctrl.sv",
    "build/smp_top_eco/src/rtl/smp_bist_engine.sv",
    "build/smp_top_eco/src/rtl/smp_bist_stage.sv",
    "build/smp_top_eco/src/rtl/smp_blend.sv",
    "build/smp_top_eco/src/rtl/smp_bus_stage.sv",
    "build/smp_top_eco/src/rtl/smp_clock_gate.sv",
    "build/smp_top_eco/src/rtl/smp_fetch_queue.sv",
    "build/smp_top_eco/src/rtl/smp_footprint.sv",
    "build/smp_top_eco/src/rtl/smp_req_port.sv",
    "build/smp_top_eco/src/rtl/smp_reset_sync.sv",
    "build/smp_top_eco/src/rtl/smp_result_buffer.sv",
    "build/smp_top_eco/src/rtl/smp_ring_master.sv",
    "build/smp_top_eco/src/rtl/smp_ring_stop.sv",
    "build/smp_top_eco/src/rtl/smp_scheduler.sv",
    "build/smp_top_eco/src/rtl/smp_slice.sv",
    "build/smp_top_eco/src/rtl/smp_slice_regs.sv",
    "build/smp_top_eco/src/rtl/smp_spine_regs.sv",
    "build/smp_top_eco/src/rtl/smp_swizzle.sv",
    "build/smp_top_eco/src/rtl/smp_sync.sv",
    "build/smp_top_eco/src/rtl/smp_tap.sv",
    "build/smp_top_eco/src/rtl/smp_tile_arbiter.sv",
    "build/smp_top_eco/src/rtl/smp_tile_builder.sv",
    "build/smp_top_eco/src/rtl/smp_top.sv",
    "build/smp_top_eco/src/rtl/smp_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fsw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smp_top_tb",
    "files": [
      "model/smp_model_pkg.sv",
      "build/smp_top_eco/src/tb/smp_top_bench_pkg.sv",
      "build/smp_top_eco/src/tb/smp_top_axi_memory.sv",
      "build/smp_top_eco/src/tb/smp_top_tb.sv"
    ],
    "inc": [
      "build/smp_top_eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=axi_errors",
      "+test=reset_core",
      "+test=reset_fsw",
      "+test=reset_ring",
      "+test=tap",
      "+test=ring",
      "+test=bist",
      "+test=backpressure",
      "+test=resets_min",
      "+test=idle",
      "+test=two_of_eight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "smp_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_refill_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
