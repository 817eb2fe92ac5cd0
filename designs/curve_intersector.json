{
  "top": "curve_intersector",
  "files": [
    "rtl/intersector_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/block_ram.sv",
    "rtl/block_buffer.sv",
    "rtl/job_intake.sv",
    "rtl/ray_broadcast.sv",
    "rtl/bank_node.sv",
    "rtl/any_hit_store.sv",
    "rtl/hit_reduction.sv",
    "rtl/result_queue.sv",
    "rtl/apb_regs.sv",
    "rtl/control.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_depth.sv",
    "rtl/tile_digit.sv",
    "rtl/tile_distance.sv",
    "rtl/tile_divide.sv",
    "rtl/tile_edge.sv",
    "rtl/tile_normalise.sv",
    "rtl/tile_permute.sv",
    "rtl/tile_product_sum.sv",
    "rtl/tile_seed_table.sv",
    "rtl/tile_shear.sv",
    "rtl/triangle_tile.sv",
    "rtl/curve_intersector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "curve_intersector_tb",
    "files": [
      "model/ci_model_pkg.sv",
      "model/fakeram7_64x256.sv",
      "tb/ci_bench_pkg.sv",
      "tb/curve_intersector_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=anyhit +seed=2",
      "+test=fills +seed=3",
      "+test=phases +seed=4",
      "+test=shared +seed=5",
      "+test=apb +seed=6",
      "+test=reset_compute +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_apb +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=crossing +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ci_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "triangle_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/curve_intersector/config.mk",
    "sdc": [
      "constraints/curve_intersector.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
