{
  "top": "curve_intersector",
  "files": [
    "build/eco/src/rtl/intersector_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/block_ram.sv",
    "build/eco/src/rtl/block_buffer.sv",
    "build/eco/src/rtl/job_intake.sv",
    "build/eco/src/rtl/ray_broadcast.sv",
    "build/eco/src/rtl/bank_node.sv",
    "build/eco/src/rtl/any_hit_store.sv",
    "build/eco/src/rtl/hit_reduction.sv",
    "build/eco/src/rtl/result_queue.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/control.sv",
    "build/eco/src/rtl/tile_delay.sv",
    "build/eco/src/rtl/tile_depth.sv",
    "build/eco/src/rtl/tile_digit.sv",
    "build/eco/src/rtl/tile_distance.sv",
    "build/eco/src/rtl/tile_divide.sv",
    "build/eco/src/rtl/tile_edge.sv",
    "build/eco/src/rtl/tile_normalise.sv",
    "build/eco/src/rtl/tile_permute.sv",
    "build/eco/src/rtl/tile_product_sum.sv",
    "build/eco/src/rtl/tile_seed_table.sv",
    "build/eco/src/rtl/tile_shear.sv",
    "build/eco/src/rtl/triangle_tile.sv",
    "build/eco/src/rtl/curve_intersector.sv"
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
      "build/eco/src/tb/ci_bench_pkg.sv",
      "build/eco/src/tb/curve_intersector_tb.sv"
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
